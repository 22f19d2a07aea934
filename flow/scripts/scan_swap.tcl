# ----------------------------------------------------------------------------
# scan_swap.tcl : plain flops to mux-D scan flops
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

# ============================================================================
# Scan enable
# ============================================================================
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  utl::error FLW 950 "[$block getName] has no scan_en port."
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# ============================================================================
# Reset synchronizers
# ============================================================================
# A flop with an asynchronous set or reset exists only inside a reset
# synchronizer. Its whole instance stays out of scan, the plain stages after
# the asynchronous ones included, so that no chain begins or ends on one.
set synchronizers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SETN] eq "NULL" && [$master findMTerm RESETN] eq "NULL"} {
    continue
  }
  if {![regexp {^(.+)[./][^./]+$} [$inst getName] -> prefix]} {
    utl::error FLW 951 "Asynchronous flop [$inst getName] lies outside any synchronizer instance."
  }
  if {$prefix ni $synchronizers} {
    lappend synchronizers $prefix
  }
}

proc in_synchronizer {name prefixes} {
  foreach prefix $prefixes {
    if {[string first "$prefix." $name] == 0 || [string first "$prefix/" $name] == 0} {
      return 1
    }
  }
  return 0
}

# ============================================================================
# Flop swap
# ============================================================================
# The scan twin of DFFHQNxN is SDFHxN in the same Vt. It is wider, which is
# harmless here because nothing is placed yet. The instance keeps its name,
# so that the constraints and the equivalence reference still find it.
set swapped   0
set held      0
set untouched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]

  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
      lappend untouched $master_name
    }
    continue
  }
  if {[in_synchronizer $name $synchronizers]} {
    incr held
    continue
  }

  set scan_name SDFHx${drive}_ASAP7_75t_$vt
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    utl::error FLW 952 "Scan flop $scan_name is not loaded."
  }

  set nets {}
  foreach pin {D CLK QN} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 953 "$master_name has no pin $pin."
    }
    dict set nets $pin [$iterm getNet]
  }

  set twin [odb::dbInst_create $block $scan_master "${name}__scan"]
  if {[$inst isPlaced]} {
    $twin setOrient [$inst getOrient]
    $twin setLocation {*}[$inst getLocation]
    $twin setPlacementStatus [$inst getPlacementStatus]
  }
  odb::dbInst_destroy $inst
  $twin rename $name

  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $enable_net
  incr swapped
}

# ============================================================================
# Clock gates
# ============================================================================
# The gates' test enable must follow scan_en, or a shift would lose the
# registers behind a closed gate.
set gates    0
set rewired  0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  set test_enable [$inst findITerm SE]
  if {[$test_enable getNet] ne $enable_net} {
    $test_enable disconnect
    $test_enable connect $enable_net
    incr rewired
  }
}

# ============================================================================
# Summary
# ============================================================================
puts "scan swap: $swapped flops to scan, $held held in [llength $synchronizers] synchronizers"
foreach master [lsort -unique $untouched] {
  puts [format "scan swap: %5d %s left as they are" \
    [llength [lsearch -all -exact $untouched $master]] $master]
}
puts "scan swap: $gates clock gates, $rewired test enables moved to scan_en"
