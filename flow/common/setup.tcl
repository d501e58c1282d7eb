# =============================================================================
# setup.tcl   Kit views, corners and wire models for OpenROAD
# =============================================================================

set kit_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $::env(PLATFORM_DIR)/lib

set_thread_count $::env(THREADS)
source $kit_dir/liberty_suppressions.tcl

# -----------------------------------------------------------------------------
# Physical views
# -----------------------------------------------------------------------------

# Only a stage that starts from the netlist reads them, later ones have them
# in their database.
if {[[ord::get_db] getTech] eq "NULL"} {
  read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeregfile_128x64 fakeram_256x128 fakeram_256x64} {
    read_lef $kit_dir/lef/$macro.lef
  }
}

# -----------------------------------------------------------------------------
# Liberty by corner
# -----------------------------------------------------------------------------

# The kit's RVT FF view lacks a few arcs of the SS view (STA-1111) on cells
# that synthesis does not use.
suppress_message STA 1111

# SS is the setup corner and FF the hold corner. The SRAM views are typical
# only and serve every corner with the derate that the SDC puts on them.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "SS FF"}]
define_corners {*}$corners

foreach corner $corners {
  foreach vt {LVT RVT} {
    foreach group {INVBUF AO OA SIMPLE SEQ} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}.lib
    }
  }
  foreach macro {fakeregfile_128x64 fakeram_256x128 fakeram_256x64} {
    read_liberty -corner $corner $lib_dir/${macro}_$corner.lib
  }
}

# -----------------------------------------------------------------------------
# Cell choice and wires
# -----------------------------------------------------------------------------

# Both need a linked design, which a stage that starts from the netlist has
# only after this file. Its floorplan needs neither.
if {[ord::get_db_block] ne "NULL"} {
  # The kit bars its smallest cells for congestion. Scan flops come only from
  # the scan script, and SLVT stays out until a repair needs it.
  set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG* */DFFHQx4*}]
  set_dont_use [get_lib_cells {*/DFFL* */DLL* */DHL* */DFFASRHQN*}]

  source $kit_dir/setRC.tcl

  # The kit's 51 ohm/um clock wire overstates a tree routed on M4 and M5.
  set_wire_rc -clock -layer M5
}
