[tasks]
mutant7 proof
mutant99 proof
restart_b proof
mutant7_free_b_head negative
mutant99_free_after_restart negative
cover

[options]
proof: mode prove
negative: mode bmc
negative: depth 40
negative: expect FAIL
cover: mode cover
cover: depth 60
timeout 600

[engines]
proof: abc pdr
negative: smtbmc yices
cover: smtbmc yices

[script]
mutant7: read_slang --top deskew_miter -D MUTANT7 deskew_miter.sv link_deskew.sv link_deskew_m7.sv
mutant99: read_slang --top deskew_miter -D MUTANT99 deskew_miter.sv link_deskew.sv
restart_b: read_slang --top deskew_miter -D RESTART_B deskew_miter.sv link_deskew.sv
mutant7_free_b_head: read_slang --top deskew_miter -D MUTANT7 -D FREE_B_HEAD deskew_miter.sv link_deskew.sv link_deskew_m7.sv
mutant99_free_after_restart: read_slang --top deskew_miter -D MUTANT99 -D FREE_AFTER_RESTART deskew_miter.sv link_deskew.sv
cover: read_slang --top deskew_miter -D COVER deskew_miter.sv link_deskew.sv
prep -top deskew_miter

[files]
tests/formal/deskew_miter.sv
rtl/link_deskew.sv
mutant7: $FORMAL_DIR/link_deskew_m7.sv
mutant7_free_b_head: $FORMAL_DIR/link_deskew_m7.sv
