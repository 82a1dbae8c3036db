[tasks]
line proof wrapper
header proof
enable_ce0 negative wrapper
enable_ce1 negative wrapper
pending_zero0 negative wrapper
pending_zero1 negative wrapper
any_start0 negative wrapper
any_start1 negative wrapper
cover wrapper
edges edge_model proof
edges_ungated1 edge_model negative
edges_test_enable1 edge_model negative
edges_pending_any edge_model negative
edges_cover edge_model cover

[options]
proof: mode prove
negative: mode bmc
negative: depth 8
negative: expect FAIL
cover: mode cover
cover: depth 8
multiclock on
~edge_model: timeout 600
edge_model: timeout 300

[engines]
proof: abc pdr
negative: smtbmc yices
cover: smtbmc yices

[script]
line: read_slang --top m128_sram_gate_miter m128_sram_gate_miter.sv sram_256x256.sv clock_gate.sv clock_gate_cell.sv fakeram_256x128.sv
header: read_slang --top sram_gate_miter sram_gate_miter.sv sram_256x64.sv clock_gate.sv clock_gate_cell.sv fakeram_256x64.sv
enable_ce0: read_slang --top m128_sram_gate_miter -D GATE0_CE_ONLY -D CHECKED_MACROS=1 m128_sram_gate_miter.sv m128_sram_256x256_gate0_ce_only.sv clock_gate.sv clock_gate_cell.sv fakeram_256x128.sv
enable_ce1: read_slang --top m128_sram_gate_miter -D GATE1_CE_ONLY -D CHECKED_MACROS=2 m128_sram_gate_miter.sv m128_sram_256x256_gate1_ce_only.sv clock_gate.sv clock_gate_cell.sv fakeram_256x128.sv
pending_zero0: read_slang --top m128_sram_gate_miter -D PENDING_ZERO -D CHECKED_MACROS=1 m128_sram_gate_miter.sv m128_sram_256x256_pending0.sv clock_gate.sv clock_gate_cell.sv fakeram_256x128.sv
pending_zero1: read_slang --top m128_sram_gate_miter -D PENDING_ZERO -D CHECKED_MACROS=2 m128_sram_gate_miter.sv m128_sram_256x256_pending0.sv clock_gate.sv clock_gate_cell.sv fakeram_256x128.sv
any_start0: read_slang --top m128_sram_gate_miter -D FREE_START_MACROS=1 -D CHECKED_MACROS=1 m128_sram_gate_miter.sv sram_256x256.sv clock_gate.sv clock_gate_cell.sv fakeram_256x128.sv
any_start1: read_slang --top m128_sram_gate_miter -D FREE_START_MACROS=2 -D CHECKED_MACROS=2 m128_sram_gate_miter.sv sram_256x256.sv clock_gate.sv clock_gate_cell.sv fakeram_256x128.sv
cover: read_slang --top m128_sram_gate_miter -D COVER m128_sram_gate_miter.sv sram_256x256.sv clock_gate.sv clock_gate_cell.sv fakeram_256x128.sv
edges: read_slang --top m128_sram_gate_edges_miter m128_sram_gate_edges_miter.sv sram_256x256.sv clock_gate.sv clock_gate_cell.sv fakeram_256x128.sv
edges_ungated1: read_slang --top m128_sram_gate_edges_miter m128_sram_gate_edges_miter.sv m128_mutant_gate1-ungated.sv clock_gate.sv clock_gate_cell.sv fakeram_256x128.sv
edges_test_enable1: read_slang --top m128_sram_gate_edges_miter m128_sram_gate_edges_miter.sv m128_mutant_gate1-test-enable-1.sv clock_gate.sv clock_gate_cell.sv fakeram_256x128.sv
edges_pending_any: read_slang --top m128_sram_gate_edges_miter m128_sram_gate_edges_miter.sv m128_mutant_pending-any.sv clock_gate.sv clock_gate_cell.sv fakeram_256x128.sv
edges_cover: read_slang --top m128_sram_gate_edges_miter -D COVER m128_sram_gate_edges_miter.sv sram_256x256.sv clock_gate.sv clock_gate_cell.sv fakeram_256x128.sv
proc
# The read flags start free, while the data keeps the model's zeros.
wrapper: setattr -unset init w:u_gated.u_ram0.read_done w:u_gated.u_ram1.read_done w:u_free0.read_done w:u_free1.read_done
wrapper: prep -top m128_sram_gate_miter
header: setattr -unset init w:u_gated.u_ram.read_done w:u_free.read_done
header: prep -top sram_gate_miter
edge_model: prep -top m128_sram_gate_edges_miter

[files]
tests/formal/m128_sram_gate_miter.sv
tests/formal/clock_gate_cell.sv
build/m128/src/rtl/clock_gate.sv
tb/models/fakeram_256x128.sv
build/m128/src/rtl/sram_256x256.sv
header: tests/formal/sram_gate_miter.sv
header: tb/models/fakeram_256x64.sv
header: build/m128/src/rtl/sram_256x64.sv
enable_ce0: $FORMAL_DIR/m128_sram_256x256_gate0_ce_only.sv
enable_ce1: $FORMAL_DIR/m128_sram_256x256_gate1_ce_only.sv
pending_zero0: $FORMAL_DIR/m128_sram_256x256_pending0.sv
pending_zero1: $FORMAL_DIR/m128_sram_256x256_pending0.sv
edge_model: tests/formal/m128_sram_gate_edges_miter.sv
edges_ungated1: $FORMAL_DIR/m128_mutant_gate1-ungated.sv
edges_test_enable1: $FORMAL_DIR/m128_mutant_gate1-test-enable-1.sv
edges_pending_any: $FORMAL_DIR/m128_mutant_pending-any.sv
