# Engine top setup

set level mde_top
set build build/mde_top
set platform $::env(PLATFORM_DIR)
set tile build/mde_tile
file mkdir $build/reports
foreach lib [glob flow/lib/*.tcl] {
  source $lib
}

set_thread_count 4

# Read technology, cells, SRAMs and the tile
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram {fakeram7_256x32 fakeram_256x128} {
  read_lef $platform/lef/$sram.lef
}
read_lef $tile/mde_tile.lef

# Read the slow and fast corners of every Vt
# The SRAM models have one typical view, which serves both corners under a
# wider derate in the constraints. A stage that judges clock slew at the
# typical corner sets its own list ahead of this file.
if {![info exists corners]} {
  set corners {ss SS ff FF}
}
define_corners {*}[dict keys $corners]
foreach {corner tag} $corners {
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_@_#_nldm_211120.lib.gz INVBUF_@_#_nldm_220122.lib.gz OA_@_#_nldm_211120.lib.gz
                   SIMPLE_@_#_nldm_211120.lib.gz SEQ_@_#_nldm_220123.lib} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[string map [list @ $vt # $tag] $group]
    }
  }
  foreach sram {fakeram7_256x32 fakeram_256x128} {
    read_liberty -corner $corner $platform/lib/NLDM/$sram.lib
  }
  read_liberty -corner $corner $tile/mde_tile_$tag.lib
}
