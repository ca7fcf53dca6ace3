include = "signoff/orthez_mcd.limits.toml"
design = "design.json"

# The layout is the final database of the flow's build folder; -D build=FOLDER judges
# another build, and -D stage=route or cts an earlier database of it.
[vars]
build = "build/orthez_mcd"
stage = "final"

[files]
synth = "$build/synth.v"
odb = "$build/$stage.odb"
gds = "$build/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/interface.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/interface.sdc"]

# ports
# Scan ports take 40% of their clock's period each way, as ingress does: 364 ps or 400 ps
# in func, where scan_out still carries the last flop of its chain, and 4 ns in shift.
[[timing.port]]
name = "scan_*"
input_pct = [0, 40]
output_pct = [0, 40]

# In shift, the functional ports keep their func delays, which the 10 ns clock leaves slack.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.364]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# the SRAMs, with the project's models, which replace a word on a write
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

# fields that the interface specification gives as zero
[[allow]]
what = "constant_output"
names = ["m_axis_tuser[122]", "m_axis_tuser[123]", "m_axis_tuser[124]", "m_axis_tuser[125]", "m_axis_tuser[126]",
         "wqe_req_data[46]", "wqe_req_data[47]", "wqe_req_data[48]", "wqe_req_data[49]", "wqe_req_data[50]",
         "wqe_req_data[51]", "wqe_req_data[52]", "wqe_req_data[53]", "wqe_req_data[54]", "wqe_req_data[55]",
         "wqe_req_data[56]", "wqe_req_data[57]", "wqe_req_data[58]", "wqe_req_data[59]", "wqe_req_data[60]",
         "wqe_req_data[61]", "wqe_req_data[62]", "wqe_req_data[63]"]
reason = "bits 126 to 122 of a copy descriptor and bits 63 to 46 of a WQE request are zero by the interface specification"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop but the reset synchronizers' for its scan twin and stitches sixteen chains after global placement"

# clock domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
reason = "each reset is asserted asynchronously into its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_replication.u_wqe_fifo.core_ack", "u_replication.u_wqe_fifo.core_request", "u_replication.u_wqe_fifo.fab_ack", "u_replication.u_wqe_fifo.fab_request"]
reason = "four-phase reset handshake between the two sides of the WQE FIFO, each bit into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_replication.u_wqe_fifo.g_write_sync[*].u_sync.d", "u_replication.u_wqe_fifo.g_read_sync[*].u_sync.d"]
gated_by = ["u_replication.u_wqe_fifo.core_request", "u_replication.u_wqe_fifo.fab_ack_core", "u_replication.u_wqe_fifo.fab_request_core",
            "u_replication.u_wqe_fifo.fab_request", "u_replication.u_wqe_fifo.core_ack_fab", "u_replication.u_wqe_fifo.core_request_fab"]
reason = "Gray-coded WQE FIFO pointers, each bit into a two-flop synchronizer that the receiving side clears while the reset handshake is open"

[[crossing]]
scheme = "qualified"
from = ["u_replication.u_wqe_fifo.g_word[*].word"]
to = ["wqe_req_data"]
reason = "WQE FIFO words, read by the fabric side only at entries that the synchronized write pointer shows written"

# hand-off views that integration reads, committed by make copy-views from a build's views
[[rebuilt]]
committed = "views/orthez_mcd.lef"
built = "$build/views/orthez_mcd.lef"

[[rebuilt]]
committed = "views/orthez_mcd_SS.lib"
built = "$build/views/orthez_mcd_SS.lib"

[[rebuilt]]
committed = "views/orthez_mcd_TT.lib"
built = "$build/views/orthez_mcd_TT.lib"

[[rebuilt]]
committed = "views/orthez_mcd_FF.lib"
built = "$build/views/orthez_mcd_FF.lib"

[[rebuilt]]
committed = "views/orthez_mcd_func.sdc"
built = "$build/views/orthez_mcd_func.sdc"

[[rebuilt]]
committed = "views/orthez_mcd_shift.sdc"
built = "$build/views/orthez_mcd_shift.sdc"

[[rebuilt]]
committed = "views/orthez_mcd_feedthrough.txt"
built = "$build/views/orthez_mcd_feedthrough.txt"
