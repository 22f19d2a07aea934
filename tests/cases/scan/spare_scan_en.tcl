# ----------------------------------------------------------------------------
# spare_scan_en.tcl : spare flop whose SE follows scan_en
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] case_util.tcl]

lassign [linked_flop $block] neighbour
set flop [add_spare_cluster $block 0 $neighbour]
set enable [$flop findITerm SE]
$enable disconnect
$enable connect [[$block findBTerm scan_en] getNet]
puts "case: [$flop getName] beside [$neighbour getName], SE on scan_en"

save_case
