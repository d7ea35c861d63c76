include = "signoff/frangipani_pmu_eco.limits.toml"
design = "eco/design.json"
name = "frangipani_pmu_eco-metal"

# The ECO revision's grid repair against its own routed layout before it, run with --only frozen
# (make eco-metal-frozen). Its full sign-off, with the [frozen] table against the base, is
# frangipani_pmu_eco.toml.
[vars]
build = "build"

[files]
synth = "$build/eco/synth/frangipani_pmu.v"
def = "$build/eco/layout/7_grid.def"
gds = "$build/eco/layout/7_grid.gds"

[frozen]
start = "$build/eco/layout/6_final.def"
keep = ["netlist", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7"]
reason = "the grid repair adds M8 straps and their cuts to M9 to the routed layout, and nothing else"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]
