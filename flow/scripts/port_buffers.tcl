# ----------------------------------------------------------------------------
# port_buffers_top.tcl : buffer the top's inputs that lost their buffer
# ----------------------------------------------------------------------------

# Timing repair after the clock tree takes out the input buffer of a port
# whose load it can drive directly. Seven AXI4-Lite address inputs of the top
# then met logic with no buffer between, against the rule that every port
# that switches has one. Each such port gets a buffer back beside its pin.
set block  [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set unit   [$block getDbUnitsPerMicron]
set added  0

foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT" || [$port getSigType] in {CLOCK POWER GROUND}} {
    continue
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  set buffered 0
  if {[llength $loads] == 1} {
    set master [[[lindex $loads 0] getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      set buffered 1
    }
  }
  if {$buffered} {
    continue
  }
  set pin [lindex [$port getBPins] 0]
  set box [$pin getBBox]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $unit}]
  set y [expr {double([$box yMin] + [$box yMax]) / 2 / $unit}]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] -location [list $x $y] \
    -buffer_name port_buffer_$added -net_name port_net_$added
  incr added
}

if {$added > 0} {
  global_connect
  detailed_placement
}
puts "port buffers: $added input ports buffered again"
