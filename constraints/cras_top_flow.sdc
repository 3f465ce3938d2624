set_units -time ps -capacitance fF

# CLOCKS
# axi_clk is clk divided by two outside the block and rises with it, so both are
# created at time zero and timed together as one domain.
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name axi_clk -period 2000 [get_ports axi_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
# Between the two clocks the flow's estimates before routing read hold about
# 20 ps better than extraction: in clean run 2 the paths from u_counters to
# u_regs.s_axi_rdata read +20.0 ps at fast after global route and 0.0 ps after
# routing, and sign-off read -2.7 ps at typical, where the flow does not
# repair. The two clocks' trees share no cell and are estimated apart.
# The flow therefore repairs these paths with 25 ps more hold
# uncertainty; the sign-off constraints keep 8 ps.
set_clock_uncertainty -hold 33 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 33 -from [get_clocks axi_clk] -to [get_clocks clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM macros have a typical view only, so their delays carry 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# MODE
# test_mode only forces the handshake outputs low, and changes only between
# shift and functional use, with both resets applied after it. The flow leaves
# it free, so that repair buffers its net to every output gate, and does not
# time its paths, as the sign-off modes hold it constant.
set_false_path -from [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]

# SEGMENT INPUT
set_input_delay {*}$core_outside -max 450 [get_ports {seg_valid seg_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {seg_valid seg_data[*]}]
set_output_delay {*}$core_outside -max 450 [get_ports seg_ready]
set_output_delay {*}$core_outside -min 0 [get_ports seg_ready]

# PIXEL OUTPUT
set_input_delay {*}$core_outside -max 650 [get_ports pix_ready]
set_input_delay {*}$core_outside -min 0 [get_ports pix_ready]
set_output_delay {*}$core_outside -max 650 [get_ports {pix_valid pix_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {pix_valid pix_data[*]}]

# AXI4-LITE
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
  s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
  s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$axi_outside -max 1000 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 1000 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# SCAN
# scan_en is left free, so that shift paths are timed and repaired at the
# functional period, which covers the shift mode. The core chains' ports take
# 200 ps, since a chain's first and last links can lie in a tile across the
# die, whose own scan ports take 500 ps. Chain 16 is the axi_clk domain's own
# and takes half its period.
set_input_delay {*}$core_outside -max 500 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en test_mode}]
# scan_en itself changes only between shift and capture, as in the sign-off
# modes, which hold it constant. Its paths are not timed; those it selects are.
set_false_path -from [get_ports scan_en]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max 200 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 200 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$axi_outside -max 1000 [get_ports {scan_in[16]}]
set_input_delay {*}$axi_outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$axi_outside -max 1000 [get_ports {scan_out[16]}]
set_output_delay {*}$axi_outside -min 0 [get_ports {scan_out[16]}]
# A lockup latch passes scan data while its clock is low, so at the functional
# period its path to the next scan input has half a cycle, and clean run 6's
# tree stage read -179.9 ps there on a 500 um link. Only shift mode uses that
# path, at 10 ns, where the sign-off shift constraints time its setup and the
# scan shift simulation passes through every latch. Its setup is not timed
# here; its hold is. The latches exist from the scan stitching on.
set lockup_latches [get_cells -quiet scan_lockup*]
if {[llength $lockup_latches] > 0} {
  set_false_path -setup -from $lockup_latches
}

# RESETS
# rst_n and axi_rst_n are asynchronous and reach only their two-flop synchronizers.
# The bound keeps the pin-to-synchronizer wire short; hold has no meaning there.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
# Asynchronous reset pins have no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
