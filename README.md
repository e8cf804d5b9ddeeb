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
with the four clusters along the south edge. The base revision is signed off: `make
signoff` from a clean clone built both levels to GDS, the cluster gave SIGNOFF PASS and every
one of the project's own checks passed, and the top gave SIGNOFF PASS on the same build once
its recorded power counted the clusters, which its first run had flagged
(runs/make_signoff1.rst). The RTL is frozen at commit dc325ae (doc/spec.rst). The revision
with starvation priority is specified, reviewed and tested at the arbiter's ports, but its
layout does not yet close, so it is not signed off.

## Targets and results

Each figure comes from make signoff 1 (runs/make_signoff1.rst: layouts of commit 22e1a68,
cluster sign-off and own checks at ff3e74d, the top's passing sign-off at 3351b8b) unless the
row names another run. Sign-off figures are those of `signoff run`, flat figures those of the
project's flat timing check on the sign-off's netlists and parasitics.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS 0.63 V 100 C with 5% OCV | 1.0 ns, 30 ps uncertainty | cluster +10.8 ps; top +14.5 ps; flat +8.0 ps | make signoff 1 |
| Hold at SS and FF | 8 ps uncertainty | cluster +7.9 ps; top +8.6 ps; flat +7.7 ps | make signoff 1 |
| Throughput | `lane_throughput` at least 0.995 | 1.0000 (8 components a cycle) | make signoff 1, bench `test=workload` |
| Results bit-exact to the model | every beat | every beat of 12 runs, RTL and final netlists | make signoff 1 (bench, gatesim) |
| Skew across the hierarchy | at most 100 ps | 81.4 ps flat (SS), 62.0 ps (FF) | make signoff 1 |
| Loop registers of the four clusters | at most 30 ps | 27.7 ps flat (SS), 26.7 ps (FF) | make signoff 1 |
| Request-grant loop, base revision | at least 100 ps of slack | +178.6 ps flat; +175.4 ps through the cluster's views | make signoff 1 |
| Die outline | cluster 11,870 um2, top 141,004 um2 | cluster 11,869 um2; top's box 141,004 um2 (L of 105,753 um2) | make signoff 1 |
| Starting utilization in the cluster | 53% | 52.6% | make signoff 1 (floorplan check) |
| Channels between clusters | at most 12 um | 11.496 um | make signoff 1 (floorplan check) |
| SLVT share | at most 25% of cells | cluster 9.6%, top 9.5%, block 9.6% | make signoff 1 |
| Static IR drop | 0.5% in a cluster, 2.0% at the top | cluster 0.18%; top 1.70% (VDD), 1.53% (VSS) | make signoff 1 |
| Power (estimate, TT, 3 mW an SRAM) | none | cluster 31.8 mW; whole block 200.3 mW | make signoff 1 |
| Coefficient fetch | at most 6 cycles | 4 cycles by construction | doc/spec.rst |
| Cells | cluster about 25,000, block about 120,000 | cluster 21,556, top 39,320 at synthesis | make signoff 1 (size); runs/first_synthesis.rst |
| ECO: cells added, moved | at most 150, at most 400 | 213 and 43, not signed off | runs/viu_top_eco_trial.rst |

## Status

Closed: the specification, interface and review table (doc/), the reference model, the RTL
at full size and frozen, the testbench (12 runs), the clock-gate check, both levels signed
off from a clean clone, the project's own checks, the hand-off views of the base revision
(`make handoff`), the pin order for the neighbors (doc/pin_order.rst) and the integration
notes (doc/integration.rst). signoff/pending is empty.

Open: the revision with starvation priority. Its rule, review (doc/design_review.rst, rows
17 to 20), RTL patch (eco/), arbiter bench and ECO scripts exist, and every top-level bench
run passes on it, but its first layout trial added 213 cells against a limit of 150 and
missed setup by 37 ps (runs/viu_top_eco_trial.rst). The base's hold padding on the segment
that the request-grant loop shares with short paths has to move first. One attempt at that
left shorts at the hub's inner corner (runs/make_signoff1.rst); a second one with the hub
kept 5.4 um off the corner routed clean with +238.1 ps on the loop, but fails the top's own
floorplan check on the hub's distance from the corner (runs/viu_top_route4.rst), so the
signed-off base is still that of make signoff 1. With the present clusters the revision
grants exactly as the base at every port of `viu_top` (doc/spec.rst, Starvation priority).
The cluster's mutant survivor 11, a clock gate held open, changes only power; the sign-off's
bench may not reach inside the design, so the project's own clock-gate check catches it
instead, and it stays a survivor in the sign-off's count. SRAM timing and power rest on a
typical-only view with a 10% derate and 3 mW for each SRAM, so those figures are estimates,
and the top's IR drop is taken with ideal supplies at its M9 straps.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off command's lock,
design, bench, coverage and mutant checks at both levels and its lock, design and bench
checks on the revision with starvation priority, the model and unit tests with the patched
arbiter's bench, the cluster's flow through global placement with the equivalence check, the
early constraint checks of both levels, the floorplan and pin-order checks and the clock-gate
check, and ends with a pass/fail count.

`make signoff` rebuilds both levels from a clean checkout to GDS and runs `signoff` on each
level and then the project's own checks (`make signoff-base`), then builds and judges the
revision with starvation priority (`make signoff-eco`). `make LEVEL-STAGE` runs one stage of
the flow (flow/README.rst), and a stage is redone only when the content of its inputs
changes. `make handoff` writes the hand-off views under build/handoff/.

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
| eco/ | the revision with starvation priority: its RTL and test patch and make rules |
| runs/ | the table of runs and a record of each run that decided something |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
