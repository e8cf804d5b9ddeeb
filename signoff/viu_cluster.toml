include = "signoff/viu_cluster.limits.toml"
design = "designs/viu_cluster.json"
patience = 3.0

[files]
synth = "build/synth/viu_cluster/netlist.v"
def = "build/viu_cluster/6_final.def"
gds = "build/viu_cluster/6_final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/viu_cluster.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/viu_cluster.sdc"]

# Port budgets are the cluster's share of the request-grant loop and of the top's
# interfaces. The parent drives req_grant, coef_*, dsp_* and rst_n from registers,
# so they hold for 20 ps, and the request outputs may change 30 ps early.
[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [0.02, 0.85]
output_ns = [0.03, 0.88]

[[timing.port]]
name = ["coef_*"]
modes = ["func"]
input_ns = [0.02, 0.6]

[[timing.port]]
name = ["dsp_*"]
modes = ["func"]
input_ns = [0.02, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["rf_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.02, 0.5]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.02, 4.0]
output_ns = [0.03, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after the floorplan"

[power]
workload = "test=workload"
