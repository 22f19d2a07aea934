# ----------------------------------------------------------------------------
# repair.tcl : timing repair on the changed nets only
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS)/stage_report.tcl

if {![info exists ::env(ECO_DIR)] || $::env(ECO_DIR) eq ""} {
  utl::error FLW 970 "ECO_DIR is not set."
}
set eco_dir $::env(ECO_DIR)
set results $::env(RESULTS_DIR)
set ::env(RESULTS_DIR) $eco_dir
load_design 2_place.odb base.sdc
set ::env(RESULTS_DIR) $results
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

proc read_names {path} {
  set names {}
  set channel [open $path]
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
      lappend names $line
    }
  }
  close $channel
  return $names
}

# ============================================================================
# Scope
# ============================================================================
# Every cell and net outside the patch is held, so that repair can only size
# and buffer the new cells and the nets that the patch changed.
array set is_new {}
foreach name [read_names $eco_dir/cells_patch.txt] {
  set is_new([[$block findInst $name] getName]) 1
}
array set is_touched {}
foreach name [read_names $eco_dir/nets_touched.txt] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 985 "No net $name in the placed patch."
  }
  set is_touched([$net getName]) 1
}

# The resizer legalises around what it inserts, so the held cells are also
# locked in place for the whole stage, and the fill cells make room until
# the routing stage places them again.
remove_fillers
set held_cells 0
set locked {}
foreach inst [$block getInsts] {
  if {![info exists is_new([$inst getName])]} {
    $inst setDoNotTouch 1
    incr held_cells
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend locked $inst
    }
  }
}
set held_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![info exists is_touched([$net getName])]} {
    $net setDoNotTouch 1
    incr held_nets
  }
}
puts "eco repair: $held_cells cells and $held_nets nets held"

# ============================================================================
# Parasitics of the changed nets
# ============================================================================
global_route -start_incremental
foreach name [array names is_touched] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
estimate_parasitics -global_routing
report_stage eco_before_repair

# ============================================================================
# Repair
# ============================================================================
array set before {}
array set place_before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [[$inst getMaster] getName]
  set place_before([$inst getName]) [$inst getLocation]
}

global_route -start_incremental
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage eco_after_repair

# ============================================================================
# Changes
# ============================================================================
set moved 0
foreach inst $locked {
  if {[$inst getLocation] ne $place_before([$inst getName])} {
    incr moved
  }
}
if {$moved > 0} {
  utl::error FLW 988 "$moved held cells moved in repair."
}

set added {}
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)]} {
    lappend added $name
  } elseif {$before($name) ne [[$inst getMaster] getName]} {
    if {![info exists is_new($name)]} {
      utl::error FLW 986 "Repair changed the held cell $name."
    }
    incr resized
  }
}
set channel [open $eco_dir/cells_repair.txt w]
puts $channel "# cells_repair.txt : cells that repair added, written by repair.tcl"
foreach name $added {
  puts $channel $name
}
close $channel
puts "eco repair: [llength $added] cells added, $resized new cells resized"

# The hold on the other cells and nets ends with this stage.
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

write_db $eco_dir/3_repair.odb
