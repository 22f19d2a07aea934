# ----------------------------------------------------------------------------
# equiv_netlist.tcl : placed netlist for the equivalence check
# ----------------------------------------------------------------------------

proc fail {message} {
  puts stderr "ERROR: \[equiv_netlist\] $message"
  exit 1
}

foreach name {DESIGN_ODB NETLIST NETLIST_COMPARED} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {![file isfile $::env(DESIGN_ODB)]} {
  fail "$::env(DESIGN_ODB) does not exist"
}
set removed_ports {}
if {[info exists ::env(REMOVED_PORTS)]} {
  set removed_ports $::env(REMOVED_PORTS)
}

read_db $::env(DESIGN_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$::env(DESIGN_ODB) holds no block"
}

# ============================================================================
# Physical cells
# ============================================================================
# Taps, fillers, decaps and end caps have supply pins alone.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(NETLIST)

# ============================================================================
# Compared copy
# ============================================================================
# The reference lacks the ports that the layout adds (the scan outputs), so
# the copy drops them too. Their drivers stay in and are left unread.
set dropped 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach port $removed_ports {
    if {$name eq $port || [string match "$port\\\[*\\\]" $name]} {
      odb::dbBTerm_destroy $bterm
      incr dropped
      break
    }
  }
}
if {[llength $removed_ports] > 0 && $dropped == 0} {
  fail "no port of [$block getName] is named $removed_ports"
}

write_verilog -remove_cells $physical $::env(NETLIST_COMPARED)

puts "equiv_netlist: [$block getName], [llength [$block getInsts]] instances,\
  [llength $physical] physical masters left out, $dropped ports dropped from the copy"
exit 0
