[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "viu_cluster"
lef = "build/viu_cluster/views/viu_cluster.lef"
gds = "build/viu_cluster/6_final.gds"
lib = { slow = "build/viu_cluster/views/viu_cluster_slow.lib", fast = "build/viu_cluster/views/viu_cluster_fast.lib", typical = "build/viu_cluster/views/viu_cluster_typical.lib" }

[[mode]]
name = "func"
sdc = ["constraints/viu_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/viu_top.sdc"]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after the floorplan"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_sync.stage1_q"]
reason = "the core reset is asynchronous at the pin and enters through the reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.core_req_q", "u_ahb.ctrl_q", "u_core_regs.ack_q", "u_core_regs.in_reset_q"]
reason = "request and acknowledge of the four-phase handshake, perf_enable and the core reset flag, each a level held until seen on the other side"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.core_index_q", "u_ahb.core_wdata_q", "u_ahb.core_write_q"]
reason = "address, write data and direction of a core-register access, loaded in the hclk cycle that raises the request and held until the acknowledge is seen; the core reads them only after the request has passed its two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.rdata_q"]
reason = "read data of a core register, held from before the acknowledge rises until the request falls"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_cluster*.scan_in"]
reason = "in func scan_en is 0, so a scan input reaches only scan data pins that no flop selects, at the top and inside the cluster (make scan-input-check on both levels), and carries no data; its setup is timed in shift and its hold in both modes"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "hsize", "htrans[0]", "quad_data[63]"]
reason = "every AHB access is a word access to haddr[11:2] and a transfer is told by htrans[1] alone (doc/interface.rst), so the byte address, the size and htrans[0] are not read; quad_data[63] is a reserved bit of the quad word"
