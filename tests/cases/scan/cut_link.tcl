# ----------------------------------------------------------------------------
# cut_link.tcl : one link inside a chain left open
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] case_util.tcl]

lassign [linked_flop $block] flop previous
[$flop findITerm SI] disconnect
puts "case: SI of [$flop getName] disconnected from the QN of [$previous getName]"

save_case
