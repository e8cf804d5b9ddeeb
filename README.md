# Market-VIU

Market-VIU is the perspective-correct varying interpolator of a mobile GPU shader core. The
setup unit writes each primitive's plane equations into it, the rasterizer sends it 2x2 pixel
quads, and it returns binary32 attribute values (flat, smooth or no-perspective, at the pixel
center, the centroid or a 4x MSAA sample) to the register file. It is built in ASAP7 at
1.0 GHz as a top level, `viu_top`, with the primitive store, the quad dispatcher, the bank
arbiter with its 384-bit crossbar and the AHB-Lite registers, and four copies of one hardened
cluster, `viu_cluster`, each with two interpolation lanes. The block holds 21 SRAMs of
64 x 256 bits.

![viu_top after routing](runs/pictures/viu_top_route4.png)

The picture shows the routed top, an L of 473.04 x 298.08 um less its northeast quarter,
with the four clusters along the south edge. This is release 1.0 (runs/release_1_0.rst): one
`make signoff` with the release bars, from a clean clone of commit 0f19c5d into an empty
build/, beside the locked limits, gave SIGNOFF PASS for `viu_cluster`, `viu_top-base` and
`viu_top-eco`, and every one of the project's own checks passed on both revisions. The RTL
of the base revision is frozen at commit dc325ae (doc/spec.rst). The revision with
starvation priority is the base RTL with eco/starvation.patch, laid out as an ECO on the
base's routed database.

## Targets and results

Each figure comes from the release 1.0 run unless the row names another run. Sign-off
figures are those of `signoff run`, flat figures those of the project's flat timing check on
the sign-off's netlists and parasitics. Where the two revisions share a figure it is given
once.

| Target | Limit | Base revision | Revision with starvation priority |
|---|---|---|---|
| Setup at SS 0.63 V 100 C with 5% OCV | 1.0 ns, 30 ps uncertainty | cluster +10.8 ps; top +24.0 ps; flat +8.0 ps | top +25.7 ps; flat +8.0 ps |
| Hold at SS and FF | 8 ps uncertainty | cluster +7.9 ps; top +8.1 ps; flat +4.9 ps | top +8.1 ps; flat +6.6 ps |
| Throughput | `lane_throughput` at least 0.995 | 1.0000 (8 components a cycle) | 1.0000 |
| Results bit-exact to the model | every beat | every beat of 12 runs, RTL and final netlists | the same |
| Skew across the hierarchy | at most 100 ps | 78.9 ps flat (SS), 50.1 ps (FF) | 79.2 ps (SS), 50.3 ps (FF) |
| Loop registers of the four clusters | at most 30 ps | 16.1 ps flat (SS), 14.7 ps (FF) | 16.4 ps (SS), 14.9 ps (FF) |
| Request-grant loop | base at least 100 ps of slack, revision one cycle | +243.9 ps flat between clusters; through the cluster's views +238.1 ps between clusters, +200.9 ps from a cluster to itself | +69.5 ps flat between clusters; through the views +46.5 ps between clusters, +32.5 ps from cluster 0 to itself |
| Die outline | cluster 11,870 um2, top 141,004 um2 | cluster 11,869 um2; top's box 141,004 um2 (L of 105,753 um2) | the same |
| Starting utilization in the cluster | 53% | 52.6% (floorplan check) | the same cluster |
| Channels between clusters | at most 12 um | 11.496 um (floorplan check) | the same |
| SLVT share | at most 25% of cells | of the placed cells: cluster 9.6%, top 14.4%, block 11.3% | top 14.6%, block 11.3% |
| Static IR drop | 2.5% a rail, shared as 0.5% in a cluster and 2.0% at the top | cluster 0.18%; top 1.69% (VDD), 1.52% (VSS); both levels together 1.87% (VDD), 1.70% (VSS) | the same |
| Power at TT under the sustained workload (estimate) | none | cluster 31.8 mW; whole block 200.5 mW | whole block 200.5 mW |
| Coefficient fetch | at most 6 cycles | 4 cycles by construction (doc/spec.rst) | the same |
| Cells | cluster about 25,000, top about 20,000 of its own, block about 120,000 placed | at synthesis: cluster 21,559, top 39,320, block 125,556; placed: cluster 25,855, top 55,195, block 158,615 | at synthesis: top 39,413, block 125,649; placed: top 55,319, block 158,739 |
| ECO: cells added, moved | at most 150, at most 400 | n/a | 147 added and 22 moved against the base's routed DEF (23 removed, 52 resized) |
| Cluster databases across the ECO | unchanged | n/a | GDS, netlist, LEF and Liberty checksums equal before and after |

Cells at synthesis are the standard cells of a level's synthesized netlist, SRAMs and
clusters aside (the sign-off's `synth_cells`). Placed cells are the standard cells of the
final layout less fill, decap and taps, as the sign-off's `placed_cells` and the project's
target check count them, and `make cell-kinds` sorts them by kind. Block figures count all
four clusters.

The power figure is the sign-off's at TT (0.70 V, 25 C) with the activity of the sustained
workload. It holds the cells, each SRAM's Liberty power at that activity (about 2.8 mW) and
the 3 mW assumed for each SRAM by the IR-drop target, which the sign-off adds on top. An
SRAM therefore counts at about 5.8 mW (doc/integration.rst, section Power). The IR drop is
computed at the same power, so it errs on the safe side.

## Status

Closed: the specification, interface and review table (doc/), the reference model, the RTL
at full size and frozen, the testbench (12 runs), the clock-gate check, both levels and both
revisions signed off from one clean clone with the release bars, the project's own checks on
both revisions, the hand-off views of both revisions and of the cluster (`make handoff`),
the pin order for the neighbors (doc/pin_order.rst, the same in both revisions) and the
integration notes (doc/integration.rst). With the present clusters the two revisions grant
exactly alike at every port of `viu_top` (doc/spec.rst, Starvation priority), which a
comparison of the model's two rules tests (`make arb-rule-compare-test`). signoff/pending is
empty.

Open and noted: the pin order is route 4's. Route 4 keeps the hub 6.48 um from the L's inner
corner, which moved 288 pins against make signoff 1; a base with the earlier pin places
passed its sign-off timing, but the ECO did not close on it (runs/viu_top_eco.rst), so
neighbors that took the pin order of make signoff 1 must take it again. The hub's inner
corner is routed with little room to spare, and the markers and shorts of several runs fell
there. The cluster's mutant survivor 11, a clock gate held open, changes only power; the
sign-off's bench may not reach inside the design, so the project's own clock-gate check
catches it instead, and it stays a survivor in the sign-off's count. The top's survivors 92
and 95, in both revisions, were proved to change no output of their modules
(runs/make_signoff1.rst). SRAM timing rests on a typical-only view with a 10% derate, and
SRAM power on that view's power with 3 mW added for each SRAM, so those figures are
estimates, and the top's IR drop is taken with ideal supplies at its M9 straps.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off command's lock,
design, bench, coverage and mutant checks at both levels and its lock, design and bench
checks on the revision with starvation priority and on the metal revision, the model and
unit tests with the patched arbiters' benches and the comparison of the two arbitration
rules, the cluster's flow through global placement with the equivalence check, the early
constraint checks of both levels, the floorplan, pin and pin-order checks and the clock-gate
check, and ends with a pass/fail count.

`make signoff` rebuilds both levels from a clean checkout to GDS and runs `signoff` on each
level and then the project's own checks (`make signoff-base`), then builds the revision with
starvation priority by its ECO stage (`make signoff-eco`) and the metal revision by its
metal-only stage (`make signoff-metal`) and judges each the same way.
`SIGNOFF_FLAGS=--release` applies the release bars to every sign-off run, and
`SIGNOFF_FLAGS=--record` writes each run's figures to runs/signoff.csv. `make LEVEL-STAGE`
runs one stage of the flow (flow/README.rst), and a stage is redone only when the content of
its inputs changes. `make handoff` writes the hand-off views of the three revisions and of
the cluster under build/handoff/ and checks each revision's pin order against
doc/pin_order.rst.

An earlier release is rebuilt from its own commit in a clone of its own, for instance release
1.0 with `git checkout 0f19c5d` and `make signoff THREADS=8` (runs/release_1_0.rst). Its pins
come from the pin placer, and its layout has no spare cells.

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
| flow/ | the layout flow, by level and stage, the ECO stage and the hand-off views |
| scripts/ | the project's own checks and the pin-order generator |
| signoff/ | sign-off configurations, locked limits and open items |
| designs/ | design descriptions for the sign-off command |
| doc/ | specification, interface, design review, integration notes and pin order |
| eco/ | the revision with starvation priority and the metal revision: their RTL patches and make rules |
| runs/ | the table of runs and a record of each run that decided something |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
