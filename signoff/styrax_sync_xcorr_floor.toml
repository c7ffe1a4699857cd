# Styrax-SYNC confirmation floor ECO sign-off configuration
# The layout is the metal-only ECO of the signed layout in the folder start. The run is made in the patched copy of
# the project that make writes into the ECO's build folder, so design.json, the RTL and the testbench cases are the
# patched ones there.
include = ["signoff/styrax_sync.limits.toml", "signoff/power_sources_both.toml", "signoff/styrax_sync.design.toml"]
design = "design.json"

[vars]
build = "build/eco_xcorr_floor"
start = "build/styrax_sync"

[files]
synth = "$build/synth/synth.v"
def = "$build/metal_eco.def"
gds = "$build/metal_eco.gds"

# Every cell stays, and so do the clock tree, via4 and met5, which carry only the supply grid. The wires and vias
# from mcon to met4 may change. li1 is left out because each new via down to a cell's pin brings its landing pad on
# li1, inside the pin; the router lays no li1 wire.
[frozen]
start = "$start/eco.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["via4", "met5"]
reason = "a fix after the masks are made reconnects spare cells and reroutes on the masks from mcon to met4 alone"

# The outline's views stay those of the signed layout
[[rebuilt]]
committed = "doc/pin_order.csv"
built = "$build/views/pin_order.csv"

[[rebuilt]]
committed = "$start/views/styrax_sync.lef"
built = "$build/views/styrax_sync.lef"

# No cell is added, removed, moved or resized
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

# The signed layout's worst slack stays (+0.689 ns setup at ss, +0.101 ns hold at ff)
[[goal]]
figure = "setup_slack_ns"
min = 0.689

[[goal]]
figure = "hold_slack_ns"
min = 0.101

# Power on the workload within 1% of the signed layout's 44.96 mW
[[goal]]
figure = "power_mw"
max = 45.41
