# ----------------------------------------------------------------------------
# write_sdc.tcl : hand-off SDC of one level, mode and corner
# ----------------------------------------------------------------------------

proc fail {message} {
  puts "FAIL handoff_sdc: $message"
  exit 1
}

foreach name {LEVEL MODE CORNER SDC NETLIST SPEF LIBS SIGNOFF_SDC OUT COMMIT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach path [concat $::env(SDC) $::env(NETLIST) $::env(SPEF) $::env(SIGNOFF_SDC) $::env(LIBS)] {
  if {![file isfile $path]} {
    fail "$path does not exist"
  }
}
set level  $::env(LEVEL)
set mode   $::env(MODE)
set corner $::env(CORNER)

# == Design ==================================================================

# One corner only, as in sign-off's own session of this mode and corner
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $level
read_spef $::env(SPEF)

# == Exception reasons =======================================================

namespace eval ::handoff {
  variable exceptions {}
  variable lines
}

proc ::handoff::file_lines {path} {
  variable lines
  if {![info exists lines($path)]} {
    set stream [open $path r]
    set lines($path) [split [read $stream] "\n"]
    close $stream
  }
  return $lines($path)
}

# The comment block right above the command, else the one right after it
proc ::handoff::reason {path line} {
  set text [file_lines $path]
  set above {}
  for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
    set row [string trim [lindex $text $index]]
    if {[string index $row 0] ne "#"} break
    set above [linsert $above 0 $row]
  }
  if {[llength $above]} {
    return $above
  }
  set command ""
  set index [expr {$line - 1}]
  while {$index < [llength $text]} {
    append command [lindex $text $index] "\n"
    incr index
    if {[info complete $command]} break
  }
  set after {}
  while {$index < [llength $text]} {
    set row [string trim [lindex $text $index]]
    if {[string index $row 0] ne "#"} break
    lappend after $row
    incr index
  }
  return $after
}

proc ::handoff::object_names {arguments} {
  set names {}
  foreach argument $arguments {
    if {[catch {llength $argument}]} continue
    foreach item $argument {
      if {![regexp {^_[0-9a-f]+_p_(\w+)$} $item -> type]} continue
      if {$type eq "Clock"} {
        lappend names [get_name $item]
      } else {
        lappend names [get_full_name $item]
      }
    }
  }
  return [lsort -unique $names]
}

proc ::handoff::record {command arguments frame} {
  variable exceptions
  set reason {}
  set where "(no file)"
  if {[dict exists $frame file] && [dict exists $frame line]} {
    set where "[file tail [dict get $frame file]]:[dict get $frame line]"
    set reason [reason [dict get $frame file] [dict get $frame line]]
  }
  lappend exceptions [list $command [object_names $arguments] $reason $where]
}

# Each exception command is wrapped so that the reason written above it in
# the constraints can be put back, because write_sdc drops every comment.
# OpenSTA reads every frame's command as a list to find the SDC line, so the
# wrapper's own line must parse as one (no {*}).
set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay
                        set_case_analysis set_disable_timing set_clock_groups set_sense
                        set_clock_sense set_logic_zero set_logic_one set_logic_dc}
foreach command $exception_commands {
  rename $command ::handoff::$command
  proc $command {args} [format {
    ::handoff::record %s $args [info frame -1]
    uplevel 1 [linsert $args 0 ::handoff::%s]
  } $command $command]
}

# == Constraints =============================================================

# The layout flow's timing views set TIMING_VIEW to drop the input drivers.
# The hand-off keeps them, as sign-off does.
unset -nocomplain ::env(TIMING_VIEW)
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1

sta::redirect_string_begin
set status [catch {source $::env(SDC)} message]
set output [sta::redirect_string_end]
puts -nonewline $output
if {$status} {
  fail "$::env(SDC) in mode $mode: $message"
}
if {[regexp -line {^(Warning|Error).*$} $output line]} {
  fail "$::env(SDC) in mode $mode: $line"
}
set_propagated_clock [all_clocks]

# == Written SDC =============================================================

set raw $::env(OUT).raw
write_sdc -no_timestamp $raw
set stream [open $raw r]
set written [split [read $stream] "\n"]
close $stream
file delete $raw

# == Reference registers =====================================================

# Sign-off counts the port budgets of each corner from its own register, the
# one nearest the mean clock arrival at that corner. The SDC of a corner takes
# that register from sign-off's constraints of the same mode and corner, so
# that its budgets are sign-off's own and the file holds for this corner
# only. The constraints' choice in this session is replaced, because on P22
# it differed from sign-off's in 16 of the 18 sessions.
proc ::handoff::arrival {clock pin} {
  sta::redirect_string_begin
  report_arrival -digits 4 $pin
  set text [sta::redirect_string_end]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return {}
  }
  return [list $early $late]
}

set reference_pattern {-clock \[get_clocks \{([^\}]*)\}\][^\n]*-reference_pin \[get_pins \{([^\}]*)\}\]}

set stream [open $::env(SIGNOFF_SDC) r]
set signoff_text [read $stream]
close $stream
set signoff_registers {}
foreach {match clock label} [regexp -all -inline -- $reference_pattern $signoff_text] {
  if {[dict exists $signoff_registers $clock] && [dict get $signoff_registers $clock] ne $label} {
    fail "$::env(SIGNOFF_SDC) counts the budgets of $clock from more than one register"
  }
  dict set signoff_registers $clock $label
}

set references {}
foreach {match clock label} [regexp -all -inline -- $reference_pattern [join $written "\n"]] {
  if {![dict exists $signoff_registers $clock]} {
    fail "$::env(SIGNOFF_SDC) names no reference register of $clock"
  }
  dict set references $clock $label
}
dict for {clock label} $signoff_registers {
  if {![dict exists $references $clock]} {
    fail "the written SDC counts no budget on $clock from a register, sign-off's from $label"
  }
}

set rows {}
dict for {clock label} $signoff_registers {
  set pin [get_pins -quiet $label]
  if {![llength $pin]} {
    fail "sign-off's reference register $label of $clock is not in the netlist"
  }
  set times [::handoff::arrival $clock $pin]
  if {![llength $times]} {
    fail "no rising arrival of $clock at $label"
  }
  lappend rows [format "#   %-6s %8.2f %8.2f   %s" $clock {*}$times $label]
  if {[dict get $references $clock] ne $label} {
    puts "handoff_sdc $level $mode $corner: $clock counts from $label, not [dict get $references $clock]"
  }
}

set lines {}
foreach line $written {
  if {[regexp -- $reference_pattern $line match clock label]} {
    set chosen [dict get $signoff_registers $clock]
    set line [string map [list "-reference_pin \[get_pins \{$label\}\]" "-reference_pin \[get_pins \{$chosen\}\]"] $line]
  }
  lappend lines $line
}
set written $lines

# Whole commands, continuation lines joined
set commands {}
set command ""
foreach line $written {
  append command $line "\n"
  if {[string index $line end] ne "\\"} {
    lappend commands [string range $command 0 end-1]
    set command ""
  }
}

set body {}
set header_done 0
set rule [string repeat # 79]
foreach command $commands {
  # write_sdc's own title block
  if {!$header_done} {
    if {$command eq $rule || [string match "# Created by write_sdc*" $command]} continue
    set header_done 1
  }
  set name [lindex [split [string trim $command]] 0]
  if {$name in $exception_commands} {
    set names [lsort -unique [lmap {match object} \
      [regexp -all -inline {get_[a-z]+ \{([^\}]*)\}} $command] { set object }]]
    # write_sdc merges equal exceptions of several commands into one, so
    # every command that set one of its objects gives its reason.
    set covered {}
    set reasons {}
    foreach entry $::handoff::exceptions {
      lassign $entry source_name source_names reason where
      if {$source_name ne $name} continue
      set shared {}
      foreach object $names {
        if {$object in $source_names} {
          lappend shared $object
        }
      }
      if {![llength $shared] && ([llength $names] || [llength $source_names])} continue
      if {![llength $reason]} {
        fail "the exception at $where has no written reason"
      }
      lappend covered {*}$shared
      if {$reason ni $reasons} {
        lappend reasons $reason
      }
    }
    foreach object $names {
      if {$object ni $covered} {
        fail "no source of the written exception on $object: [string map {"\\\n" " "} $command]"
      }
    }
    if {![llength $reasons]} {
      fail "no source of the written exception: [string map {"\\\n" " "} $command]"
    }
    foreach reason $reasons {
      lappend body {*}$reason
    }
  }
  lappend body $command
}

set banner [string repeat - 76]
set out [open $::env(OUT) w]
puts $out "# $banner"
puts $out "# [file tail $::env(OUT)] : $level hand-off constraints, $mode at $corner"
puts $out "# $banner"
puts $out ""
puts $out "# Generated by scripts/handoff/write_sdc.tcl from constraints/$level.sdc in"
puts $out "# mode $mode at the $corner corner, on the final netlist and SPEF. Edit the"
puts $out "# constraints, not this file."
puts $out "# Commit: $::env(COMMIT)"
puts $out "#"
puts $out "# Time the $corner corner only with this file. Its port budgets count from the"
puts $out "# clock arrival at the registers below, which sign-off named for this mode"
puts $out "# and corner (arrivals at $corner, ps):"
puts $out "#"
puts $out [format "#   %-6s %8s %8s   %s" clock early late register]
puts $out [join $rows "\n"]
puts $out ""
puts $out "# Units of every figure below"
puts $out "set_units -time ps -capacitance fF"
puts $out [join $body "\n"]
close $out

puts "handoff_sdc $level $mode $corner: [llength $::handoff::exceptions] exceptions, [dict size $references] clocks with a reference register"
puts "PASS handoff_sdc: $::env(OUT)"
exit 0
