# ----------------------------------------------------------------------------
# pdn_top.tcl : top power grid up to M9
# ----------------------------------------------------------------------------

# ============================================================================
# Supplies
# ============================================================================
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.0   -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.0   -pitch 21.6 -offset 2.0

# Default via arrays break the deck's cut spacing above M6: V6 cuts need a
# pitch of 0.078 um and V8 cuts 0.114 um.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Partitions
# ============================================================================
# Each partition brings its supply pins on M6: M7 straps cross them and
# join the core grid on M8.
define_pdn_grid -name partitions -macro -cells {tue_bank tue_norm} -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0}

add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4  -offset 1.0

add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8}
