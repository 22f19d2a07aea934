# ----------------------------------------------------------------------------
# spare_query.tcl : spare cells found and joined by query
# ----------------------------------------------------------------------------

# The caller sets block, and keeps the spares it took in used and the nets
# whose pins changed in touched.
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 971 "No instance $name in the base."
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 972 "No net $name in the base."
  }
  return $net
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 973 "[$inst getName]/$pin is open."
  }
  return $net
}

# A spare is free while every input is on its cluster's tie net and every
# output is open.
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      return 0
    }
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_low [$net getName]])} {
      return 0
    }
  }
  return 1
}

# The free spare of a kind nearest to a cell, by the distance between their
# origins
proc nearest_spare {kind near} {
  lassign [$near getLocation] x y
  set best {}
  set best_distance {}
  foreach inst [$::block getInsts] {
    if {![regexp "^spare_\[0-9\]+_${kind}\[0-9\]+\$" [$inst getName]] || [$inst getName] in $::used} {
      continue
    }
    if {![spare_free $inst]} {
      continue
    }
    lassign [$inst getLocation] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 974 "No free $kind spare is left."
  }
  lappend ::used [$best getName]
  $best setDoNotTouch 0
  return $best
}

# The router refuses to move a pin of a dont_touch cell, so each spare is
# released when it is taken. Both the net that a pin leaves and the one that
# it joins are routed again.
proc join_net {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getName] $net
  puts "eco2: [$inst getName]/$pin -> [$net getName]"
}

