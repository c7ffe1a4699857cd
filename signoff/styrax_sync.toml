# Styrax-SYNC sign-off configuration
# The feed points of the supply straps depend on the outline; the floorplan stage writes them, and the committed
# copy must equal the rebuilt one. The variable feed picks them: "both" ends of every met5 strap, as signed, or
# one end only (-D feed=west, from make feed-points)
include = ["signoff/styrax_sync.limits.toml", "signoff/power_sources_$feed.toml", "signoff/styrax_sync.design.toml"]
design = "design.json"

# The signed layout is the ECO stage's; "final" names the layout before it
[vars]
build = "build/styrax_sync"
stage = "eco"
feed = "both"

[files]
synth = "$build/synth/synth.v"
def = "$build/$stage.def"
gds = "$build/$stage.gds"

# Generated files kept in the repository
[[rebuilt]]
committed = "signoff/power_sources.toml"
built = "$build/power_sources.toml"

[[rebuilt]]
committed = "doc/pin_order.csv"
built = "$build/views/pin_order.csv"
