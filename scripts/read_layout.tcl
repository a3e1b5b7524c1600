# Read a level's layout for the checks

# Read the technology, the cells and, for the top, the SRAMs and the tile
proc read_level_layout {level def} {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  if {$level eq "mde_top"} {
    foreach sram {fakeram7_256x32 fakeram_256x128} {
      read_lef $platform/lef/$sram.lef
    }
    read_lef build/mde_tile/mde_tile.lef
  }
  read_def $def
}
