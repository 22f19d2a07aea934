# ----------------------------------------------------------------------------
# inverter.tcl : an inverter added inside one link
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] case_util.tcl]

lassign [linked_flop $block] flop previous
set master [[ord::get_db] findMaster INVx1_ASAP7_75t_R]
set inverter [odb::dbInst_create $block $master case_inverter]
$inverter setLocation {*}[$flop getLocation]
$inverter setPlacementStatus PLACED

set link [odb::dbNet_create $block case_inverted_link]
set input [$flop findITerm SI]
[$inverter findITerm A] connect [$input getNet]
$input disconnect
$input connect $link
[$inverter findITerm Y] connect $link
puts "case: inverter between [$previous getName] and [$flop getName]"

save_case
