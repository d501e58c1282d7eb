# =============================================================================
# eco_fill.tcl   Fill and supply checks of the mended fme_top, sourced by
#                eco.tcl and eco_reroute.tcl, which end with it
# =============================================================================

filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
check_supplies

write_db $level_dir/8_eco.odb
