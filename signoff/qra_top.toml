# Top level with TILES hardened tiles and TILES R banks
include = ["signoff/qra_top.limits.toml", "signoff/qra_top.bumps.toml"]
design = "designs/qra_top.json"
patience = 4

[files]
synth = "build/qra_top/synth.v"
odb = "build/qra_top/final.odb"
gds = "build/qra_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/qra_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qra_top.shift.sdc"]

# Functional-mode budgets of ports that the specification leaves open: hresetn is
# released synchronously to hclk and timed like the AHB inputs; scan ports only
# toggle in shift mode and get half a core period here.
[[timing.port]]
name = ["hresetn"]
modes = ["func"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = ["scan_in*", "scan_tile_in*"]
modes = ["func"]
input_ns = [0.0, 0.46875]

[[timing.port]]
name = ["scan_out*", "scan_tile_out*"]
modes = ["func"]
output_ns = [0.0, 0.46875]

# Scan lockup latch
[[allow]]
what = "latch"
names = ["scan_lockup_0"]
reason = "lockup latch between the hclk and clk parts of scan chain 0, open while hclk is low"

# Ports that the interface leaves unread or constant (Camaqua-QRA interface, AHB-Lite slave, Row ingress and
# R egress)
[[allow]]
what = "unread_input"
names = ["ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]", "ahb_htrans[0]", "ahb_hburst[0]", "ahb_hburst[1]", "ahb_hburst[2]", "ahb_hprot[0]", "ahb_hprot[1]", "ahb_hprot[2]", "ahb_hprot[3]", "ahb_hmastlock", "s_axis_row_tuser[5]", "s_axis_row_tuser[6]", "s_axis_row_tuser[7]"]
reason = "the slave decodes a 4 KB window from HADDR[11:0], treats SEQ as NONSEQ and IDLE as BUSY so only HTRANS[1] matters, and ignores HBURST, HPROT and HMASTLOCK; row TUSER bits 7:5 are zero by the interface"

[[allow]]
what = "constant_output"
names = ["m_axis_r_tuser[1]", "m_axis_r_tuser[2]", "m_axis_r_tuser[3]", "m_axis_r_tuser[4]", "m_axis_r_tuser[5]", "m_axis_r_tuser[6]", "m_axis_r_tuser[7]"]
reason = "R egress TUSER bits 7:1 are zero by the interface"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_host.core_ack", "u_host.core_reset_ack", "u_host.core_reset_flag", "u_host.fabric_reset_ack", "u_host.fabric_reset_flag", "u_host.request"]
reason = "request and acknowledge of the register handshake, and both reset flags with their acknowledges, each a held level into a two-flop qra_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.meta_q"]
modes = ["func", "shift"]
reason = "the asynchronous core reset enters through its two-flop synchroniser only; the shift mode leaves scan_en free, so the synchroniser's functional input is searched there too"

[[crossing]]
scheme = "qualified"
from = ["u_host.request_index", "u_host.request_data", "u_host.request_write"]
to = ["pause_admission", "pause_egress", "u_host.core_read_data"]
reason = "request fields held on hclk from before the request is raised until it is acknowledged; the core loads them only when the synchronised request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_host.core_read_data"]
to = ["ahb_hrdata"]
reason = "read data held on clk from before the acknowledge is raised until the next request; the fabric loads HRDATA only when the synchronised acknowledge arrives"

# R bank: the kit's register file with the project's own model
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# Hardened tile
[[macro]]
name = "qra_tile"
lef = "build/qra_tile/qra_tile.lef"
gds = "build/qra_tile/final.gds"
lib = { slow = "build/qra_tile/qra_tile_slow.lib", fast = "build/qra_tile/qra_tile_fast.lib", typical = "build/qra_tile/qra_tile_typical.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "scan_tile_in*", "scan_tile_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"
