# ----------------------------------------------------------------------------
# shorted_ports.tcl : scan_in[3] joined to the net of scan_in[2]
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] case_util.tcl]

set port [$block findBTerm "scan_in\[3\]"]
$port disconnect
$port connect [[$block findBTerm "scan_in\[2\]"] getNet]
puts "case: scan_in\[3\] shorted to scan_in\[2\]"

save_case
