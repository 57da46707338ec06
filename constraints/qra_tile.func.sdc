# qra_tile, functional mode
# Times are in ps and loads in fF, the units of the kit's Liberty.

# Core clock
create_clock -name clk -period 937.5 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Boundary drivers and loads
# The tile's timing views are written with no driving cell, because
# write_timing_model would add its delay (about 25 ps) to every arc of the view.
if {![info exists ::env(TILE_TIMING_VIEW)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the tile's registers once the
# tree is built, and from the ideal edge before that.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Chain and row bus hops
# A hop runs from a register in one tile to a register in the next within one
# period, and 909.5 ps remain after setup uncertainty. Each tile keeps 349.5 ps and
# the channel gets 210.5 ps, enough for the east turn (about 200 um in top metal)
# and the 30 ps of skew allowed between tile clock pins. That puts 560 ps outside
# the tile at both edges. On the early side each west input must meet hold by
# itself, and each east output must hold 30 ps past the edge to cover that skew,
# since the short hops are hold-critical at FF.
set west [get_ports {row_in_data[*] chain_in_*}]
set east [get_ports {row_out_data[*] chain_out_*}]
set_input_delay {*}$outside -max 560 $west
set_input_delay {*}$outside -min 0 $west
set_output_delay {*}$outside -max 560 $east
set_output_delay {*}$outside -min -30 $east

# Bank port
# The bank has a typical view only, so its figures carry 10%: 218 ps clock to
# output becomes 240 ps (196 ps early) and 50 ps setup becomes 55 ps. We allow
# 40 ps for the wire between the bank pair and the tile's south edge, 150 ps for a
# feedthrough and 20 ps for the middle channel. A north tile reaches its bank
# through the feedthrough of the tile below, and these budgets cover that case:
#   read data  240 + 40 + 150 + 20 = 450 ps before the tile
#   outputs     20 + 150 + 40 + 55 = 265 ps after the tile
# The enables also gate the bank's clocks. Their gate sees the edge about 48 ps
# before the macro and needs about 45 ps of setup, so they need 40 ps more:
#   enables     20 + 150 + 40 + 95 = 305 ps after the tile
# The bank's own 55 ps hold is met by buffers beside the bank, outside the tile.
set_input_delay {*}$outside -max 450 [get_ports {bank_read_data[*]}]
set_input_delay {*}$outside -min 196 [get_ports {bank_read_data[*]}]
set bank_outputs [get_ports {bank_read_address[*] bank_write_address[*] bank_write_data[*] bank_write_half}]
set bank_enables [get_ports {bank_read_enable bank_write_enable}]
set_output_delay {*}$outside -max 265 $bank_outputs
set_output_delay {*}$outside -max 305 $bank_enables
set_output_delay {*}$outside -min 0 [concat $bank_outputs $bank_enables]

# Feedthrough
# Each direction leaves the feedthrough exactly its 150 ps, which pays for the
# boundary driver, two port buffers and a repeater over the tile's height. Read
# data arrives 280 ps after the edge (240 + 40) and must leave by 479.5 ps.
# Requests arrive after the north tile's 644.5 ps and the channel (664.5 ps) and
# need 95 ps (40 + 55) after the tile, and the enables 135 ps (40 + 95).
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

# Reset, scan enable and scan data
# These come from registers in the top and spread over the whole array, about
# 700 um from the west strip to the east end, so 500 ps lie outside the tile.
set control_inputs [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -max 500 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Tile index
# The top ties tile_index to a different constant in each copy, so case analysis
# cannot stand for it, and a false path would leave it unchecked. The tie cells
# sit beside the pins, so it is timed as an input that arrives 50 ps after the edge.
set_input_delay {*}$outside -max 50 [get_ports {tile_index[*]}]
set_input_delay {*}$outside -min 0 [get_ports {tile_index[*]}]
