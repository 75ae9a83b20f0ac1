# ============================================================================
# setup.tcl : ASAP7 views, corners and parasitics
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir      $platform_dir/lef
set lib_dir      $platform_dir/lib/NLDM
set design_name  $::env(DESIGN_NAME)
set build_dir    $::env(BUILD_DIR)
set flow_sdc     $::env(FLOW_SDC)

set_thread_count $::env(THREADS)

# The kit's STA-1212 warning is about an output timing group in a cell we
# never use.
suppress_message STA 1212

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

set tech_lef    $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs   [list $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
                      $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_names {fakeram_256x64 fakeregfile_64x64}

proc read_physical_views {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  foreach macro $::macro_names {
    read_lef $::lef_dir/$macro.lef
  }
  foreach lef $::block_lefs {
    read_lef $lef
  }
}

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# Corners are named as signoff names them. Only the typical view exists for
# the SRAMs, so it stands in at every corner and the SDC derates it.
set corners [split [string trim $::env(CORNERS)]]
define_corners {*}$corners

foreach corner $corners {
  set kit_corner [string toupper $corner]
  foreach flavour {LVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${flavour}_${kit_corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${kit_corner}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${flavour}_${kit_corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${kit_corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${flavour}_${kit_corner}_nldm_220123.lib
  }
  foreach macro $macro_names {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
  foreach {block_corner lib} $block_libs {
    if {$block_corner eq $corner} {
      read_liberty -corner $corner $lib
    }
  }
}

# Cells barred from repair
# The xp cells have poor pin access, and the scan flops, clock gates and
# DFFHQx4 are placed by the flow or the RTL only.
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx*
}

# ----------------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------------

proc set_parasitics {} {
  source $::platform_dir/setRC.tcl

  # Clock nets are estimated on M5, where the tree is routed, in place of the
  # platform's average of 51 ohm/um.
  set_wire_rc -clock -layer M5

  # The platform leaves M8 and M9 without resistance, which stops the drop
  # analysis. These are the extraction rules' values.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

proc set_routing {} {
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set_global_routing_layer_adjustment $::signal_layers $::layer_adjustment
}

proc load_stage {stage} {
  read_db $::build_dir/$stage.odb
  read_sdc $::flow_sdc
  set_parasitics
  set_routing
  set_dont_use $::dont_use_cells
}

# Instance paths of one RTL module, from the synthesis unit list, with the
# brackets of generate scopes escaped as the database names them
proc unit_paths {module} {
  set paths {}
  set file [open $::build_dir/1_synth.units]
  foreach line [split [read $file] "\n"] {
    if {[llength $line] == 2 && [lindex $line 1] eq $module} {
      lappend paths [string map {[ \\[ ] \\]} [lindex $line 0]]
    }
  }
  close $file
  return $paths
}

# Cells added by a stage join the supplies by the rules the grid stored.
proc save_stage {stage} {
  global_connect
  write_db $::build_dir/$stage.odb
}

# The scan-enable trees name each buffer after the net it drives, which a
# Verilog reader takes as one name declared twice, and which the extraction
# writes as names that the timer cannot match.
proc rename_net_named_insts {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] ne "NULL"} {
      $inst rename [$inst getName]_buffer
    }
  }
}

# A net inside the block that keeps a port's name, once the resizer has put
# repeaters between the port's buffer and its pin, is written to Verilog as
# that port, so the port gets a second driver: sign-off's structure check
# found scan_out[0] to [7] driven twice at the top (run 16). Such a net gets
# a name of its own.
proc rename_port_named_nets {} {
  set block [ord::get_db_block]
  set ports [dict create]
  foreach bterm [$block getBTerms] {
    dict set ports [$bterm getName] 1
  }
  set count 0
  foreach net [$block getNets] {
    if {[llength [$net getBTerms]] == 0 && [dict exists $ports [$net getName]]} {
      $net rename "[$net getName]_inner"
      incr count
    }
  }
  puts "Nets named after a port they do not reach: $count renamed"
}
