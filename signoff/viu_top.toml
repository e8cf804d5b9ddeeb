include = "signoff/viu_top.limits.toml"
name = "viu_top-$variant"
design = "designs/viu_top.json"
patience = 4.0

[vars]
variant = "base"
layout = "build/viu_top"

[files]
synth = "build/synth/viu_top/netlist.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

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
