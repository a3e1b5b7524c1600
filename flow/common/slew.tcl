# Pin slew

# Give the worst of the rise and fall slews that report_slews prints for a pin,
# or an empty string when it prints none
# Options such as -scenes go to report_slews as given.
proc worst_slew {pin args} {
  with_output_to_variable text [list report_slews {*}$args $pin]
  set values [regexp -all -inline {[0-9]+\.[0-9]+} [lindex [split [string trim $text] \n] 0]]
  if {![llength $values]} { return "" }
  tcl::mathfunc::max {*}$values
}
