include = ["signoff/viu_top.limits.toml", "signoff/viu_top_common.toml"]
name = "viu_top-$variant"
design = "designs/viu_top_metal.json"
patience = 4.0

[vars]
variant = "metal"
layout = "build/viu_top_metal"

[files]
synth = "build/synth/viu_top_metal/netlist.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# A change in metal alone on the routed base: spare cells and existing cells are connected
# anew, and every cell, the clock tree, the pins and the outline stay where they were.
[frozen]
start = "build/viu_top/6_final.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
# The new wires are routed on the signal layers, M2 to M7 with M1 at the pins, and the
# router also moves some wires of neighbouring nets there; the supply layers above stay.
layers = ["V7", "M8", "V8", "M9"]
reason = "merge disable is made in metal alone, on spare cells placed, clocked and stitched with the base"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# CTRL bit 1 is a spare flop on hclk, whose name the metal change takes from the nearest
# free group, and its two synchronizer stages are spare flops on clk at the hub.
[[crossing]]
scheme = "synchroniser"
from = ["spare*_flop_*"]
reason = "merge_disable is a level written by software, held until seen in the core domain through a two-flop synchronizer of spare flops"
