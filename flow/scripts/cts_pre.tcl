# ----------------------------------------------------------------------------
# cts_pre.tcl : clock wire values, register files off the tree
# ----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/macro_util.tcl

# The platform prices clock wires at 51 ohm/um, well above the M4 and M5
# that carry the tree, which overstates its delay.
set_wire_rc -clock -layer M5

# ============================================================================
# Register file clocks
# ============================================================================
# The tree builder would put the register files on a macro tree of their own,
# clocked apart from the flops, and hold repair at their inputs would pay for
# it. Their clock pins leave the clock net here and join a leaf of the
# register tree in cts_post.tcl.
set block [ord::get_db_block]

set source_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend source_ports [get_full_name $source]
  }
}

set ::register_file_clocks {}
foreach sram [macros_of $::env(SRAM_MASTER)] {
  set pins {}
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in $source_ports} {
        lappend pins [[$iterm getMTerm] getName]
        $iterm disconnect
        break
      }
    }
  }
  if {[llength $pins] == 0} {
    utl::error FLW 970 "[$sram getName] has no pin on a clock port's net."
  }
  lappend ::register_file_clocks [list [$sram getName] $pins]
  puts "register file clocks: [$sram getName] $pins off the clock net"
}
