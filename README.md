# Market-VIU

Market-VIU is the perspective-correct varying interpolator of a mobile GPU shader core. The
setup unit writes each primitive's plane equations into it, the rasterizer sends it 2x2 pixel
quads, and it returns binary32 attribute values (flat, smooth or no-perspective, at the pixel
center, the centroid or a 4x MSAA sample) to the register file. It is built in ASAP7 at
1.0 GHz as a top level, `viu_top`, with the primitive store, the quad dispatcher, the bank
arbiter with its 384-bit crossbar and the AHB-Lite registers, and four copies of one hardened
cluster, `viu_cluster`, each with two interpolation lanes. The block holds 21 SRAMs of
64 x 256 bits.

![viu_cluster after routing](runs/pictures/viu_cluster_signoff1.png)

The picture shows `viu_cluster` after routing (runs/viu_cluster_signoff1.rst). The block is
not signed off: the cluster passes its whole sign-off, and the top's routed database has not
yet had its whole sign-off run.

## Targets and results

Each figure names the run that gave it. Sign-off figures come from `signoff run` on the
database of the commit named.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, setup at SS 0.63 V 100 C with 5% OCV | 1.0 ns, 30 ps uncertainty | cluster +10.8 ps | cluster sign-off 1, 56bf53e |
| Hold at SS and FF | 8 ps uncertainty | cluster +7.9 ps | cluster sign-off 1, 56bf53e |
| Throughput | `lane_throughput` at least 0.995 | 1.0000 (8 components a cycle) | bench `test=workload`, 5b096b0 |
| Results bit-exact to the model | every beat | every beat of 12 runs | bench, 5b096b0 |
| Skew across the hierarchy | at most 100 ps | cluster 53.7 ps | cluster sign-off 1 |
| Loop registers of the four clusters | at most 30 ps | not yet measured on a signed-off top | |
| Request-grant loop slack, base revision | at least 80 ps | not yet measured on a signed-off top | |
| Starting utilization in the cluster | 53% | 52.6% | `make viu_cluster-floorplan-check`, 56bf53e |
| Channels between clusters | at most 12 um | 11.496 um | own check on the routed top of the first top run |
| SLVT share | at most 25% of cells | cluster 9.6% | `make viu_cluster-target-check` |
| Static IR drop | 0.5% in a cluster, 2.0% at the top | cluster 0.18% | cluster sign-off 1 |
| Coefficient fetch | at most 6 cycles | 4 cycles by construction | doc/spec.rst |
| Cells | cluster about 25,000, block about 120,000 | cluster 21,559, top 39,195 at synthesis | runs/first_synthesis.rst |

## Status

Closed: the specification, interface and review table (doc/), the reference model with its
arithmetic vectors, the RTL at full size, the testbench (12 runs, coverage 100% of lines and
branches), the cluster's whole sign-off (SIGNOFF PASS), and the project's own checks for scan
shift, four-state reset, flat timing, skew and targets.

Open items stand in signoff/pending with their figures. The top's whole sign-off, the ECO
revision and the hand-off views are not done.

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
