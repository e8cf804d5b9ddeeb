# Market-VIU

Market-VIU is the perspective-correct varying interpolator of a mobile GPU shader core. The
setup unit writes each primitive's plane equations into it, the rasterizer sends it 2x2 pixel
quads, and it returns binary32 attribute values (flat, smooth or no-perspective, at the pixel
center, the centroid or a 4x MSAA sample) to the register file. It is built in ASAP7 at
1.0 GHz as a top level, `viu_top`, with the primitive store, the quad dispatcher, the bank
arbiter with its 384-bit crossbar and the AHB-Lite registers, and four copies of one hardened
cluster, `viu_cluster`, each with two interpolation lanes. The block holds 21 SRAMs of
64 x 256 bits.

![viu_top after routing](runs/pictures/viu_top_route1.png)

The picture shows the routed top, an L of 473.04 x 298.08 um less its northeast quarter,
with the four clusters along the south edge (runs/viu_top_route1.rst). The block is not
signed off. The cluster passes its whole sign-off. The top is routed and its whole sign-off
ran, and fails on a layout fault that cuts one bit of cluster 0's coefficient bus, on supply
shapes at the clusters' edges, on seven slews, on one shift-mode hold path and on eight M5
end-of-line markers at the clusters' south pins (signoff/pending).

## Targets and results

Each figure names the run that gave it. Sign-off figures come from `signoff run` on the
database of the commit named.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, setup at SS 0.63 V 100 C with 5% OCV | 1.0 ns, 30 ps uncertainty | cluster +10.8 ps; top placed 0 ps, routed -0.4 ps in the flow | cluster sign-off 1, 56bf53e; top route 1, 1a28c26 |
| Hold at SS and FF | 8 ps uncertainty | cluster +7.9 ps; top -11.4 ps (one shift-mode path at FF) | cluster sign-off 1; top route 1 sign-off |
| Throughput | `lane_throughput` at least 0.995 | 1.0000 (8 components a cycle) | bench `test=workload`, 5b096b0 |
| Results bit-exact to the model | every beat | every beat of 12 runs | bench, 5b096b0 |
| Skew across the hierarchy | at most 100 ps | cluster 53.7 ps; flat 71.7 ps | cluster sign-off 1; `make viu_top-timing-check` on an earlier routed build of the top (01:08, not a committed run) |
| Loop registers of the four clusters | at most 30 ps | 12.7 ps flat | `make viu_top-timing-check`, same build |
| Request-grant loop slack, base revision | at least 80 ps | +139.4 ps through the cluster's views (placed +188.5 ps); +172.6 ps flat on an earlier routed build | top route 1, 1a28c26; flat: `make viu_top-timing-check` on the 01:08 build |
| Starting utilization in the cluster | 53% | 52.6% | `make viu_cluster-floorplan-check`, 56bf53e |
| Channels between clusters | at most 12 um | 11.496 um | `make viu_top-floorplan-check` on the 01:08 build |
| SLVT share | at most 25% of cells | cluster 9.6%, top 18.1% | `make viu_cluster-target-check viu_top-target-check` on the 01:08 build |
| Static IR drop | 0.5% in a cluster, 2.0% at the top | cluster 0.18%; top not run (its workload fails on the final netlist) | cluster sign-off 1 |
| Coefficient fetch | at most 6 cycles | 4 cycles by construction | doc/spec.rst |
| Cells | cluster about 25,000, block about 120,000 | cluster 21,559, top 39,195 at synthesis | runs/first_synthesis.rst |

## Status

Closed: the specification, interface and review table (doc/), the reference model with its
arithmetic vectors, the RTL at full size, the testbench (12 runs, coverage 100% of lines and
branches), the cluster's whole sign-off (SIGNOFF PASS), and the project's own checks for scan
shift, four-state reset, flat timing, skew and targets.

Open items stand in signoff/pending with their figures. Not done: a top that passes its
whole sign-off, the ECO revision with starvation priority, the hand-off views and the pin
order for the neighbors. The RTL is not yet frozen. SRAM timing and power rest on a
typical-only view with a 10% derate and 3 mW for each SRAM, so those figures are estimates.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off command's lock,
design, bench, coverage and mutant checks at both levels, the model and unit tests, the
cluster's flow through global placement with the equivalence check, the early constraint
checks of both levels, and the floorplan checks, and ends with a pass/fail count.

`make signoff` rebuilds both levels from a clean checkout to GDS and runs `signoff` on each
level and then the project's own checks (`make own-checks`). `make LEVEL-STAGE` runs one stage
of the flow (flow/README.rst).

The project needs the `signoff` command (sign-off of every level, configured in signoff/),
the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, OpenROAD, KLayout, Yosys and
Verilator, and the synthesis, place-and-route, simulation and equivalence tools named in
tools/README.rst, which also says which tool runs each step.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | the RTL, one module per file |
| models/ | behavioral models of the SRAM and the clock-gate cell for simulation |
| tb/ | the top-level testbench and the reference model package |
| tests/ | model, unit, arbiter and own-check tests, with their cases in tests/cases/ |
| constraints/ | constraints of each level for modes `func` and `shift` |
| flow/ | the layout flow, by level and stage |
| scripts/ | the project's own checks |
| signoff/ | sign-off configurations, locked limits and open items |
| designs/ | design descriptions for the sign-off command |
| doc/ | specification, interface and design review |
| runs/ | the table of runs and a record of each run that decided something |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
