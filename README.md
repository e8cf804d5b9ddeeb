# Market-VIU

Market-VIU is the perspective-correct varying interpolator of a mobile GPU shader core. The
setup unit writes each primitive's plane equations into it, the rasterizer sends it 2x2 pixel
quads, and it returns binary32 attribute values (flat, smooth or no-perspective, at the pixel
center, the centroid or a 4x MSAA sample) to the register file. It is built in ASAP7 at
1.0 GHz as a top level, `viu_top`, with the primitive store, the quad dispatcher, the bank
arbiter with its 384-bit crossbar and the AHB-Lite registers, and four copies of one hardened
cluster, `viu_cluster`, each with two interpolation lanes. The block holds 21 SRAMs of
64 x 256 bits.

![viu_top after routing](runs/pictures/viu_top_route3.png)

The picture shows the routed top, an L of 473.04 x 298.08 um less its northeast quarter,
with the four clusters along the south edge (runs/viu_top_route3.rst). The cluster passes its
whole sign-off. On the top's third routed database every check of the sign-off passed in one
whole run except levels, which found no finished run of the cluster because both runs were
started together, and which passed on its own afterwards. The block is not signed off until
one whole top run after a finished cluster run gives SIGNOFF PASS, as `make signoff` orders
them.

## Targets and results

Each figure names the run that gave it. Sign-off figures come from `signoff run` on the
database of the run named, and flat figures from `make viu_top-timing-check` on that run's
netlists and parasitics.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, setup at SS 0.63 V 100 C with 5% OCV | 1.0 ns, 30 ps uncertainty | cluster +10.8 ps; top +14.5 ps; flat +8.0 ps | cluster sign-off 1; top route 3 |
| Hold at SS and FF | 8 ps uncertainty | cluster +7.9 ps; top +8.6 ps; flat +7.7 ps | cluster sign-off 1; top route 3 |
| Throughput | `lane_throughput` at least 0.995 | 1.0000 (8 components a cycle) | bench `test=workload`, top route 3 sign-off |
| Results bit-exact to the model | every beat | every beat of 12 runs, RTL and final netlists | top route 3 sign-off (bench, gatesim) |
| Skew across the hierarchy | at most 100 ps | 81.4 ps flat (SS), 62.0 ps (FF) | top route 3 |
| Loop registers of the four clusters | at most 30 ps | 27.7 ps flat | top route 3 |
| Request-grant loop slack, base revision | at least 80 ps | +178.6 ps flat; +175.4 ps through the cluster's views | top route 3 |
| Starting utilization in the cluster | 53% | 52.6% | `make viu_cluster-floorplan-check`, 56bf53e |
| Channels between clusters | at most 12 um | 11.496 um | `make viu_top-floorplan-check` on an earlier build (01:08) |
| SLVT share | at most 25% of cells | cluster 9.6%, top 9.5%, block 9.6% | `make viu_top-target-check`, top route 3 |
| Static IR drop | 0.5% in a cluster, 2.0% at the top | cluster 0.18%; top 1.70% (VDD), 1.53% (VSS) | cluster sign-off 1; top route 3 |
| Coefficient fetch | at most 6 cycles | 4 cycles by construction | doc/spec.rst |
| Cells | cluster about 25,000, block about 120,000 | cluster 21,559, top 39,320 at synthesis | runs/first_synthesis.rst; top route 3 |

## Status

Closed: the specification, interface and review table (doc/, with the second review's
cases 13 to 16), the reference model with its arithmetic vectors, the RTL at full size, the
testbench (12 runs, coverage 100% of lines and branches), the cluster's whole sign-off
(SIGNOFF PASS, run again on the current bench), the top's third routed database, and the
project's own checks for scan shift, four-state reset, flat timing, skew and targets, all
passing on it. signoff/pending is empty.

Not done: one whole sign-off run of the top, after a finished run of the cluster, that gives
SIGNOFF PASS, the ECO revision
with starvation priority, the hand-off views and the pin order for the neighbors. The RTL is
not yet frozen. SRAM timing and power rest on a typical-only view with a 10% derate and 3 mW
for each SRAM, so those figures are estimates, and the top's IR drop is taken with ideal
supplies at its M9 pins.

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
