[tasks]
narrow proof
wide proof
pending_zero negative
enable_ce negative
any_start negative
cover

[options]
proof: mode prove
negative: mode bmc
negative: depth 8
negative: expect FAIL
cover: mode cover
cover: depth 8
multiclock on
timeout 120

[engines]
proof: abc pdr
negative: smtbmc yices
cover: smtbmc yices

[script]
narrow: read_slang --top sram_gate_miter sram_gate_miter.sv sram_256x64.sv clock_gate.sv clock_gate_cell.sv fakeram_256x64.sv
wide: read_slang --top sram_gate_miter -D WIDE sram_gate_miter.sv sram_256x256.sv clock_gate.sv clock_gate_cell.sv fakeram7_256x256.sv
pending_zero: read_slang --top sram_gate_miter -D PENDING_ZERO sram_gate_miter.sv sram_256x64_pending0.sv clock_gate.sv clock_gate_cell.sv fakeram_256x64.sv
enable_ce: read_slang --top sram_gate_miter -D ENABLE_CE sram_gate_miter.sv sram_256x64_ce_only.sv clock_gate.sv clock_gate_cell.sv fakeram_256x64.sv
any_start: read_slang --top sram_gate_miter -D ANY_START sram_gate_miter.sv sram_256x64.sv clock_gate.sv clock_gate_cell.sv fakeram_256x64.sv
cover: read_slang --top sram_gate_miter -D COVER sram_gate_miter.sv sram_256x64.sv clock_gate.sv clock_gate_cell.sv fakeram_256x64.sv
proc
# The read flags start free, while the data keeps the model's zeros.
setattr -unset init w:u_gated.u_ram.read_done w:u_free.read_done
prep -top sram_gate_miter

[files]
tests/formal/sram_gate_miter.sv
tests/formal/clock_gate_cell.sv
rtl/clock_gate.sv
tb/models/fakeram_256x64.sv
tb/models/fakeram7_256x256.sv
build/lp/src/rtl/sram_256x64.sv
build/lp/src/rtl/sram_256x256.sv
pending_zero: $FORMAL_DIR/sram_256x64_pending0.sv
enable_ce: $FORMAL_DIR/sram_256x64_ce_only.sv
