include = ["signoff/viu_top.limits.toml", "signoff/viu_top_common.toml"]
name = "viu_top-$variant"
design = "designs/viu_top_eco.json"
patience = 4.0

[vars]
variant = "eco"
layout = "build/viu_top_eco"

[files]
synth = "build/synth/viu_top_eco/netlist.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# The revision is an ECO on the routed base: the clock tree, pins, pin order and
# outline stay, and the new refusal counters are the only sinks that the tree gains.
[frozen]
start = "build/viu_top/6_final.def"
keep = ["clock_tree", "pins", "pin_order", "outline"]
except = ["u_arbiter.refusal*"]
reason = "starvation priority adds the arbiter's refusal counters as flops on existing clock leaves of the frozen tree"

[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 400
