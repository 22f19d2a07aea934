# ----------------------------------------------------------------------------
# insert.tcl : spare cell clusters on a routed level
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl

foreach name {SPARE_DIR SPARE_SHARE SPARE_PITCH SPARE_CLOCK_TOLERANCE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 980 "$name is not set."
  }
}
set spare_dir $::env(SPARE_DIR)

# The routed database with its fill, linked as base.odb and base.sdc
set results $::env(RESULTS_DIR)
set ::env(RESULTS_DIR) $spare_dir
load_design base.odb base.sdc
set ::env(RESULTS_DIR) $results
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

# ============================================================================
# Cluster contents
# ============================================================================
# Kind, master and count of each cluster cell, in the order in which they
# are lined up at the cluster's site. Every input is tied low.
set cluster_cells {
  inv   INVx1_ASAP7_75t_R   2
  buf   BUFx2_ASAP7_75t_R   1
  nand  NAND2x1_ASAP7_75t_R 2
  nor   NOR2x1_ASAP7_75t_R  2
  aoi   AOI22x1_ASAP7_75t_R 1
  oai   OAI22x1_ASAP7_75t_R 1
  flop  SDFHx1_ASAP7_75t_R  1
  tielo TIELOx1_ASAP7_75t_R 1
  tiehi TIEHIx1_ASAP7_75t_R 1
}
set cells_per_cluster 0
set cluster_width 0
foreach {kind master_name count} $cluster_cells {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 981 "Spare master $master_name is not in the libraries."
  }
  set masters($kind) $master
  incr cells_per_cluster $count
  incr cluster_width [expr {$count * [$master getWidth]}]
}

# ============================================================================
# Own cells and free rows
# ============================================================================
set own_cells 0
set macro_boxes {}
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    continue
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* [$master getType]]} {
    continue
  }
  incr own_cells
  if {[$master isSequential] && [$inst findITerm CLK] ne "NULL"} {
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net ne "NULL"} {
      lappend flops [list [$inst getName] {*}[$inst getLocation] [$clock_net getName]]
    }
  }
}

# A spare flop may be asked to join only a leaf with no clock gate above it,
# so that a later ECO never gets a flop whose clock stops.
proc clock_gated {net} {
  set seen {}
  while {$net ne "NULL" && [lsearch -exact $seen [$net getName]] < 0} {
    lappend seen [$net getName]
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        break
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    set master_name [[$driver getMaster] getName]
    if {[string match ICG* $master_name]} {
      return 1
    }
    if {![regexp {^(BUF|HB|INV|CKINV)} $master_name]} {
      return 0
    }
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
        break
      }
    }
  }
  return 0
}

if {[info exists ::env(SPARE_UNGATED_LEAF)] && $::env(SPARE_UNGATED_LEAF) eq "1"} {
  set ungated {}
  foreach entry $flops {
    if {![clock_gated [$block findNet [lindex $entry 3]]]} {
      lappend ungated $entry
    }
  }
  puts "spares: [llength $ungated] of [llength $flops] flops sit on ungated leaves"
  if {[llength $ungated] == 0} {
    utl::error FLW 986 "No flop on an ungated leaf for the spare flops."
  }
  set flops $ungated
}

set hard_boxes $macro_boxes
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {![$blockage isSoft]} {
    lappend hard_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set target [expr {int(round($::env(SPARE_SHARE) * $own_cells / double($cells_per_cluster)))}]
if {$target < 1} {
  set target 1
}

# A site is free for a cluster when the cluster's width lies inside a row
# and clear of every macro and blockage. The rows already stop at the macros'
# halos. Sites are tested on a lattice of one um over the core, each line of
# the lattice holding the row and blocked spans that it crosses.
set core  [$block getCoreArea]
set step  $dbu
set halo  0
set lines [expr {[$core dy] / $step}]
for {set j 0} {$j <= $lines} {incr j} {
  set row_spans($j) {}
  set blocked_spans($j) {}
  set hard_spans($j) {}
}
proc lattice_lines {y0 y1} {
  global core step lines
  set first [expr {max(0, int(ceil(($y0 - [$core yMin]) / double($step))))}]
  set last  [expr {min($lines, int(floor(($y1 - 1 - [$core yMin]) / double($step))))}]
  return [list $first $last]
}
foreach row $rows {
  lassign $row x0 y0 x1 y1
  lassign [lattice_lines $y0 $y1] first last
  for {set j $first} {$j <= $last} {incr j} {
    lappend row_spans($j) [list $x0 $x1]
  }
}
foreach box $macro_boxes {
  lassign $box x0 y0 x1 y1
  lassign [lattice_lines [expr {$y0 - $halo}] [expr {$y1 + $halo}]] first last
  for {set j $first} {$j <= $last} {incr j} {
    lappend blocked_spans($j) [list [expr {$x0 - $halo}] [expr {$x1 + $halo}]]
  }
}

foreach box $hard_boxes {
  lassign $box x0 y0 x1 y1
  lassign [lattice_lines $y0 $y1] first last
  for {set j $first} {$j <= $last} {incr j} {
    lappend hard_spans($j) [list $x0 $x1]
  }
}

# The grid and the anchors keep clear of soft blockages too. The top's extra
# regions take rows that only a partition's soft halo covers, such as the
# port strip, which the layout tool joins to bank 0's halo.
set ::soft_blockages_free 0

proc site_free {i j} {
  global core step lines cluster_width dbu row_spans blocked_spans hard_spans
  if {$::soft_blockages_free} {
    set spans_name hard_spans
  } else {
    set spans_name blocked_spans
  }
  if {$j < 0 || $j > $lines} {
    return 0
  }
  set left  [expr {[$core xMin] + $i * $step}]
  set right [expr {$left + $cluster_width}]
  set in_row 0
  foreach span $row_spans($j) {
    if {$left >= [lindex $span 0] && $right <= [lindex $span 1]} {
      set in_row 1
      break
    }
  }
  if {!$in_row} {
    return 0
  }
  foreach span [set ${spans_name}($j)] {
    if {$right > [lindex $span 0] && $left < [lindex $span 1]} {
      return 0
    }
  }
  return 1
}

# The nearest free site to a point within a radius, clear of the clusters
# already taken, as database units, or an empty list
proc nearest_free {x y radius {taken {}}} {
  global core step cluster_width dbu
  set ci [expr {int(round(($x - [$core xMin]) / double($step)))}]
  set cj [expr {int(round(($y - [$core yMin]) / double($step)))}]
  set reach [expr {int($radius / $step)}]
  for {set distance 0} {$distance <= $reach} {incr distance} {
    for {set di -$distance} {$di <= $distance} {incr di} {
      set rest [expr {$distance - abs($di)}]
      foreach dj [lsort -unique [list -$rest $rest]] {
        if {![site_free [expr {$ci + $di}] [expr {$cj + $dj}]]} {
          continue
        }
        set px [expr {[$core xMin] + ($ci + $di) * $step}]
        set py [expr {[$core yMin] + ($cj + $dj) * $step}]
        set clear 1
        foreach other $taken {
          if {abs($px - [lindex $other 0]) < $cluster_width + 2 * $dbu && abs($py - [lindex $other 1]) < 2 * $dbu} {
            set clear 0
            break
          }
        }
        if {$clear} {
          return [list $px $py]
        }
      }
    }
  }
  return {}
}

# ============================================================================
# Cluster grid
# ============================================================================
# Grid points over the core at the pitch, each moved to the nearest free site
# within half a pitch, and dropped when that site lies within half a pitch of
# a cluster already taken. Of the pitches from SPARE_PITCH less and more 8 um,
# the one whose cluster count comes nearest SPARE_SHARE of the level's own
# cells is taken, the nearer to SPARE_PITCH on a tie.
proc grid_sites {pitch} {
  global core
  set sites {}
  set columns [expr {max(1, int([$core dx] / $pitch))}]
  set lines   [expr {max(1, int([$core dy] / $pitch))}]
  set x_step  [expr {[$core dx] / double($columns)}]
  set y_step  [expr {[$core dy] / double($lines)}]
  for {set j 0} {$j < $lines} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      set x [expr {int([$core xMin] + ($i + 0.5) * $x_step)}]
      set y [expr {int([$core yMin] + ($j + 0.5) * $y_step)}]
      set site [nearest_free $x $y [expr {$pitch / 2}]]
      if {$site eq ""} {
        continue
      }
      set crowded 0
      foreach other $sites {
        if {abs([lindex $site 0] - [lindex $other 0]) + abs([lindex $site 1] - [lindex $other 1]) < $pitch / 2} {
          set crowded 1
          break
        }
      }
      if {!$crowded} {
        lappend sites $site
      }
    }
  }
  return $sites
}

set best_score {}
foreach offset {0 -1 1 -2 2 -3 3 -4 4 -5 5 -6 6 -7 7 -8 8} {
  set trial [expr {int(($::env(SPARE_PITCH) + $offset) * $dbu)}]
  set trial_sites [grid_sites $trial]
  set score [expr {abs([llength $trial_sites] - $target)}]
  if {$best_score eq "" || $score < $best_score} {
    set best_score $score
    set pitch $trial
    set sites $trial_sites
  }
}
puts [format "spares: %d own cells, %d clusters of %d cells on a %.0f um grid" \
  $own_cells [llength $sites] $cells_per_cluster [expr {$pitch / double($dbu)}]]

# Extra clusters beside the modules that later ECOs are likely to change,
# at the free site nearest the centre of each module's cells
if {[info exists ::env(SPARE_ANCHORS)]} {
  foreach anchor $::env(SPARE_ANCHORS) {
    lassign [split $anchor :] prefix count
    set sum_x 0
    set sum_y 0
    set found 0
    foreach inst [$block getInsts] {
      if {![string match "$prefix.*" [$inst getName]]} {
        continue
      }
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr found
    }
    if {$found == 0} {
      utl::error FLW 982 "No cell of $prefix to place spares beside."
    }
    set centre_x [expr {$sum_x / $found}]
    set centre_y [expr {$sum_y / $found}]
    for {set k 0} {$k < $count} {incr k} {
      set site [nearest_free $centre_x $centre_y [expr {40 * $dbu}] $sites]
      if {$site eq ""} {
        utl::error FLW 983 "No free site beside $prefix for an extra cluster."
      }
      lappend sites $site
      puts [format "spares: extra cluster beside %s at (%.2f, %.2f)" $prefix \
        [expr {[lindex $site 0] / double($dbu)}] [expr {[lindex $site 1] / double($dbu)}]]
    }
  }
}

# Extra clusters spread along named regions of the top, such as the port
# strip and the service channel, where their rows are free
if {[info exists ::env(SPARE_REGIONS)]} {
  set ::soft_blockages_free 1
  foreach region $::env(SPARE_REGIONS) {
    if {![regexp {^(\w+)=([0-9.]+),([0-9.]+),([0-9.]+),([0-9.]+):([0-9]+)$} $region -> name x0 y0 x1 y1 count]} {
      utl::error FLW 987 "Spare region $region is not NAME=X0,Y0,X1,Y1:COUNT."
    }
    set x0 [expr {int($x0 * $dbu)}]
    set y0 [expr {int($y0 * $dbu)}]
    set x1 [expr {int($x1 * $dbu)}]
    set y1 [expr {int($y1 * $dbu)}]
    set along_x [expr {$x1 - $x0 >= $y1 - $y0}]
    set length [expr {$along_x ? $x1 - $x0 : $y1 - $y0}]
    set radius [expr {min($length / (2 * $count), 10 * $dbu)}]
    for {set k 0} {$k < $count} {incr k} {
      set offset [expr {int(($k + 0.5) * $length / $count)}]
      if {$along_x} {
        set x [expr {$x0 + $offset}]
        set y [expr {($y0 + $y1) / 2}]
      } else {
        set x [expr {($x0 + $x1) / 2}]
        set y [expr {$y0 + $offset}]
      }
      set site [nearest_free $x $y $radius $sites]
      if {$site eq "" || [lindex $site 0] < $x0 || [lindex $site 0] + $cluster_width > $x1
          || [lindex $site 1] < $y0 || [lindex $site 1] > $y1} {
        utl::error FLW 988 "No free site in $name for its cluster [expr {$k + 1}] of $count."
      }
      lappend sites $site
      puts [format "spares: extra cluster in %s at (%.2f, %.2f)" $name \
        [expr {[lindex $site 0] / double($dbu)}] [expr {[lindex $site 1] / double($dbu)}]]
    }
  }
  set ::soft_blockages_free 0
}

# ============================================================================
# Insertion
# ============================================================================
# Fill comes out and every placed cell is locked, so that only the spares
# move when they are legalised into the gaps that the fill leaves.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend locked $inst
  }
}
global_route -start_incremental

set spares {}
set cluster 0
foreach site $sites {
  lassign $site x y
  set low_net [odb::dbNet_create $block "spare_${cluster}_low"]
  set cluster_insts {}
  foreach {kind master_name count} $cluster_cells {
    for {set index 0} {$index < $count} {incr index} {
      set name "spare_${cluster}_${kind}${index}"
      set inst [odb::dbInst_create $block $masters($kind) $name]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr x [$masters($kind) getWidth]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {$kind eq "tielo" && [$mterm getName] eq "L"} {
          $iterm connect $low_net
        } elseif {[$iterm isInputSignal]} {
          $iterm connect $low_net
        }
      }
      if {$kind ne "flop"} {
        $inst setDoNotTouch 1
      }
      lappend cluster_insts $inst
      lappend spares $inst
    }
  }
  set cluster_sites($cluster) $site
  set cluster_members($cluster) $cluster_insts
  incr cluster
}
detailed_placement
global_connect

# ============================================================================
# Spare flop clocks
# ============================================================================
# Each spare flop joins the leaf clock net of the nearest functional flop,
# unless that moves the level's first or last clock arrival by more than
# SPARE_CLOCK_TOLERANCE ps, since the top's tree is balanced on them. Such a
# flop keeps its clock on the tie net and is named in the spare map.
proc clock_spread {} {
  estimate_parasitics -placement
  set spread {}
  foreach clock [all_clocks] {
    sta::redirect_string_begin
    report_clock_latency -clock [get_name $clock]
    set report [sta::redirect_string_end]
    if {[regexp {rise -> rise.*?\n\s*([0-9.]+)\s+([0-9.]+)\s+latency} $report -> minimum maximum]} {
      lappend spread [get_name $clock] $minimum $maximum
    }
  }
  return $spread
}

proc spread_moved {before after tolerance} {
  foreach {clock minimum maximum} $before {
    set index [lsearch -exact $after $clock]
    if {$index < 0} {
      return 1
    }
    if {abs([lindex $after [expr {$index + 1}]] - $minimum) > $tolerance
        || abs([lindex $after [expr {$index + 2}]] - $maximum) > $tolerance} {
      return 1
    }
  }
  return 0
}

set reference [clock_spread]
if {[llength $reference] == 0} {
  utl::error FLW 984 "No clock latency to hold the spare flops against."
}
set touched_clocks [dict create]
for {set c 0} {$c < $cluster} {incr c} {
  set flop [$block findInst "spare_${c}_flop0"]
  lassign [$flop getLocation] x y
  set nearest {}
  set nearest_distance {}
  foreach entry $flops {
    lassign $entry name fx fy net_name
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$nearest_distance eq "" || $distance < $nearest_distance} {
      set nearest $net_name
      set nearest_distance $distance
    }
  }
  set clock_iterm [$flop findITerm CLK]
  set cluster_clock($c) "tie"
  if {$nearest eq ""} {
    continue
  }
  set leaf [$block findNet $nearest]
  $clock_iterm disconnect
  $clock_iterm connect $leaf
  set after [clock_spread]
  if {[spread_moved $reference $after $::env(SPARE_CLOCK_TOLERANCE)]} {
    $clock_iterm disconnect
    $clock_iterm connect [$block findNet "spare_${c}_low"]
    set cluster_clock($c) "tie (leaf $nearest moves the first or last arrival)"
  } else {
    set cluster_clock($c) $nearest
    dict set touched_clocks $nearest $leaf
    set reference $after
  }
}

# ============================================================================
# Routing and fill
# ============================================================================
# The leaf nets that gained a sink lose their wires so that the router draws
# them again. The tie nets are new.
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
dict for {name net} $touched_clocks {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

set report $spare_dir/route_drc.rpt
set start [clock seconds]
detailed_route -output_drc $report -verbose 1
set seconds [expr {[clock seconds] - $start}]

filler_placement $::env(FILL_CELLS)
global_connect

set violations 0
if {[file exists $report]} {
  set channel [open $report]
  set violations [regexp -all -line {^violation type:} [read $channel]]
  close $channel
}
set open_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    incr open_nets
  }
}
puts "spares route: $violations violations left, $open_nets nets without wires, detailed routing took $seconds s"

# ============================================================================
# Cluster list
# ============================================================================
# One line a cluster: its number, the lower left of its cells' bounding box
# in um, the clock of its flop and its cells, read back from the database.
set channel [open $spare_dir/clusters.txt w]
puts $channel "# clusters.txt : spare clusters of [$block getName], written by insert.tcl"
puts $channel [format "level %s own_cells %d pitch_um %.0f" [$block getName] $own_cells [expr {$pitch / double($dbu)}]]
puts $channel "# cluster x_um y_um clock cells"
set added {}
for {set c 0} {$c < $cluster} {incr c} {
  set x_min {}
  set y_min {}
  set names {}
  foreach inst $cluster_members($c) {
    lassign [$inst getLocation] x y
    if {$x_min eq "" || $x < $x_min} {
      set x_min $x
    }
    if {$y_min eq "" || $y < $y_min} {
      set y_min $y
    }
    lappend names [$inst getName]=[[$inst getMaster] getName]
    lappend added [$inst getName]
  }
  puts $channel [format "cluster %d %.3f %.3f {%s} %s" $c [expr {$x_min / double($dbu)}] \
    [expr {$y_min / double($dbu)}] $cluster_clock($c) [join $names " "]]
}
close $channel

set channel [open $spare_dir/cells_added.txt w]
puts $channel "# cells_added.txt : spare cells, written by insert.tcl"
puts $channel [join $added \n]
close $channel

write_db $spare_dir/route.odb
if {$violations > 0 || $open_nets > 0} {
  utl::error FLW 985 "Spare insertion left $violations routing violations ($report) and $open_nets nets without wires."
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
