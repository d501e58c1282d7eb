# =============================================================================
# synth.tcl   Yosys synthesis of one level to ASAP7 cells
# =============================================================================

yosys -import

set top     $::env(LEVEL)
set out     $::env(LEVEL_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib
file mkdir $out/reports

# -----------------------------------------------------------------------------
# Black boxes
# -----------------------------------------------------------------------------

# The clock gate cell and the SRAMs are kept as instances of their Liberty cells.
foreach file {merged_LVT_SS asap7sc7p5t_SEQ_LVT_SS asap7sc7p5t_SEQ_RVT_SS} {
  read_liberty -lib $lib_dir/$file.lib
}
foreach macro {fakeregfile_128x64 fakeram_256x128 fakeram_256x64} {
  read_liberty -lib $lib_dir/$macro.lib
}

# -----------------------------------------------------------------------------
# Read and elaborate
# -----------------------------------------------------------------------------

set slang_args [list -D SYNTHESIS --top $top --ignore-assertions]
foreach module [split [string trim [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}]]] {
  if {$module ne ""} { lappend slang_args --blackboxed-module $module }
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)

hierarchy -check -top $top

# -----------------------------------------------------------------------------
# Generic synthesis
# -----------------------------------------------------------------------------

# Carries use the Kogge-Stone map and no adder cells, because the kit's FAx1
# and HAxp5 chains are slow at the SS corner.
synth -top $top -flatten -noabc \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt_clean -purge

# Registers are named after the bit they hold before mapping, so that reports,
# scan chains and exceptions can use them.
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Reset synchronizer stages are listed for the scan script, which leaves them out.
tee -q -o $out/1_synth.sync.txt select -list {t:$_*DFF*} {a:src=*fme_reset_sync.sv*} %i

# -----------------------------------------------------------------------------
# Technology mapping
# -----------------------------------------------------------------------------

# DFFHQx4 has no scan twin, so every register maps to DFFHQNx1.
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS.lib \
  -dont_use DFFHQx4* -dont_use DFFHQNx2* -dont_use DFFHQNx3* \
  -dont_use SDF* -dont_use ICG* -dont_use ASYNC* -dont_use DFFASRHQN*
opt

set constraint_file $out/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle

abc -liberty $lib_dir/merged_LVT_SS.lib -constr $constraint_file -D $::env(CLOCK_PERIOD_PS) \
  -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG* \
  -dont_use DFFHQx4*
opt_clean -purge

# -----------------------------------------------------------------------------
# Netlist clean-up
# -----------------------------------------------------------------------------

hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
setundef -zero
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge
check -assert

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

tee -q -o $out/reports/synth_stat.txt stat \
  -liberty $lib_dir/merged_LVT_SS.lib \
  -liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS.lib \
  -liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS.lib \
  -liberty $lib_dir/fakeregfile_128x64.lib

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v

# Count and area by kind
set kinds {flop {^(DFF|SDF)} clock_gate {^ICG} macro {^fake} buffer {^(BUF|INV|HB)} tie {^TIE} logic {.}}
foreach {kind pattern} $kinds { set count($kind) 0; set area($kind) 0.0 }
set handle [open $out/reports/synth_stat.txt r]
foreach line [split [read $handle] "\n"] {
  if {![regexp {^\s+(\d+)\s+([0-9.Ee+-]+)\s+(\S+_ASAP7_75t_\S+|fake\S+)\s*$} $line -> number cell_area cell]} continue
  foreach {kind pattern} $kinds {
    if {[regexp $pattern $cell]} {
      incr count($kind) $number
      set area($kind) [expr {$area($kind) + $cell_area}]
      break
    }
  }
}
close $handle

set handle [open $out/reports/synth_stat.txt a]
puts $handle "\nBy kind:"
puts $handle [format "  %-12s %8s %12s" kind cells area_um2]
set total_count 0
set total_area 0.0
foreach {kind pattern} $kinds {
  puts $handle [format "  %-12s %8d %12.1f" $kind $count($kind) $area($kind)]
  incr total_count $count($kind)
  set total_area [expr {$total_area + $area($kind)}]
}
puts $handle [format "  %-12s %8d %12.1f" total $total_count $total_area]
close $handle
