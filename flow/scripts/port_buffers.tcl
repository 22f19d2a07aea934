# ----------------------------------------------------------------------------
# port_buffers.tcl : buffer the inputs that lost their buffer
# ----------------------------------------------------------------------------

# Timing repair after the clock tree takes out the input buffer of a port
# whose load it can drive directly, at any level. Seven AXI4-Lite address
# inputs of the top then met logic with no buffer between (P12), against the
# rule that every port that switches has one. Each such port gets a buffer
# back beside its pin.
source $::env(FLOW_SCRIPTS)/port_util.tcl

set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]
set added 0

foreach port [bare_input_ports $block] {
  set pin [lindex [$port getBPins] 0]
  set box [$pin getBBox]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $unit}]
  set y [expr {double([$box yMin] + [$box yMax]) / 2 / $unit}]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [[$port getNet] getName] -location [list $x $y] \
    -buffer_name port_buffer_$added -net_name port_net_$added
  incr added
}

if {$added > 0} {
  global_connect
  detailed_placement
}
puts "port buffers: $added input ports buffered again"

# Ports named in PORT_DELAY_PORTS get a delay cell as their port buffer, on
# top of the hold repair, where a path's hold is known to read less at the
# chip than in the level alone.
set delay_ports {}
if {[info exists ::env(PORT_DELAY_PORTS)]} {
  set delay_ports $::env(PORT_DELAY_PORTS)
}
if {[llength $delay_ports] > 0} {
  set delay_cell [[ord::get_db] findMaster $::env(PORT_DELAY_CELL)]
  if {$delay_cell eq "NULL"} {
    utl::error FLW 991 "No delay cell $::env(PORT_DELAY_CELL)."
  }
}

# The repair after global routing removed the buffer of the bank's
# pass_in[28] and buffered the top's cap_x[99] ahead of its port buffer,
# so every port buffer and the net from its port are kept from then on.
set kept 0
set delayed 0
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT" || [$port getSigType] in {CLOCK POWER GROUND}} {
    continue
  }
  set net [$port getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    continue
  }
  foreach pattern $delay_ports {
    if {[string match $pattern [$port getName]]} {
      $inst swapMaster $delay_cell
      incr delayed
      break
    }
  }
  $inst setDoNotTouch 1
  $net setDoNotTouch 1
  incr kept
}
if {[llength $delay_ports] > 0 && $delayed == 0} {
  utl::error FLW 992 "PORT_DELAY_PORTS matches no buffered input port."
}
if {$delayed > 0} {
  detailed_placement
}
puts "port buffers: $kept kept from repair, $delayed of them delay cells"
