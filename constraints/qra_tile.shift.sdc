# qra_tile, scan shift mode
# Times are in ps and loads in fF, the units of the kit's Liberty.

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Boundary drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan data
set_input_delay {*}$outside -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Scan enable
# scan_en switches between the last shift edge and the capture edge, so it is
# timed here as in the functional mode. The top gives it 2.0 ns at its port and
# 500 ps for its tree to the tiles.
set_input_delay {*}$outside -max 2500 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# Functional ports
# They keep the functional budgets. A 10 ns period meets the late side easily,
# and the early side, which does not scale with the period, stays the same.
set west [get_ports {row_in_data[*] chain_in_*}]
set east [get_ports {row_out_data[*] chain_out_*}]
set_input_delay {*}$outside -max 560 $west
set_input_delay {*}$outside -min 0 $west
set_output_delay {*}$outside -max 560 $east
set_output_delay {*}$outside -min -30 $east

set_input_delay {*}$outside -max 450 [get_ports {bank_read_data[*]}]
set_input_delay {*}$outside -min 196 [get_ports {bank_read_data[*]}]
set bank_outputs [get_ports {bank_read_address[*] bank_write_address[*] bank_write_data[*] bank_write_half}]
set bank_enables [get_ports {bank_read_enable bank_write_enable}]
set_output_delay {*}$outside -max 265 $bank_outputs
set_output_delay {*}$outside -max 305 $bank_enables
set_output_delay {*}$outside -min 0 [concat $bank_outputs $bank_enables]

set_input_delay {*}$outside -max 280 [get_ports {ft_s_read_data[*]}]
set_input_delay {*}$outside -min 196 [get_ports {ft_s_read_data[*]}]
set_output_delay {*}$outside -max 479.5 [get_ports {ft_n_read_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {ft_n_read_data[*]}]
set north_requests [get_ports {ft_n_read_enable ft_n_read_address[*] ft_n_write_*}]
set south_requests [get_ports {ft_s_read_address[*] ft_s_write_address[*] ft_s_write_data[*] ft_s_write_half}]
set south_enables [get_ports {ft_s_read_enable ft_s_write_enable}]
set_input_delay {*}$outside -max 664.5 $north_requests
set_input_delay {*}$outside -min 0 $north_requests
set_output_delay {*}$outside -max 95 $south_requests
set_output_delay {*}$outside -max 135 $south_enables
set_output_delay {*}$outside -min 0 [concat $south_requests $south_enables]

set_input_delay {*}$outside -max 500 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Tile index
# The top ties tile_index to a different constant in each copy, so case analysis
# cannot stand for it, and a false path would leave it unchecked. The tie cells
# sit beside the pins, so it is timed as an input that arrives 50 ps after the edge.
set_input_delay {*}$outside -max 50 [get_ports {tile_index[*]}]
set_input_delay {*}$outside -min 0 [get_ports {tile_index[*]}]
