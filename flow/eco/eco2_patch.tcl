# ----------------------------------------------------------------------------
# eco2_patch.tcl : ECO 2 joined to spare cells by metal only
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl

foreach name {ECO_DIR ECO_BASE_RESULTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 970 "$name is not set."
  }
}
set eco_dir $::env(ECO_DIR)

set results $::env(RESULTS_DIR)
set ::env(RESULTS_DIR) $eco_dir
file delete -force $eco_dir/base.odb
file link -symbolic $eco_dir/base.odb $::env(ECO_BASE_RESULTS)/6_final.odb
load_design base.odb base.sdc
set ::env(RESULTS_DIR) $results

set block [ord::get_db_block]
set used {}
set touched [dict create]

source $::env(PROJECT_ROOT)/flow/eco/spare_query.tcl

proc new_net {name} {
  return [odb::dbNet_create $::block $name]
}

# ============================================================================
# Nets and gates of the base
# ============================================================================
# Found by simulating the base's cones of the response register against
# those of ECO 2's synthesis. Each change goes in where the late input of
# the read path passes one spare gate at most, because the path has 40 to
# 75 ps of slack; the equivalence stage proves the patched netlist.
#   _08071_  low when a register read of STATUS is answered
#   _08087_  low when a register read of ID is answered
set status_read_n [find_net _08071_]
set id_read_n     [find_net _08087_]

# The count flops have QN only, so QN is the inverse of the count bit.
proc count_n {bit} {
  return [pin_net [find_inst "u_capture.update_q\\\[$bit\\\]\$_DFFE_PP_"] QN]
}

# Checks that a pin of the base is still on the net that the change assumes
proc expect_net {inst pin name} {
  if {[[pin_net $inst $pin] getName] ne $name} {
    utl::error FLW 978 "[$inst getName]/$pin is not on $name."
  }
}

# ============================================================================
# STATUS UPDATE[6:4] into read data [10:8]
# ============================================================================
# Bits 9 and 10: the inverter ahead of the last gate becomes an OAI22,
#   B' = ~x | (status read & count bit) = OAI22(~status read, ~count bit, x, 0).
foreach {bit inverter_name last_name x_name} {9 _11790_ _11791_ _08093_ 10 _11799_ _11800_ _08102_} {
  set inverter [find_inst $inverter_name]
  set last     [find_inst $last_name]
  expect_net $inverter A $x_name
  expect_net $last     B [[pin_net $inverter Y] getName]
  set flop     [find_inst "u_regs.response_rdata_q\\\[$bit\\\]\$_DFFE_PP_"]
  set gate     [nearest_spare oai $flop]
  set value    [new_net eco2_rdata_${bit}]
  join_net $gate A1 $status_read_n
  join_net $gate A2 [count_n [expr {$bit - 4}]]
  join_net $gate B1 [pin_net $inverter A]
  join_net $gate Y  $value
  join_net $last B  $value
}

# Bit 8: the read term enters gate _11784_ (OA331) on C1 through the ID read
# term, so C1 also falls on a STATUS read with count bit 4 set,
#   C1' = ~id read & ~(status read & count bit) = INV(OAI22(~status read, ~count bit, ~id read, 0)).
set flop     [find_inst "u_regs.response_rdata_q\\\[8\\\]\$_DFFE_PP_"]
set term     [find_inst _11784_]
expect_net $term C1 _08087_
set gate     [nearest_spare oai $flop]
set inverter [nearest_spare inv $flop]
set term_n   [new_net eco2_rdata_8_n]
set term_8   [new_net eco2_rdata_8]
join_net $gate     A1 $status_read_n
join_net $gate     A2 [count_n 4]
join_net $gate     B1 $id_read_n
join_net $gate     Y  $term_n
join_net $inverter A  $term_n
join_net $inverter Y  $term_8
join_net $term     C1 $term_8

# ============================================================================
# ID 0x5455_4501 to 0x5455_4502
# ============================================================================
# Bit 1 rises on an ID read. Its last gate _11755_ (OAI21) gives
# ~((A1 | A2) & B), so B takes the ID read term as one more factor,
#   B' = B & ~id read = INV(NAND2(B, ~id read)).
set flop_1   [find_inst "u_regs.response_rdata_q\\\[1\\\]\$_DFFE_PP_"]
set last     [find_inst _11755_]
expect_net $last B _08058_
set gate     [nearest_spare nand $flop_1]
set inverter [nearest_spare inv $flop_1]
set term_n   [new_net eco2_rdata_1_n]
set term_1   [new_net eco2_rdata_1]
join_net $gate     A [pin_net $last B]
join_net $gate     B $id_read_n
join_net $gate     Y $term_n
join_net $inverter A $term_n
join_net $inverter Y $term_1
join_net $last     B $term_1

# Bit 0 falls on an ID read. Gate _11738_ (AO331) takes the ID read term on
# A1 and B1 and feeds bit 0 alone, so both pins are held high by a spare
# inverter whose input stays on its cluster's tie low. The cluster's TIEHI
# is not used: with no pin connected in the base, sign-off counts it as an
# added cell once it drives a net.
set flop_0   [find_inst "u_regs.response_rdata_q\\\[0\\\]\$_DFFE_PP_"]
set term     [find_inst _11738_]
expect_net $term A1 _08034_
expect_net $term B1 _08034_
set inverter [nearest_spare inv $flop_0]
set high     [new_net eco2_rdata_0_high]
join_net $inverter Y  $high
join_net $term     A1 $high
join_net $term     B1 $high

# ============================================================================
# Results
# ============================================================================
proc write_names {path title names} {
  set channel [open $path w]
  puts $channel "# [file tail $path] : $title, written by eco2_patch.tcl"
  foreach name $names {
    puts $channel $name
  }
  close $channel
}

write_names $eco_dir/spares_used.txt "spare cells that ECO 2 uses" $used
write_names $eco_dir/ends.txt "registers whose next state ECO 2 changes" \
  [lmap bit {0 1 8 9 10} {string cat "u_regs.response_rdata_q\\\[$bit\\\]\$_DFFE_PP_"}]
write_names $eco_dir/nets_touched.txt "nets whose pins changed" [lsort [dict keys $touched]]
puts "eco2 patch: [llength $used] spare cells used, [dict size $touched] nets changed"

write_db $eco_dir/1_patch.odb
