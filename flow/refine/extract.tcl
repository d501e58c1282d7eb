# =============================================================================
# extract.tcl   Extraction of the routed fme_refine
# =============================================================================

# The timer sees extracted parasitics only once they are read back. The first
# pass extracted without reading them and timed its routed partition without
# wire loads, 22 ps worse in hold and 32 ps better in setup than sign-off.
proc extract_routed {spef_file} {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $spef_file
  read_spef $spef_file
}
