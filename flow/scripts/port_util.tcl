# ----------------------------------------------------------------------------
# port_util.tcl : input ports that meet logic unbuffered
# ----------------------------------------------------------------------------

# Switching input ports whose net reaches anything but one buffer or
# delay cell
proc bare_input_ports {block} {
  set bare {}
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
    if {[llength $loads] == 1} {
      set master [[[lindex $loads 0] getInst] getMaster]
      if {[regexp {^(BUF|HB)} [$master getName]]} {
        continue
      }
    }
    lappend bare $port
  }
  return $bare
}
