# qra_top, scan shift at 100 MHz (ps, fF)

# Clocks
# Both clocks come from the tester in this mode and are timed together, because one top chain runs from hclk
# registers into clk registers behind a lockup latch.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The bank macro has a typical view only, so it carries twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set fabric_clock [at_mean_arrival hclk]

# Core-side ports
set core_inputs [get_ports {s_axis_row_tdata[*] s_axis_row_tvalid s_axis_row_tlast s_axis_row_tuser[*] m_axis_r_tready
  scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_tile_in[*]}]
set core_outputs [get_ports {s_axis_row_tready m_axis_r_tdata[*] m_axis_r_tvalid m_axis_r_tlast m_axis_r_tuser[*]
  scan_out[*] scan_tile_out[*]}]
set_input_delay {*}$core_clock -max 2000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 2000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# Scan enable
# scan_en is left free in this mode so that its tree is timed and its slew judged in both levels. The tester drops
# it after the last shift edge and raises it again after the capture edge, and it must settle at every SE pin and
# clock-gate test pin within one shift period. It gets the same fifth of the period as the other ports.
set_input_delay {*}$core_clock -max 2000 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]

# AHB-Lite slave, with hresetn released on hclk
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*]
  ahb_hmastlock ahb_hready ahb_hwdata[*] hresetn}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric_clock -max 2000 $ahb_inputs
set_input_delay {*}$fabric_clock -min 0 $ahb_inputs
set_output_delay {*}$fabric_clock -max 2000 $ahb_outputs
set_output_delay {*}$fabric_clock -min 0 $ahb_outputs

# Chain 0 starts with the fabric registers, so scan_in[0] is timed on hclk.
set_input_delay {*}$fabric_clock -max 2000 [get_ports {scan_in[0]}]
set_input_delay {*}$fabric_clock -min 0 [get_ports {scan_in[0]}]

# Asynchronous core reset
# rst_n starts at clk with no delay only so that the timer counts its bound as a constraint.
set_input_delay {*}$core_clock 0 [get_ports rst_n]
# rst_n reaches only its two-flop synchroniser, so its 2.0 ns budget is a bound with no hold check.
set_max_delay 2000 -ignore_clock_latency -from [get_ports rst_n]
# rst_n is asynchronous to clk, so a hold check on it means nothing.
set_false_path -hold -from [get_ports rst_n]

# Clock-domain crossings while shifting
# No exception: scan_en is low for the capture cycle, and the functional crossings between clk and hclk then
# capture on one tester edge, so their hold is checked like any path within one clock.
