# ============================================================================
# synth.tcl : Yosys synthesis to ASAP7 standard cells
# ============================================================================

yosys -import

set top       $::env(DESIGN_NAME)
set build_dir $::env(BUILD_DIR)
set lib_dir   $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set period_ps $::env(CLOCK_PERIOD_PS)

# ----------------------------------------------------------------------------
# Libraries at the slow corner
# ----------------------------------------------------------------------------

# LVT is named first, so it gives the flops, ties and buffers. SLVT joins
# only where SYNTH_VT lists it.
set vt_names {L LVT SL SLVT}
set cell_libs {}
foreach vt $::env(SYNTH_VT) {
  set flavour [dict get $vt_names $vt]
  lappend cell_libs \
    $lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
set flop_lib   $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set macro_libs [list $lib_dir/fakeram_256x64.lib $lib_dir/fakeregfile_64x64.lib]

foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -overwrite -lib $lib
}

# DFFHQx4 has no scan twin, so it is barred and every flop maps to DFFHQNx1,
# which the floorplan swaps for SDFHx1.
set dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx*
}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}

# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------

set blackbox_args {}
foreach module [split [string trim $::env(SYNTH_BLACKBOXES)]] {
  lappend blackbox_args --blackboxed-module $module
}

read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $top \
  {*}$blackbox_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# Instance paths by module
# The frontend names each module instance TYPE$PATH, where PATH is the
# SystemVerilog scope with generate blocks in it. A path is cut into the
# netlist's levels at the scopes that are module instances themselves.
set scopes {}
foreach module [split [string trim [tee -q -s result.string select -list-mod *]] "\n"] {
  set module [string trim $module]
  if {[regexp {^([^$]+)\$(.+)$} $module -> type scope]} {
    dict set scopes $scope $type
  }
}
set unit_file [open $build_dir/1_synth.units w]
foreach scope [lsort [dict keys $scopes]] {
  set parent $top
  foreach other [dict keys $scopes] {
    if {[string first "$other." $scope] == 0 && [string length $other] > [string length $parent]} {
      set parent $other
    }
  }
  set path [string range $scope [expr {[string length $parent] + 1}] end]
  while {$parent ne $top} {
    set grand $top
    foreach other [dict keys $scopes] {
      if {[string first "$other." $parent] == 0 && [string length $other] > [string length $grand]} {
        set grand $other
      }
    }
    set path "[string range $parent [expr {[string length $grand] + 1}] end]/$path"
    set parent $grand
  }
  puts $unit_file "$path [dict get $scopes $scope]"
}
close $unit_file

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

# Hierarchy is kept, so every unit keeps its instance names in the netlist.
# Adders become Kogge-Stone prefix trees and multipliers Booth arrays. The
# stock full-adder cell map is left out, because its FAx1 and HAxp5 cells were
# slower than mapped gates at this clock.
synth -top $top -noabc -booth -extra-map +/choices/kogge-stone.v
opt -purge

# ----------------------------------------------------------------------------
# Technology mapping
# ----------------------------------------------------------------------------

dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

abc -D $period_ps {*}$liberty_args {*}$dont_use_args
opt_clean -purge

hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
splitnets
opt_clean -purge

# ----------------------------------------------------------------------------
# Checks and netlist
# ----------------------------------------------------------------------------

tee -o $build_dir/1_synth.check check -assert -mapped
set stat_args {}
foreach lib [concat $cell_libs $macro_libs] {
  lappend stat_args -liberty $lib
}
tee -o $build_dir/1_synth.stat stat -top $top {*}$stat_args

write_verilog -noexpr -noattr -nohex -nodec $build_dir/1_synth.v
