[tasks]
restart_empty proof
after_restart_empty proof
restart_unlocked proof
head_holds proof
free_clocks_after_restart negative
cover

[options]
proof: mode prove
negative: mode prove
negative: expect FAIL
cover: mode cover
cover: depth 80
multiclock on
timeout 600

[engines]
proof: abc pdr
negative: abc pdr
cover: smtbmc yices

[script]
restart_empty: read_slang --top buffer_properties -D RESTART_EMPTY buffer_properties.sv elastic_buffer.sv sync_cell.sv clock_gate.sv clock_gate_cell.sv
after_restart_empty: read_slang --top buffer_properties -D AFTER_RESTART_EMPTY buffer_properties.sv elastic_buffer.sv sync_cell.sv clock_gate.sv clock_gate_cell.sv
restart_unlocked: read_slang --top buffer_properties -D RESTART_UNLOCKED buffer_properties.sv elastic_buffer.sv sync_cell.sv clock_gate.sv clock_gate_cell.sv
head_holds: read_slang --top buffer_properties -D HEAD_HOLDS buffer_properties.sv elastic_buffer.sv sync_cell.sv clock_gate.sv clock_gate_cell.sv
free_clocks_after_restart: read_slang --top buffer_properties -D FREE_CLOCKS -D AFTER_RESTART_EMPTY buffer_properties.sv elastic_buffer.sv sync_cell.sv clock_gate.sv clock_gate_cell.sv
cover: read_slang --top buffer_properties -D COVER buffer_properties.sv elastic_buffer.sv sync_cell.sv clock_gate.sv clock_gate_cell.sv
prep -top buffer_properties
# The read count delay line is mapped to flops here so that its bits are named in the witness
# map. Otherwise the trace of a failing run can't be rebuilt and the run ends in an error.
memory_map

[files]
tests/formal/buffer_properties.sv
tests/formal/clock_gate_cell.sv
rtl/elastic_buffer.sv
rtl/sync_cell.sv
rtl/clock_gate.sv
