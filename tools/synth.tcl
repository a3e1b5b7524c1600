# Synthesis of one level

# Take top, constraints, netlist, reports and black boxes, then the sources after --
set split [lsearch -exact $argv --]
lassign [lrange $argv 0 3] top sdc netlist reports
set boxes [lrange $argv 4 [expr {$split - 1}]]
set sources [lrange $argv [expr {$split + 1}] end]
set platform $env(PLATFORM_DIR)
file mkdir $reports

set_thread_count 4

# Read the slow corner of every Vt, macros last
puts "synth: reading libraries"
foreach vt {RVT LVT SLVT} {
  foreach group {AO_@_SS_nldm_211120.lib.gz INVBUF_@_SS_nldm_220122.lib.gz OA_@_SS_nldm_211120.lib.gz
                 SIMPLE_@_SS_nldm_211120.lib.gz SEQ_@_SS_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list @ $vt] $group]
  }
}
foreach lib [split $env(MACRO_LIBS)] {
  if {$lib ne ""} { read_liberty $lib }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Keep to cells with a scan twin and room for pins
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*}

# Pair every register with its RTL name for the equivalence check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL
foreach box $boxes {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}$sources
read_sdc -read_dir $env(SIGNOFF_SDC_DIR) $sdc

# Aim 5% past the layout's late derate, for what placement and the scan flops add
set_timing_derate -late 1.10 -cell_delay

puts "synth: building $top"
synthesize -effort medium -stages $reports/stages

# Write the results
report_results > $reports/results.txt
report_cell_usage > $reports/cells.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_checks -path_count 20 > $reports/paths.txt
write_netlist $netlist
puts "synth: wrote $netlist"
