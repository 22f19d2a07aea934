# ----------------------------------------------------------------------------
# flat_timing.tcl : flat timing of the top with its partitions
# ----------------------------------------------------------------------------

proc fail {message} {
  puts "FAIL flat_timing: $message"
  exit 1
}

foreach name {CORNER LIBS TOP_NETLIST TOP_SPEF BANK_NETLIST BANK_SPEF NORM_NETLIST NORM_SPEF TOP_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {TOP_NETLIST TOP_SPEF BANK_NETLIST BANK_SPEF NORM_NETLIST NORM_SPEF TOP_SDC} {
  if {![file isfile $::env($name)]} {
    fail "$::env($name) does not exist"
  }
}

# Libraries and netlists
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(BANK_NETLIST)
read_verilog $::env(NORM_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design tue_top

# Parasitics of each level, the partitions' at each copy
read_spef $::env(TOP_SPEF)
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
  read_spef -path $bank $::env(BANK_SPEF)
}
read_spef -path u_norm $::env(NORM_SPEF)

# Functional constraints with the clock tree built
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# Results
set setup [worst_slack -max]
set hold  [worst_slack -min]
set setup_total [total_negative_slack -max]
set hold_total  [total_negative_slack -min]
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
# Worst hold by the level that owns the capturing register
set owners {u_bank0 u_bank1 u_bank2 u_bank3 u_norm}
foreach pin [all_registers -data_pins] {
  set name [get_full_name $pin]
  set owner top
  foreach partition $owners {
    if {[string match "$partition/*" $name]} {
      set owner $partition
      break
    }
  }
  lappend owned($owner) $pin
}
foreach owner [concat top $owners] {
  if {![info exists owned($owner)]} {
    fail "no register of $owner was found"
  }
  # One path comes back for each clock group, so the worst is picked here.
  set path ""
  foreach candidate [find_timing_paths -path_delay min -to $owned($owner) -group_path_count 1] {
    if {$path eq "" || [get_property $candidate slack] < [get_property $path slack]} {
      set path $candidate
    }
  }
  if {$path eq ""} {
    fail "no hold path ends in $owner"
  }
  puts [format "flat_timing %s: worst hold in %-7s %8.2f ps at %s from %s" $::env(CORNER) $owner \
    [get_property $path slack] [get_full_name [get_property $path endpoint]] \
    [get_full_name [get_property $path startpoint]]]
}

puts [format "flat_timing %s: setup WNS %.2f ps, TNS %.2f ps; hold WNS %.2f ps, TNS %.2f ps" \
  $::env(CORNER) $setup $setup_total $hold $hold_total]

if {$setup < 0.0 || $hold < 0.0} {
  puts "FAIL flat_timing: $::env(CORNER) has negative slack"
  exit 1
}
puts "PASS flat_timing: $::env(CORNER)"
exit 0
