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
