# Evaluator tile setup

set level mde_tile
set build build/mde_tile
set platform $::env(PLATFORM_DIR)
file mkdir $build/reports
foreach lib [glob flow/lib/*.tcl] {
  source $lib
}

set_thread_count 4

# Read technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Read the slow and fast corners of every Vt, or one corner for its views
set corners {ss SS ff FF}
if {[info exists ::env(VIEW_CORNER)]} {
  set corners [list $::env(VIEW_CORNER) [string toupper $::env(VIEW_CORNER)]]
}
define_corners {*}[dict keys $corners]
foreach {corner tag} $corners {
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_@_#_nldm_211120.lib.gz INVBUF_@_#_nldm_220122.lib.gz OA_@_#_nldm_211120.lib.gz
                   SIMPLE_@_#_nldm_211120.lib.gz SEQ_@_#_nldm_220123.lib} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[string map [list @ $vt # $tag] $group]
    }
  }
}

# Ask 30 ps more hold of the candidate inputs than their budget does
# The top feeds them straight from the die edge, with no room for its own
# hold buffers, and its registers may be clocked this much before the tile's.
proc widen_candidate_hold {} {
  set_mode func
  set_input_delay {*}[at_mean_arrival core_clk] -min -30 \
    [get_ports {cand_valid cand_first cand_samples* cand_rate* cand_mode* cand_empty}]
}
