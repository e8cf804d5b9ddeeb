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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after the floorplan"
