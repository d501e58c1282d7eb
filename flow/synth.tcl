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

set blackboxes [split [string trim [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}]]]
set kept_modules [split [string trim [expr {[info exists ::env(SYNTH_KEEP_MODULES)] ? $::env(SYNTH_KEEP_MODULES) : ""}]]]

set slang_args [list -D SYNTHESIS --top $top --ignore-assertions]
foreach module $blackboxes {
  lappend slang_args --blackboxed-module $module
}

# read_slang flattens while it reads, and then the stations of paired
# instance buses, which carry the same data, merge into one flop. Modules
# that must stay one per instance are read with the hierarchy.
if {[llength $kept_modules]} {
  lappend slang_args --keep-hierarchy
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)

hierarchy -check -top $top

# The frontend leaves a parameter of the black box's own body (a genvar) on
# its instances, which OpenROAD cannot link, so every parameter goes.
proc instance_parameters {module file} {
  tee -q -o $file dump t:$module
  set handle [open $file r]
  set names {}
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} [read $handle]] {
    lappend names $name
  }
  close $handle
  file delete $file
  return [lsort -unique $names]
}

foreach module $blackboxes {
  foreach name [instance_parameters $module $out/blackbox.il] {
    setparam -unset $name t:$module
  }
  if {[llength [instance_parameters $module $out/blackbox.il]]} {
    error "instances of black box $module keep parameters"
  }
}

# -----------------------------------------------------------------------------
# Generic synthesis
# -----------------------------------------------------------------------------

# Kept modules stay apart until mapping is done. The registers that feed
# them are split into bits and kept as well, because opt_merge would
# otherwise give paired instance buses one flop between them.
if {[llength $kept_modules]} {
  foreach module $kept_modules {
    setattr -mod -set keep_hierarchy 1 $module*
  }
  yosys proc
  flatten
  foreach module $kept_modules {
    simplemap t:$module* {%ci1:+[control_in,data_in]} {%ci1:+[Q]} {t:$*dff*} %i
    setattr -set keep 1 t:$module* {%ci1:+[control_in,data_in]} {%ci1:+[Q]} {t:$_*DFF*} %i
  }
}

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

# Once every flop is a library cell, opt_merge leaves it alone, so the kept
# modules are flattened here and ABC sees across their edges.
if {[llength $kept_modules]} {
  file delete $out/kept.txt
  foreach module $kept_modules {
    tee -q -a $out/kept.txt select -list t:$module*
  }
  setattr -mod -unset keep_hierarchy
  flatten
  hierarchy -top $top
  opt_clean -purge
}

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
  -liberty $lib_dir/fakeregfile_128x64.lib \
  -liberty $lib_dir/fakeram_256x128.lib \
  -liberty $lib_dir/fakeram_256x64.lib

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v

# Flops of every kept instance, which must be one set per instance bus
if {[llength $kept_modules]} {
  tee -q -o $out/flops.txt select -list t:DFF*
  set handle [open $out/flops.txt r]
  set flops [lmap line [split [read $handle] "\n"] {regsub {^[^/]+/} $line {}}]
  close $handle
  set handle [open $out/kept.txt r]
  set instances [lsort -dictionary [lmap line [split [string trim [read $handle]] "\n"] {regsub {^[^/]+/} $line {}}]]
  close $handle
  file delete $out/flops.txt $out/kept.txt

  if {![llength $instances]} {
    error "no instance of $kept_modules left to keep"
  }

  set report [open $out/reports/synth_kept.txt w]
  puts $report [format "%-40s %6s" instance flops]
  foreach instance $instances {
    set kept_count 0
    foreach flop $flops {
      if {[string first "$instance." $flop] == 0} { incr kept_count }
    }
    puts $report [format "%-40s %6d" $instance $kept_count]
  }
  close $report
}

# Count and area by kind. Black boxes have no area at this level.
set kinds {flop {^(DFF|SDF)} clock_gate {^ICG} macro {^fake} buffer {^(BUF|INV|HB)} tie {^TIE} logic {_ASAP7_}}
if {[llength $blackboxes]} {
  set kinds [linsert $kinds 6 black_box "^([join $blackboxes |])\$"]
}
foreach {kind pattern} $kinds { set count($kind) 0; set area($kind) 0.0 }
set handle [open $out/reports/synth_stat.txt r]
foreach line [split [read $handle] "\n"] {
  if {![regexp {^\s+(\d+)\s+(-|[0-9.]+(?:[Ee][+-]?\d+)?)\s+(\S+)\s*$} $line -> number cell_area cell]} continue
  foreach {kind pattern} $kinds {
    if {[regexp $pattern $cell]} {
      incr count($kind) $number
      if {$cell_area ne "-"} {
        set area($kind) [expr {$area($kind) + $cell_area}]
      }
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
