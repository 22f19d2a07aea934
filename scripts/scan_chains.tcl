# ----------------------------------------------------------------------------
# scan_chains.tcl : chain table traced from a level's database
# ----------------------------------------------------------------------------

foreach name {DESIGN_ODB CHAINS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR scan_chains: $name is not set"
    exit 2
  }
}
set design_odb $::env(DESIGN_ODB)
set table_path $::env(CHAINS)
if {![file isfile $design_odb]} {
  puts "ERROR scan_chains: $design_odb does not exist"
  exit 2
}

# A failed trace must not leave an older table behind for the tests to read.
file delete -force $table_path

read_db $design_odb
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "ERROR scan_chains: $design_odb holds no block"
  exit 2
}
set level [$block getName]

# Chains of each level as scan port bit and clock domain
set plans {
  tue_bank {0 clk   1 clk   2 clk   3 clk}
  tue_norm {0 clk   1 clk   2 clk   3 clk}
  tue_top  {20 clk  21 clk  22 aclk}
}
if {![dict exists $plans $level]} {
  puts "ERROR scan_chains: no chain plan for $level"
  exit 2
}

source [file join [file dirname [info script]] spare_flops.tcl]

set faults {}
proc fault {message} {
  lappend ::faults $message
  puts "ERROR scan_chains: $message"
}

# ============================================================================
# Netlist queries
# ============================================================================
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc first_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc master_name {inst} {
  return [[$inst getMaster] getName]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [master_name $inst]]
}

proc is_inverter {inst} {
  return [regexp {^(INV|CKINV)} [master_name $inst]]
}

proc is_scan_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm SI] ne "NULL" &&
                ([$master findMTerm QN] ne "NULL" || [$master findMTerm Q] ne "NULL")}]
}

# Output of a scan flop and whether it inverts
proc flop_output {inst} {
  set iterm [$inst findITerm QN]
  if {$iterm ne "NULL"} {
    return [list $iterm 1]
  }
  return [list [$inst findITerm Q] 0]
}

# Scan inputs and scan_out ports that a net reaches through buffers and
# inverters, each as {kind item inverters}. Functional loads are passed by.
proc scan_loads {net} {
  set loads {}
  set pending [list [list $net 0]]
  set seen [dict create]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net inverters
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1

    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*\]} [$bterm getName]]} {
        lappend loads [list port [$bterm getName] $inverters]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend loads [list flop $inst $inverters]
        continue
      }
      set step [expr {[is_inverter $inst] ? 1 : ([is_buffer $inst] ? 0 : -1)}]
      if {$step < 0} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] [expr {$inverters + $step}]]
        }
      }
    }
  }
  return $loads
}

# Clock port behind a flop's clock pin, through buffers, inverters and clock
# gates. An odd number of inverters marks the port with a tilde.
set domain_of_net [dict create]
proc clock_domain {flop} {
  set net [[$flop findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  if {[dict exists $::domain_of_net [$net getId]]} {
    return [dict get $::domain_of_net [$net getId]]
  }
  set first [$net getId]
  set inverted 0
  set domain ""
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set port ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
      }
    }
    if {$port ne ""} {
      set domain [expr {$inverted ? "~$port" : $port}]
      break
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[string match ICG* [master_name $inst]]} {
      set input [$inst findITerm CLK]
    } elseif {[is_buffer $inst] || [is_inverter $inst]} {
      set inverted [expr {$inverted ^ [is_inverter $inst]}]
      set input [first_input $inst]
    } else {
      break
    }
    set net [expr {$input eq "" ? "NULL" : [$input getNet]}]
  }
  dict set ::domain_of_net $first $domain
  return $domain
}

# ============================================================================
# Tracing
# ============================================================================
set on_chain [dict create]
set summary {}
foreach {bit planned} [dict get $plans $level] {
  set source [$block findBTerm "scan_in\[$bit\]"]
  set sink   [$block findBTerm "scan_out\[$bit\]"]
  if {$source eq "NULL" || $sink eq "NULL"} {
    fault "chain $bit: [expr {$source eq "NULL" ? "scan_in" : "scan_out"}]\[$bit\] is missing"
    continue
  }
  set net [$source getNet]
  if {$net eq "NULL"} {
    fault "chain $bit: scan_in\[$bit\] is unconnected"
    continue
  }

  set members {}
  set inversions 0
  set complete 0
  while {1} {
    set where [expr {[llength $members] == 0 ? "at scan_in\[$bit\]" :
                     "after [llength $members] flops, at [[lindex $members end] getName]"}]
    set loads [scan_loads $net]
    if {[llength $loads] == 0} {
      fault "chain $bit stops $where and does not reach scan_out\[$bit\]"
      break
    }
    if {[llength $loads] > 1} {
      fault "chain $bit forks $where into [llength $loads] scan inputs"
      break
    }
    lassign [lindex $loads 0] kind item inverters
    incr inversions $inverters
    if {$kind eq "port"} {
      if {$item ne "scan_out\[$bit\]"} {
        fault "chain $bit ends at $item, not at scan_out\[$bit\]"
      } elseif {[llength $members] == 0} {
        fault "chain $bit holds no flop"
      } else {
        set complete 1
      }
      break
    }
    set name [$item getName]
    if {[dict exists $on_chain $name] && [dict get $on_chain $name] == $bit} {
      fault "chain $bit loops back to $name"
      break
    }
    if {[dict exists $on_chain $name]} {
      fault "$name is on chain [dict get $on_chain $name] and on chain $bit"
      break
    }
    dict set on_chain $name $bit
    lappend members $item
    lassign [flop_output $item] output inverting
    incr inversions $inverting
    set net [$output getNet]
    if {$net eq "NULL"} {
      fault "chain $bit stops at $name, whose output is open"
      break
    }
  }

  set domains [lsort -unique [lmap flop $members {
    set domain [clock_domain $flop]
    expr {$domain eq "" ? "no clock port" : $domain}
  }]]
  if {[llength $domains] > 1} {
    fault "chain $bit holds flops clocked from [join $domains { and }]"
  } elseif {[llength $domains] == 1 && [lindex $domains 0] ne $planned} {
    fault "chain $bit is clocked from [lindex $domains 0], planned on $planned"
  }

  if {$complete} {
    lappend summary [list $bit $planned [llength $members] [expr {$inversions % 2 ? "yes" : "no"}] \
      [[lindex $members 0] getName] [[lindex $members end] getName]]
  }
}

# ============================================================================
# Flops on no chain
# ============================================================================
set scan_flops 0
set orphans {}
set spares {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  incr scan_flops
  if {[dict exists $on_chain [$inst getName]]} {
    continue
  }
  if {[spare_flop_name $inst]} {
    set reason [spare_flop_fault $inst]
    if {$reason eq ""} {
      lappend spares $inst
      continue
    }
    fault "[$inst getName] is on no chain and is not an exempt spare, because $reason"
  }
  lappend orphans [$inst getName]
}
foreach spare $spares {
  puts "scan_chains: [$spare getName] exempt as a spare flop, clock [spare_flop_clock $spare]"
}
puts "scan_chains: [llength $spares] spare flops exempt"
if {[llength $orphans] > 0} {
  fault "[llength $orphans] of $scan_flops scan flops on no chain, first [lindex $orphans 0]"
}

if {[llength $faults] > 0} {
  puts "scan_chains: no table written for $level"
  exit 1
}

# ============================================================================
# Chain table
# ============================================================================
file mkdir [file dirname $table_path]
set channel [open $table_path w]
puts $channel "# [file tail $table_path] : scan chains of $level traced from [file tail $design_odb], written by scan_chains.tcl"
puts $channel "level $level"
puts $channel [format "#%-5s %-4s %-6s %7s  %-7s  %s" "" bit domain length inverts "first last"]
foreach entry $summary {
  lassign $entry bit domain length inverts first last
  puts $channel [format "%-6s %-4s %-6s %7d  %-7s  %s %s" chain $bit $domain $length $inverts $first $last]
  puts [format "scan_chains: chain %2d on %-4s %5d flops, %s" $bit $domain $length \
    [expr {$inverts eq "yes" ? "inverting" : "not inverting"}]]
}
foreach spare $spares {
  puts $channel "# spare  [$spare getName]  [spare_flop_clock $spare]"
}
close $channel
puts "scan_chains: $level, [expr {$scan_flops - [llength $spares]}] scan flops on [llength $summary] chains, table in $table_path"
