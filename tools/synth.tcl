# ----------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of one hardening level
# ----------------------------------------------------------------------------

proc fail {message} {
  puts stderr "ERROR: \[synth\] $message"
  exit 1
}

# ============================================================================
# Arguments
# ============================================================================
array set opt {
  -design     ""
  -list       ""
  -sdc        ""
  -out        ""
  -libs       ""
  -lefs       ""
  -rc         ""
  -dont_use   ""
  -blackboxes ""
  -sdc_dirs   ""
  -leak_price ""
  -threads    4
  -slvt_max   1.0
}
if {[llength $argv] % 2 != 0} {
  fail "options come in pairs: $argv"
}
foreach {key value} $argv {
  if {![info exists opt($key)]} {
    fail "unknown option $key"
  }
  set opt($key) $value
}
foreach key {-design -list -sdc -out -libs} {
  if {$opt($key) eq ""} {
    fail "option $key is required"
  }
}
set design $opt(-design)
set out    $opt(-out)

# ============================================================================
# Inputs
# ============================================================================
foreach path [concat [list $opt(-list) $opt(-sdc)] $opt(-libs) $opt(-lefs) $opt(-rc)] {
  if {![file isfile $path]} {
    fail "input missing: $path"
  }
}

# The file list is a JSON object whose key "files" holds the sources in
# compile order, with paths from the repository root.
set channel [open $opt(-list) r]
set text [read $channel]
close $channel
if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $text -> body]} {
  fail "$opt(-list) has no \"files\" list"
}
set sources [regexp -all -inline {"[^"]*"} $body]
set sources [lmap item $sources {string range $item 1 end-1}]
if {[llength $sources] == 0} {
  fail "$opt(-list) lists no files"
}
foreach path $sources {
  if {![file isfile $path]} {
    fail "source missing: $path (listed in $opt(-list))"
  }
}
set top $design
if {[regexp {"top"\s*:\s*"([^"]+)"} $text -> named]} {
  set top $named
}
if {$top ne $design} {
  fail "$opt(-list) names top $top, expected $design"
}

file mkdir $out
file delete -force $out/stages
foreach stale {synth.v ref.v ref.v.boxes ref.findings summary.rpt results.rpt} {
  file delete -force $out/$stale
}

# ============================================================================
# Libraries
# ============================================================================
set_thread_count $opt(-threads)

# The first library sets the time unit (ps), so the macro views, which are in
# ns, must come last.
foreach lib $opt(-libs) {
  read_liberty $lib
}
if {[llength $opt(-dont_use)] > 0} {
  set_dont_use $opt(-dont_use)
}
foreach lef $opt(-lefs) {
  read_lef $lef
}
if {$opt(-rc) ne ""} {
  flow_source $opt(-rc)
}

# ============================================================================
# Settings
# ============================================================================
# Registers stay as written, named after the source and never inverted, so
# that the sign-off register check and equivalence can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The SLVT twin of a cell counts this share larger than the cell, which
# holds down the SLVT count.
if {$opt(-leak_price) ne ""} {
  set_layout_estimate -figures [list leak_price $opt(-leak_price)]
}

# ============================================================================
# Design
# ============================================================================
# The reset port named in the file list, if any, saves a guess.
if {[regexp {"reset"\s*:\s*\{[^\}]*"port"\s*:\s*"([^"]+)"} $text -> reset_port]} {
  set_reset_inputs $reset_port
}

set rtl_options [list -top $top]
foreach box $opt(-blackboxes) {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$sources

# Constraints may source helpers from the folders of -sdc_dirs.
set sdc_options {}
foreach folder $opt(-sdc_dirs) {
  lappend sdc_options -read_dir $folder
}
read_sdc {*}$sdc_options $opt(-sdc)

synthesize -stages $out/stages

# ============================================================================
# Results
# ============================================================================
write_netlist $out/synth.v
write_reference -findings $out/ref.findings $out/ref.v

report_results                > $out/results.rpt
report_cell_usage             > $out/cell_usage.rpt
report_checks -path_count 20  > $out/timing.rpt
report_check_types -violators > $out/drv.rpt
report_memories               > $out/memories.rpt

# ============================================================================
# Checks on the netlist
# ============================================================================
set cells [get_cells *]
set total [llength $cells]
if {$total == 0} {
  fail "netlist of $design is empty"
}

array set vt_count {L 0 R 0 SL 0}
set flops 0
set macros {}
set barred {}
set standard_area 0.0
set macro_area 0.0
foreach cell $cells {
  set master [get_property $cell ref_name]
  set area [get_property $cell area]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} {
    incr vt_count($vt)
    set standard_area [expr {$standard_area + $area}]
  } else {
    lappend macros $master
    set macro_area [expr {$macro_area + $area}]
  }
  if {[regexp {^DFF} $master]} {
    incr flops
  }
  if {[regexp {^(DFFHQx4|DFFLQx4)_} $master]} {
    lappend barred $master
  }
}
set standard [expr {$vt_count(L) + $vt_count(R) + $vt_count(SL)}]
set slvt_share [expr {$standard > 0 ? double($vt_count(SL)) / $standard : 0.0}]

set channel [open $out/summary.rpt w]
puts $channel [format "%-16s %s" design $design]
puts $channel [format "%-16s %d" cells $total]
puts $channel [format "%-16s %d" standard_cells $standard]
puts $channel [format "%-16s %d" flops $flops]
puts $channel [format "%-16s %d" lvt $vt_count(L)]
puts $channel [format "%-16s %d" rvt $vt_count(R)]
puts $channel [format "%-16s %d" slvt $vt_count(SL)]
puts $channel [format "%-16s %.3f" slvt_share $slvt_share]
puts $channel [format "%-16s %.1f" standard_area $standard_area]
puts $channel [format "%-16s %.1f" macro_area $macro_area]
puts $channel [format "%-16s %d" macros [llength $macros]]
foreach master [lsort -unique $macros] {
  puts $channel [format "%-16s %s x%d" macro $master [llength [lsearch -all $macros $master]]]
}
close $channel

if {[llength $barred] > 0} {
  fail "[llength $barred] flops without a scan twin: [lsort -unique $barred]"
}
if {$slvt_share > $opt(-slvt_max)} {
  fail [format "SLVT share %.3f above the limit %.3f" $slvt_share $opt(-slvt_max)]
}

puts "synth: $design $total cells, SLVT [format %.1f [expr {100.0 * $slvt_share}]]%, netlist $out/synth.v"
exit 0
