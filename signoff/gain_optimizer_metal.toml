include = ["signoff/gain_optimizer.limits.toml", "signoff/gain_optimizer.power.toml", "signoff/gain_optimizer.common.toml"]
name = "gain_optimizer-metal"

[files]
synth = "build/gain_optimizer/1_synth.v"
odb = "build/gain_optimizer_metal/6_final.odb"
gds = "build/gain_optimizer_metal/6_final.gds"

# The change is made on the kit-update ECO's layout, so its corners take the kit update's extraction rules, scaled for
# each corner as in the ECO's configuration.
[[corner]]
name = "slow_1p08V_125C"
rcx = "build/kit_update/rcx_patterns_slow.rules"

[[corner]]
name = "typ_1p20V_25C"
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
rcx = "build/kit_update/rcx_patterns_fast.rules"

# The layers named here are held as they were at the start, with their wires, vias and fill. They are the ones above
# Metal5, so that the change may reroute on Metal1 to Metal5 and their vias only.
[frozen]
start = "build/gain_optimizer_eco/6_final.odb"
keep = ["logic", "base_layers", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only change connects spare cells and reroutes on Metal1 to Metal5; every cell, fill and decoupling cell stays, and TopMetal1 keeps the grid and its fill"
