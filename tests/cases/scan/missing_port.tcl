# ----------------------------------------------------------------------------
# missing_port.tcl : a planned scan_out port removed
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] case_util.tcl]

set port [$block findBTerm "scan_out\[2\]"]
odb::dbBTerm_destroy $port
puts "case: scan_out\[2\] removed"

save_case
