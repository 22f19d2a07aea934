# ----------------------------------------------------------------------------
# mixed_clock.tcl : one chain flop clocked from a second clock port
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] case_util.tcl]

set net  [odb::dbNet_create $block clk_b]
set port [odb::dbBTerm_create $net clk_b]
$port setIoType INPUT
$port setSigType CLOCK

lassign [linked_flop $block] flop
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect $net
puts "case: [$flop getName] clocked from clk_b"

save_case
