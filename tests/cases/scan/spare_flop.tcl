# ----------------------------------------------------------------------------
# spare_flop.tcl : spare cluster whose flop stays off the chains
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] case_util.tcl]

lassign [linked_flop $block] neighbour
set flop [add_spare_cluster $block 0 $neighbour]
puts "case: [$flop getName] beside [$neighbour getName], D, SI and SE tied low"

save_case
