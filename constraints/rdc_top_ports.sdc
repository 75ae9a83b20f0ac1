# ============================================================================
# rdc_top_ports.sdc : top loads, drivers and port budgets
# ============================================================================

# The budget array comes from the mode file, in ps.

# ----------------------------------------------------------------------------
# Loads and drivers
# ----------------------------------------------------------------------------

set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set axi  [at_mean_arrival clk_axi]

# Image
set img_in  [get_ports {img_valid img_data[*]}]
set img_out [get_ports img_ready]
set_input_delay  {*}$core -max $budget(img) $img_in
set_input_delay  {*}$core -min 0            $img_in
set_output_delay {*}$core -max $budget(img) $img_out
set_output_delay {*}$core -min 0            $img_out

# Reference
set ref_in  [get_ports {ref_valid ref_data[*] ref_clear[*] ref_class[*] ref_sol ref_sos}]
set ref_out [get_ports ref_ready]
set_input_delay  {*}$core -max $budget(ref) $ref_in
set_input_delay  {*}$core -min 0            $ref_in
set_output_delay {*}$core -max $budget(ref) $ref_out
set_output_delay {*}$core -min 0            $ref_out

# Candidates
set cand_in  [get_ports cand_ready]
set cand_out [get_ports {cand_valid cand_data[*]}]
set_input_delay  {*}$core -max $budget(cand) $cand_in
set_input_delay  {*}$core -min 0             $cand_in
set_output_delay {*}$core -max $budget(cand) $cand_out
set_output_delay {*}$core -min 0             $cand_out

# AXI4-Lite
set axi_in [get_ports {
    axi_awvalid axi_awaddr[*]
    axi_wvalid  axi_wdata[*] axi_wstrb[*]
    axi_bready
    axi_arvalid axi_araddr[*]
    axi_rready
}]
set axi_out [get_ports {
    axi_awready
    axi_wready
    axi_bvalid  axi_bresp[*]
    axi_arready
    axi_rvalid  axi_rdata[*] axi_rresp[*]
}]
set_input_delay  {*}$axi -max $budget(axi) $axi_in
set_input_delay  {*}$axi -min 0            $axi_in
set_output_delay {*}$axi -max $budget(axi) $axi_out
set_output_delay {*}$axi -min 0            $axi_out

# Scan, chains 6 and 7 in clk_axi and every other chain in clk_core
set scan_core_in  [get_ports {scan_en scan_mode}]
set scan_core_out {}
for {set chain 0} {$chain < 56} {incr chain} {
    if {$chain in {6 7}} continue
    lappend scan_core_in  {*}[get_ports "scan_in\[$chain\]"]
    lappend scan_core_out {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$core -max $budget(scan_core) $scan_core_in
set_input_delay  {*}$core -min 0                  $scan_core_in
set_output_delay {*}$core -max $budget(scan_core) $scan_core_out
set_output_delay {*}$core -min 0                  $scan_core_out

set scan_axi_in  [get_ports {scan_in[6] scan_in[7]}]
set scan_axi_out [get_ports {scan_out[6] scan_out[7]}]
set_input_delay  {*}$axi -max $budget(scan_axi) $scan_axi_in
set_input_delay  {*}$axi -min 0                 $scan_axi_in
set_output_delay {*}$axi -max $budget(scan_axi) $scan_axi_out
set_output_delay {*}$axi -min 0                 $scan_axi_out

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# Each reset is asserted asynchronously and enters only its two-flop reset
# synchronizer (and the scan_mode bypass), so it gets no input delay. The
# bound keeps the route from the east pin short.
set_max_delay -ignore_clock_latency $budget(reset_core) -from [get_ports rst_core_n]
# The synchronizer resolves either edge of rst_core_n, so it has no hold check.
set_false_path -hold -from [get_ports rst_core_n]
# Bound rst_axi_n like rst_core_n, at its own clock.
set_max_delay -ignore_clock_latency $budget(reset_axi) -from [get_ports rst_axi_n]
# The synchronizer resolves either edge of rst_axi_n, so it has no hold check.
set_false_path -hold -from [get_ports rst_axi_n]
