# Evaluator tile sign-off
include = "signoff/mde_tile.limits.toml"
design = "designs/mde_tile.json"

[files]
synth = "build/mde_tile/1_synth.v"
def = "build/mde_tile/6_final.def"
gds = "build/mde_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mde_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mde_tile.shift.sdc"]

# SRAMs of the top, which the top's testbench instantiates around the tile
[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# Port budgets, derived from the top's wires in the physical design guide
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan*"
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = "bcast*"
modes = ["func"]
input_ns = [0.0, 0.54]
output_ns = [0.0, 0.60]

[[timing.port]]
name = "cost*"
modes = ["func"]
output_ns = [0.0, 0.60]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.54]

# Power target of the 1.25 GHz grade at the virus load, from the specification's release 2.0 section
[[goal]]
figure = "power_mw"
max = 11.8
