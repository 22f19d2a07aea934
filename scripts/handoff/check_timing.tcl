# ----------------------------------------------------------------------------
# check_timing.tcl : worst slack of one level under its hand-off SDC
# ----------------------------------------------------------------------------

proc fail {message} {
  puts "FAIL handoff_timing: $message"
  exit 1
}

foreach name {LEVEL NETLIST SPEF SDC LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach path [concat $::env(NETLIST) $::env(SPEF) $::env(SDC) $::env(LIBS)] {
  if {![file isfile $path]} {
    fail "$path does not exist"
  }
}
set sdc [file normalize $::env(SDC)]

# == Design ==================================================================

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)

# == Constraints =============================================================

# While the SDC is read, any other file that it sources or opens stops the
# check, and so does every line that the reader prints.
namespace eval ::handoff {}
rename ::source ::handoff::source
rename ::open ::handoff::open
proc ::source {args} {
  error "the SDC sources [lindex $args end]"
}
proc ::open {path args} {
  if {[file normalize $path] ne $::sdc} {
    error "the SDC opens $path"
  }
  ::handoff::open $path {*}$args
}

sta::redirect_string_begin
set status [catch {read_sdc $sdc} message]
set output [sta::redirect_string_end]

rename ::source {}
rename ::open {}
rename ::handoff::source ::source
rename ::handoff::open ::open

if {$status} {
  fail "$sdc: $message"
}
foreach line [split [string trim $output] "\n"] {
  fail "$sdc: $line"
}

# The SPEF is read after the SDC, so that the port loads are in place
# before any delay is computed from it.
read_spef $::env(SPEF)

# == Results =================================================================

set setup [worst_slack -max]
set hold  [worst_slack -min]
# Worst path of each kind over every path group
foreach {kind delay} {setup max hold min} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    fail "no $kind path is timed"
  }
  puts [format "handoff_path %s: %.4f %s -> %s" $kind [get_property $worst slack] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}
puts [format "handoff_timing setup %.4f hold %.4f" $setup $hold]
exit 0
