# ----------------------------------------------------------------------------
# pdn_partition.tcl : partition power grid, supply pins on M6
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
define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# M5 at half the M6 pitch: the rails beside a register file's east edge,
# where its halo cuts the straps, were fed from 4.4 um away and dropped 0.96%
# of the bank's 1% (S3).
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ============================================================================
# Register files
# ============================================================================
# Their supply pins are M4 bars across the cell: M5 straps cross them and
# join the core grid on M6.
define_pdn_grid -name sram -macro -cells $::env(SRAM_MASTER) -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0}

add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0

add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
