# Rotation tile, hardened once and placed TILES times
include = "signoff/qra_tile.limits.toml"
design = "designs/qra_tile.json"

[files]
synth = "build/qra_tile/synth.v"
odb = "build/qra_tile/final.odb"
gds = "build/qra_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/qra_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qra_tile.shift.sdc"]

# Port budgets, derived in the specification (Budgets) from the top's hop budget and the
# 30 ps tile clock skew
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["row_in_data*", "chain_in_*"]
input_ns = [0.0, 0.560]

[[timing.port]]
name = ["row_out_data*", "chain_out_*"]
output_ns = [-0.030, 0.560]

[[timing.port]]
name = ["bank_read_data*"]
input_ns = [0.196, 0.450]

[[timing.port]]
name = ["bank_read_enable", "bank_read_address*", "bank_write_*"]
output_ns = [0.0, 0.265]

[[timing.port]]
name = ["ft_s_read_data*"]
input_ns = [0.196, 0.280]

[[timing.port]]
name = ["ft_n_read_data*"]
output_ns = [0.0, 0.4795]

[[timing.port]]
name = ["ft_n_read_enable", "ft_n_read_address*", "ft_n_write_*"]
input_ns = [0.0, 0.6645]

[[timing.port]]
name = ["ft_s_read_enable", "ft_s_read_address*", "ft_s_write_*"]
output_ns = [0.0, 0.095]

[[timing.port]]
name = ["rst_n"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = ["tile_index*"]
input_ns = [0.0, 0.050]

[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 2.0]

# scan_en switches in a capture cycle: the top's 2.0 ns at its port and 0.5 ns for its tree to the tiles.
[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.0, 2.5]

# Scan flops and chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"
