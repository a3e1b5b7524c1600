# Engine top after a revision flip by metal alone
include = "signoff/mde_top.limits.toml"
design = "design.json"
patience = 2

[files]
synth = "build/mde_top/1_synth.v"
def = "build/rehearsal/6_final.def"
gds = "build/rehearsal/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mde_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mde_top.shift.sdc"]

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "mde_tile"
lef = "build/mde_tile/mde_tile.lef"
gds = "build/mde_tile/6_final.gds"
lib = { slow = "build/mde_tile/mde_tile_SS.lib", typical = "build/mde_tile/mde_tile_TT.lib", fast = "build/mde_tile/mde_tile_FF.lib" }

# Every cell stays where the routed top has it, fill included
[frozen]
start = "build/rehearsal/start.def"
keep = ["base_layers", "ports", "pins", "outline"]
reason = "a revision bit is flipped with metal and vias alone"
