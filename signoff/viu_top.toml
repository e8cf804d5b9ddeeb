include = ["signoff/viu_top.limits.toml", "signoff/viu_top_common.toml"]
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
