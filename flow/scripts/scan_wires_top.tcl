# ----------------------------------------------------------------------------
# scan_wires_top.tcl : stronger buffers on the top's scan wires
# ----------------------------------------------------------------------------

source $::env(PROJECT_ROOT)/tools/grt_pre_top.tcl

# The partitions' timing views carry no setup arc at their scan inputs, and
# the layout flow's timing shows no path from their scan outputs either, so
# the repair leaves the top's scan wires to and from the partitions alone.
# They come out as chains of BUFx2 across the strip, up to 700 ps long, which
# sign-off and flat timing time in func (runs P39 and P40). Where the grade
# gives TOP_SCAN_BUFFER, every buffer on those chains takes that cell.
if {![info exists ::env(TOP_SCAN_BUFFER)] || $::env(TOP_SCAN_BUFFER) eq ""} {
  return
}
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(TOP_SCAN_BUFFER)]
if {$master eq "NULL"} {
  utl::error FLW 923 "Scan wire buffer $::env(TOP_SCAN_BUFFER) is not in the libraries."
}

proc is_chain_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc is_partition_pin {iterm pattern} {
  return [expr {[[[$iterm getInst] getMaster] isBlock] && [string match $pattern [[$iterm getMTerm] getName]]}]
}

# Buffers from a net forward to a partition's scan input or a scan output
# port, as lists of buffer chains that reach one
proc chains_from {net target} {
  set found {}
  set queue [list [list $net {}]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net chain
    if {$target eq "port"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match "scan_out*" [$bterm getName]]} {
          lappend found $chain
        }
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {$target eq "partition" && [is_partition_pin $iterm "scan_in*"]} {
        lappend found $chain
      } elseif {[is_chain_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] [concat $chain [list $inst]]]
          }
        }
      }
    }
  }
  return $found
}

set resized [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [string match "scan_in*" [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    foreach chain [chains_from [$bterm getNet] partition] {
      foreach inst $chain {
        dict set resized [$inst getName] $inst
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [is_partition_pin $iterm "scan_out*"] && [$iterm getNet] ne "NULL"} {
      foreach chain [chains_from [$iterm getNet] port] {
        foreach buffer $chain {
          dict set resized [$buffer getName] $buffer
        }
      }
    }
  }
}
if {[dict size $resized] == 0} {
  utl::error FLW 924 "No buffer found on the scan wires to and from the partitions."
}
# The port buffers keep their cells, since the port budgets count on them.
set kept 0
dict for {name inst} $resized {
  if {[$inst isDoNotTouch]} {
    dict unset resized $name
    incr kept
    continue
  }
  $inst swapMaster $master
}
detailed_placement
check_placement
puts "scan wires: [dict size $resized] buffers take $::env(TOP_SCAN_BUFFER), $kept port buffers kept"
