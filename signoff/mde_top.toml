# Engine top level sign-off
include = "signoff/mde_top.limits.toml"
design = "design.json"

[files]
synth = "build/mde_top/1_synth.v"
def = "build/mde_top/6_final.def"
gds = "build/mde_top/6_final.gds"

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

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous reset pin, synchronized by two flip-flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_ahb.cross_req", "u_cfg_core.cross_ack", "u_cfg_core.cfg_needed", "u_cfg_core.in_reset"]
reason = "level handshake and status bits between the AHB and core clocks"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_ahb.cross_lambda", "u_cfg_ahb.cross_jnd"]
reason = "crossing set held stable while the synchronized request loads it"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "scan_mode holds the synchronized core reset inactive while shifting"
