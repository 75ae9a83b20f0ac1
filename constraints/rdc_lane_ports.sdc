# ============================================================================
# rdc_lane_ports.sdc : lane loads, drivers and port budgets
# ============================================================================

# lane_budget and scan_budget come from the mode file, in ps.

# ----------------------------------------------------------------------------
# Loads and drivers
# ----------------------------------------------------------------------------

# The longest output net in the top carries 17.7 fF of wire at SS (run 22)
set_load 20 [all_outputs]

# Timing views are written with rdc_views set, and without drivers, because
# write_timing_model folds a driver's delay into every arc of the view.
if {![info exists ::rdc_views] || !$::rdc_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# Reset and beat
set beat_in [get_ports {rst_core_n advance beat_*}]
set_input_delay {*}$core -max $lane_budget $beat_in
set_input_delay {*}$core -min 0            $beat_in

# Configuration
set config_in [get_ports {lane_index[*] cfg_*}]
set_input_delay {*}$core -max $lane_budget $config_in
set_input_delay {*}$core -min 0            $config_in

# Flow control
set flow_out [get_ports {hold busy}]
set_output_delay {*}$core -max $lane_budget $flow_out
set_output_delay {*}$core -min 0            $flow_out

# Candidates
set cand_in  [get_ports cand_ready]
set cand_out [get_ports {cand_valid cand_data[*]}]
set_input_delay  {*}$core -max $lane_budget $cand_in
set_input_delay  {*}$core -min 0            $cand_in
set_output_delay {*}$core -max $lane_budget $cand_out
set_output_delay {*}$core -min 0            $cand_out

# Halo
set halo_in  [get_ports {halo_*_in[*]}]
set halo_out [get_ports {halo_*_out[*]}]
set_input_delay  {*}$core -max $lane_budget $halo_in
set_input_delay  {*}$core -min 0            $halo_in
set_output_delay {*}$core -max $lane_budget $halo_out
set_output_delay {*}$core -min 0            $halo_out

# Scan
set scan_in  [get_ports {scan_en scan_in[*]}]
set scan_out [get_ports {scan_out[*]}]
set_input_delay  {*}$core -max $scan_budget $scan_in
set_input_delay  {*}$core -min 0            $scan_in
set_output_delay {*}$core -max $scan_budget $scan_out
set_output_delay {*}$core -min 0            $scan_out
