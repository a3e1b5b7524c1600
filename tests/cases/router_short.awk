# Fault: the first M4 wire of error_hresp is drawn again in error_hresp_n, which shorts the two nets

# Take the wire from error_hresp
$1 == "-" { net = $2 }
net == "error_hresp" && $1 == "NEW" && $2 == "M4" && wire == "" { wire = $0 }

# Add it behind the first wire of error_hresp_n
{ print }
net == "error_hresp_n" && $1 == "+" && $2 == "ROUTED" && wire != "" && !planted {
  print wire
  planted = 1
}
