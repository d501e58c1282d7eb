# =============================================================================
# pdn.tcl   Power grid of fme_refine, M1 to M5
# =============================================================================

set level_dir $::env(LEVEL_DIR)

read_db $level_dir/2_floorplan.odb
source flow/common/setup.tcl
source flow/common/checks.tcl
read_constraints constraints/fme_refine.func.sdc

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Standard cell grid
# -----------------------------------------------------------------------------

# Rails on M1 and M2 under every row, and M5 straps, which are the block's
# supply pins. The top drops onto them from M6 and M7, so they run over the
# macros too and reach the core's north and south edges.
define_pdn_grid -name core -voltage_domains CORE -pins M5

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.5 \
  -extend_to_core_ring

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# -----------------------------------------------------------------------------
# Macro grid
# -----------------------------------------------------------------------------

# The register files bring VDD and VSS out as M4 bars across their width. The
# core straps on M5 cross every macro and drop onto those bars.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -orient {R0 MY MX R180} -halo {2.16 2.16 2.16 2.16}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

check_supplies
check_macros

write_db $level_dir/3_pdn.odb
