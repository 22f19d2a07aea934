# ----------------------------------------------------------------------------
# check_util.tcl : inputs and verdicts of the layout checks
# ----------------------------------------------------------------------------

set ::check_failures 0

# A check that cannot run ends here, with exit status 2.
proc give_up {check message} {
  puts "ERROR $check: $message"
  exit 2
}

proc rule_fail {rule message} {
  puts "FAIL $rule: $message"
  incr ::check_failures
}

proc rule_pass {rule message} {
  puts "PASS $rule: $message"
}

proc finish {check} {
  if {$::check_failures > 0} {
    puts "$check: $::check_failures rules failed"
    exit 1
  }
  puts "$check: every rule passed"
  exit 0
}

proc require_env {check name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up $check "$name is not set"
  }
  return $::env($name)
}

proc require_file {check path} {
  if {![file isfile $path]} {
    give_up $check "$path does not exist"
  }
  return $path
}

# Loads DESIGN_ODB, or DESIGN_DEF with the LEF views in LEF_FILES
proc load_design {check} {
  if {[info exists ::env(DESIGN_ODB)] && $::env(DESIGN_ODB) ne ""} {
    read_db [require_file $check $::env(DESIGN_ODB)]
  } elseif {[info exists ::env(DESIGN_DEF)] && $::env(DESIGN_DEF) ne ""} {
    set lefs [require_env $check LEF_FILES]
    foreach lef $lefs {
      read_lef [require_file $check $lef]
    }
    read_def [require_file $check $::env(DESIGN_DEF)]
  } else {
    give_up $check "neither DESIGN_ODB nor DESIGN_DEF is set"
  }
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    give_up $check "the design holds no block"
  }
  return $block
}

proc microns {block dbu} {
  return [expr {double($dbu) / [$block getDbUnitsPerMicron]}]
}

# Settings as the flow prints them, one "NAME: value" a line
proc read_settings {check path} {
  set settings [dict create]
  set channel [open [require_file $check $path] r]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    if {[regexp {^\s*(#.*)?$} $line]} {
      continue
    }
    if {![regexp {^([A-Za-z_][A-Za-z0-9_]*):\s*(.*?)\s*$} $line -> name value]} {
      close $channel
      give_up $check "$path:$number is not a setting: $line"
    }
    dict set settings $name $value
  }
  close $channel
  return $settings
}

proc require_setting {check settings name} {
  if {![dict exists $settings $name] || [dict get $settings $name] eq ""} {
    give_up $check "the flow settings lack $name"
  }
  return [dict get $settings $name]
}

# Area of a block's standard cells, fill cells and macros in square database
# units, as a dict with the keys cells, fill and macros
proc cell_areas {block} {
  set areas [dict create cells 0.0 fill 0.0 macros 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
      dict set areas macros [expr {[dict get $areas macros] + $area}]
    } elseif {[$master getType] eq "CORE_SPACER"} {
      dict set areas fill [expr {[dict get $areas fill] + $area}]
    } else {
      dict set areas cells [expr {[dict get $areas cells] + $area}]
    }
  }
  return $areas
}
