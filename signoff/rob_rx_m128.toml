include = "signoff/rob_rx_m128.limits.toml"
design = "m128/design.json"
patience = 3

# cfg_clk is core_clk divided by two at the chip's clock generator and phase aligned at the pins.
related_clocks = [["cfg_clk", "core_clk"]]

# The layout's folders.
[vars]
syn = "build/m128/syn"
pnr = "build/m128/pnr"

[files]
synth = "$syn/rob_rx.v"
def = "$pnr/final.def"
gds = "$pnr/final.gds"

# FROZEN OUTLINE
# The derivative takes release 1.2's place on the die, so it keeps release
# 1.2's outline, ports, pins and their order. Its macro places are its own
# and are held by the own layout check.
[frozen]
start = "build/lp/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the floorplan of ten macros, placement, the clock tree and routing are the derivative's own; only the block's boundary stays"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Release 1.2's line macro is not placed here. The frozen table's start DEF
# holds it, and sign-off reads that DEF only with the view listed.
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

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
files = ["tb/models/fakeram_256x128.sv", "tb/models/fakeram_256x64.sv", "build/m128/src/tb/rob_rx_tb.sv"]
plusargs = ["+test=saturation"]

# The bench list already holds the twelve runs that sign-off allows, so the
# directed bench of the window command over every slot of every context runs
# here.
[[extra_bench]]
top = "window_bitmap_tb"
files = ["tb/models/fakeram_256x128.sv", "tb/models/fakeram_256x64.sv", "tb/window_bitmap_tb.sv"]

# The directed bench of the LOCK_LOST bits around the return of a lane's lock.
[[extra_bench]]
top = "lock_lost_tb"
files = ["tb/models/fakeram_256x128.sv", "tb/models/fakeram_256x64.sv", "eco/metal/lock_lost_tb.sv"]

# The bench list is fixed and moves no head back, so the directed bench of
# window commands that move a head back by 1 to 16 slots runs here.
[[extra_bench]]
top = "window_back_tb"
files = ["tb/models/fakeram_256x128.sv", "tb/models/fakeram_256x64.sv", "tb/window_back_tb.sv"]
