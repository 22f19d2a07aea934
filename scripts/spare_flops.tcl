# ----------------------------------------------------------------------------
# spare_flops.tcl : spare scan flops that may stay off the chains
# ----------------------------------------------------------------------------

proc spare_flop_name {inst} {
  return [regexp {^spare_[0-9]+_flop[0-9]+$} [$inst getName]]
}

# Net driven by one tie cell output and nothing else, ports included
proc tie_net {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      return 0
    }
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [[[$iterm getInst] getMaster] getName]
    }
  }
  return [expr {[llength $drivers] == 1 && [regexp {^TIE(LO|HI)} [lindex $drivers 0]]}]
}

proc net_has_load {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {OUTPUT INOUT}} {
      return 1
    }
  }
  return 0
}

# Empty when a flop off the chains is an exempt spare, else the reason it
# is not. D, SI and SE must each be tied and QN must drive nothing.
proc spare_flop_fault {inst} {
  if {![spare_flop_name $inst]} {
    return "its name is not that of a spare flop"
  }
  foreach pin {D SI SE} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      return "it has no $pin pin"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return "$pin is open"
    }
    if {![tie_net $net]} {
      return "$pin is on [$net getName], which no tie cell alone drives"
    }
  }
  set output [$inst findITerm QN]
  if {$output eq "NULL"} {
    return "it has no QN pin"
  }
  set net [$output getNet]
  if {$net ne "NULL" && [net_has_load $net]} {
    return "QN drives [$net getName]"
  }
  return ""
}

# Net on a spare flop's clock pin, as written in the chain table
proc spare_flop_clock {inst} {
  set iterm [$inst findITerm CLK]
  set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
  if {$net eq "NULL"} {
    return "open"
  }
  if {[tie_net $net]} {
    return "tied"
  }
  return [$net getName]
}
