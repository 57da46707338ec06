# Top level of the array: AHB-Lite slave, row ingress, sequencer, R egress, R banks and TILES rotation tiles.
kind = "block"
kit = "asap7"

# Twice the top's own estimate of 18,000 cells; the tiles are hardened blocks.
cells = 36000

[limits]
# The 3% static drop per rail is shared out: 1.0% inside a tile, 2.0% in the top.
ir_drop_pct = 2.0

[routing]
# The top routes signals on M1 to M7; M8 and M9 carry power.
top_layer = "M7"

[power]
# Each R bank is taken at 3 mW.
macro_mw = { fakeregfile_128x64 = 3.0 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9375
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.060]

# Row ingress: 420 ps on the data side and on TREADY.
[[timing.port]]
name = ["s_axis_row_tready"]
modes = ["func"]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["s_axis_row_*"]
modes = ["func"]
input_ns = [0.0, 0.420]

# R egress: 375 ps on the data side and on TREADY.
[[timing.port]]
name = ["m_axis_r_tready"]
modes = ["func"]
input_ns = [0.0, 0.375]

[[timing.port]]
name = ["m_axis_r_*"]
modes = ["func"]
output_ns = [0.0, 0.375]

# AHB-Lite slave on the fabric clock.
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Scan shift at 100 MHz: every port gets a fifth of the shift period.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput on the bench workload: 12 cycles per row at 16 tiles, 9 at 12 tiles.
[[goal]]
figure = "row_cycles_per_tile"
value = "bench_row_cycles / bench_tiles"
max = 0.75

# Outline at RTL freeze: two rows of eight tiles with 10 um channels, the west and east strips and the bank
# strip along the south, 750.16 x 277.29 um (2.71:1).
[[goal]]
figure = "die_area_um2"
min = 207800.0
max = 208200.0
