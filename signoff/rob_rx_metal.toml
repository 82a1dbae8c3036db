include = "signoff/rob_rx_58g.limits.toml"
design = "eco/metal/design.json"

# The equivalence check proves the ECO's netlist, whose CRC cones are release
# 1.3's, against the resynthesized RTL, whose cones synthesis builds anew. At
# three times the tools' time-outs it left 52 registers undecided; at ten it
# proved every register in 49 minutes (record R09).
patience = 10

# cfg_clk is core_clk divided by two at the chip's clock generator and phase aligned at the pins.
related_clocks = [["cfg_clk", "core_clk"]]

# The layout's folder. A trial of the stage is timed with -D pnr=FOLDER.
[vars]
pnr = "build/metal/pnr"

[files]
synth = "build/metal/syn/rob_rx.v"
def = "$pnr/final.def"
gds = "$pnr/final.gds"

# FROZEN LAYOUT
# Release 1.4 is a metal-only ECO on release 1.3's routed layout. Spare cells
# take the new logic, so no cell moves and the base layers stay. The change's
# nets are routed on M2 to M4, which touches M1 and V1 at their pins. One net
# of the change had wire on M5, and its via stack to M5 goes with its new
# route. M6 to M9 and V5 to V8 keep release 1.3's wires, vias and fill
# (rob_rx plan, Release 1.4 metal ECO).
[frozen]
start = "build/g58/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]
reason = "a metal-only change on spare cells: no cell is added, removed, moved or resized, and only the change's nets are routed again, below M6"

# CHANGE TARGETS
# The plan's change rewires 118 pins on 53 nets: 31 new nets, 5 nets that
# hand a register's D pin to a spare, 2 tie nets and 15 nets of release 1.3
# that only gain pins. The allowance of 5 nets was set before the sign-off
# run of the first layout.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 58

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func_58g.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after the first global placement"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["s_axi_wdata[5]", "s_axi_wdata[6]"]
reason = "bits 6:5 are reserved in every writable register (rob_rx interface notes, Registers)"

# CLOCK DOMAIN CROSSINGS

[[crossing]]
scheme = "reset"
from = ["rx_rst_n*"]
to = ["u_rx_rst*.stage"]
reason = "lane resets are asynchronous at the pins and enter three-flop reset synchronizers"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_rst.stage"]
reason = "the core reset is asynchronous at the pin and enters a three-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_rst.stage"]
reason = "the register reset is asynchronous at the pin and enters a three-flop reset synchronizer"

[[crossing]]
scheme = "static"
modes = ["shift"]
from = ["rx_data*", "out_ready", "s_axi_*"]
reason = "the functional inputs are idle in shift: the tester holds them still, and the shift constraints bound them by set_max_delay alone"

[[crossing]]
scheme = "synchroniser"
from = ["u_eb*.write_gray", "u_eb*.write_locked", "u_eb*.write_flag", "u_eb*.write_ack", "u_eb*.read_request", "u_eb*.read_hold", "u_lane*.locked"]
reason = "Gray write pointer, lane lock and the buffer's reset handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_eb*.g_entry[*].stored"]
reason = "buffer entries are written on the lane clock and read only after the synchronized Gray write pointer shows them written"

# EXTRA BENCHES
# The crc drop counter saturates only after 65,535 bad packets, about 15 s of
# simulation, which is too long for the bench list that gatesim repeats.
[[extra_bench]]
top = "rob_rx_tb"
files = ["tb/models/fakeram7_256x256.sv", "tb/models/fakeram_256x64.sv", "build/metal/src/tb/rob_rx_tb.sv"]
plusargs = ["+test=saturation"]

# The bench list already holds the twelve runs that sign-off allows, so the
# directed bench of the window command over every slot of every context runs
# here.
[[extra_bench]]
top = "window_bitmap_tb"
files = ["tb/models/fakeram7_256x256.sv", "tb/models/fakeram_256x64.sv", "tb/window_bitmap_tb.sv"]

# The directed bench of the LOCK_LOST bits around the return of a lane's lock,
# which places a clearing write in each cycle from three before the first
# locked cycle to three after it.
[[extra_bench]]
top = "lock_lost_tb"
files = ["tb/models/fakeram7_256x256.sv", "tb/models/fakeram_256x64.sv", "eco/metal/lock_lost_tb.sv"]

# The bench list is fixed and moves no head back, so the directed bench of
# window commands that move a head back by 1 to 16 slots runs here.
[[extra_bench]]
top = "window_back_tb"
files = ["tb/models/fakeram7_256x256.sv", "tb/models/fakeram_256x64.sv", "tb/window_back_tb.sv"]
