# ----------------------------------------------------------------------------
# case_util.tcl : database edits for the chain tracer's cases
# ----------------------------------------------------------------------------

read_db $::env(DESIGN_ODB)
set block [ord::get_db_block]

# Scan flops in order of name, so that a case edits the same flop each time
proc scan_flops {block} {
  set named {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend named [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -index 0 $named] {lindex $entry 1}]
}

# Scan flop whose SI net is driven straight from another scan flop's QN,
# returned with that flop
proc linked_flop {block {skip 0}} {
  foreach flop [scan_flops $block] {
    set net [[$flop findITerm SI] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "QN" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        if {$skip == 0} {
          return [list $flop [$iterm getInst]]
        }
        incr skip -1
      }
    }
  }
  error "no scan flop is fed straight from another"
}

proc save_case {} {
  write_db $::env(CASE_ODB)
}

# Spare cluster placed beside a flop. The spare flop is clocked from the
# neighbour's leaf clock net, every other input is on the cluster's TIELO
# net, and every output but the TIELO cell's is left open.
proc add_spare_cluster {block cluster neighbour} {
  set db [ord::get_db]
  lassign [$neighbour getLocation] x y
  set cells {
    inv0 INVx1 inv1 INVx1 buf0 BUFx2 nand0 NAND2x1 nand1 NAND2x1
    nor0 NOR2x1 nor1 NOR2x1 aoi0 AOI22x1 oai0 OAI22x1 flop0 SDFHx1
    tielo0 TIELOx1 tiehi0 TIEHIx1
  }
  foreach {kind cell} $cells {
    set inst [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_R] spare_${cluster}_$kind]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }

  set tie [odb::dbNet_create $block spare_${cluster}_tielo]
  [[$block findInst spare_${cluster}_tielo0] findITerm L] connect $tie
  foreach {kind cell} $cells {
    foreach iterm [[$block findInst spare_${cluster}_$kind] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
        $iterm connect $tie
      }
    }
  }
  set flop [$block findInst spare_${cluster}_flop0]
  [$flop findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
  return $flop
}
