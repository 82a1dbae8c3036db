# rob_rx release 1.2: power and area recovery on the frozen outline.
# Every limit of the block stands unchanged (the included file); this file adds
# the release's targets and fixes how power is judged.
include = "signoff/rob_rx.limits.toml"

# POWER
# Judged as for releases 1.0 and 1.1: the bench's workload run on the final
# netlist, mode func, corner TT, from the start of the run to its end.
[power]
workload = "test=workload"
mode = "func"
corner = "TT"
from_ns = 0.0

# The workload run of release 1.1 lasts about 13.7 us (14,579 core cycles to
# its last figure), so no window may cut it short.
[[goal]]
figure = "workload_ns"
min = 13000

# TARGETS OF RELEASE 1.2
# Release 1.1 (record R06): 61.70 mW, of which 19 mW is the six SRAMs' fixed
# allowance above, and 9,531.8 um2 of standard cells, with 10,288 hold buffers
# and 7,924 repair buffers or resized cells. The targets take about 6% off the
# standard cells' power and 5.6% off their area.
[[goal]]
figure = "power_mw"
max = 59.0

[[goal]]
figure = "cell_area_um2"
max = 9000

# TIMING EXCEPTIONS
# No more exceptions, and no more endpoints under them, than release 1.1 has.
[[goal]]
figure = "exceptions"
max = 14

[[goal]]
figure = "excepted_endpoints"
max = 5448
