# Rotation tile, hardened once and placed TILES times under qra_top.
# Port budgets of the tile are derived from the top's and kept with the tile's own configuration.
kind = "block"
kit = "asap7"

# Twice the tile's estimate of 26,000 cells.
cells = 52000

[limits]
# The 3% static drop per rail is shared out: 1.0% inside a tile, 2.0% in the top.
ir_drop_pct = 1.0

[routing]
# Tiles route on M1 to M6 and bring their supply out on M6.
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9375
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.028]

# Outline at RTL freeze: 54% utilisation on 77.88 x 97.47 um, 1.25 times taller than wide.
[[goal]]
figure = "die_area_um2"
min = 7580.0
max = 7600.0
