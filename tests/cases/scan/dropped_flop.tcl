# ----------------------------------------------------------------------------
# dropped_flop.tcl : one flop bypassed and left off its chain
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] case_util.tcl]

# The flop after the dropped one takes the link from the flop before it.
for {set skip 0} {1} {incr skip} {
  lassign [linked_flop $block $skip] flop previous
  set next ""
  foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set next $iterm
    }
  }
  if {$next ne ""} {
    break
  }
}
$next disconnect
$next connect [[$previous findITerm QN] getNet]
[$flop findITerm SI] disconnect
puts "case: [$flop getName] dropped, [[$next getInst] getName] follows [$previous getName]"

save_case
