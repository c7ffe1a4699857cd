# Styrax-SYNC confirmation floor ECO sign-off configuration
# The layout is the metal-only ECO of the signed layout in the folder start. Its reference is the RTL with the
# patch's change, which make copies into the ECO's build folder with its own design file and synthesis.
include = ["signoff/styrax_sync.limits.toml", "signoff/power_sources_both.toml", "signoff/styrax_sync.design.toml"]
design = "$build/design.json"

[vars]
build = "build/eco_xcorr_floor"
start = "build/styrax_sync"

[files]
synth = "$build/synth/synth.v"
def = "$build/metal_eco.def"
gds = "$build/metal_eco.gds"

# Every cell stays, and so do via4 and met5, which carry only the supply grid. The wires and vias from mcon to met4
# may change. li1 is left out because each new via down to a cell's pin brings its landing pad on li1, inside the
# pin; the router lays no li1 wire.
[frozen]
start = "$start/eco.def"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline"]
layers = ["via4", "met5"]
reason = "a fix after the masks are made reconnects spare cells and reroutes on the masks from mcon to met4 alone"
