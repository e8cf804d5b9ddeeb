# Market-VIU

Market-VIU is the perspective-correct varying interpolator of a mobile GPU shader core. The
setup unit writes each primitive's plane equations into it, the rasterizer sends it 2x2 pixel
quads, and it returns binary32 attribute values (flat, smooth or no-perspective, at the pixel
center, the centroid or a 4x MSAA sample) to the register file. It is built in ASAP7 at
1.0 GHz as a top level, `viu_top`, with the primitive store, the quad dispatcher, the bank
arbiter with its 384-bit crossbar and the AHB-Lite registers, and four copies of one hardened
cluster, `viu_cluster`, each with two interpolation lanes. The block holds 21 SRAMs of
64 x 256 bits.

![viu_top after routing](runs/pictures/viu_top_scan_timing.png)

The picture shows the routed top of the current base (runs/signoff_scan_timing.rst), an L
of 473.04 x 298.08 um less its northeast quarter, with the four clusters along the south edge and the hub region, shaded,
under the inner corner. Release 1.1 makes the base ready for changes in metal alone: its
pins are a committed input equal to release 1.0's, both levels carry spare cells, and the
hub's inner corner is kept a wiring channel. It delivers three revisions of the top: the
base, the revision with starvation priority (an ECO on the base's routed database,
eco/starvation.patch) and the metal revision with merge disable (a change in metal alone on
the same database, eco/merge_disable.patch).

The current base (runs/signoff_scan_timing.rst) is release 1.1's repaired base with three
changes to what is judged and one to the flow: `scan_en` is timed in `shift` at both levels
against its 4.0 ns budget, the timing views of both levels carry every scan input's setup
arc, the request-grant loop is judged over all 16 pairs of clusters, a cluster's path to its
own grant included, and the top's flow repairs hold on the paths from `scan_en`, as the
cluster's already did.

The repaired base of release 1.1 (commit 8574506, runs/viu_top_base_repair.rst) takes back
what the first build of release 1.1 had lost against release 1.0: the spare groups are
placed from the timing-driven placement and clear of the request-grant loop, port buffers
are held through every repair, hold repair with the loop's reserve runs ahead of the setup
repair, the scan inputs are timed for setup in shift only, the flat timing check times as
sign-off does, and the cluster's interface is held to a committed budget. Release 1.1's
release run (commit 23abf7e) signs off the cluster, the base and the metal revision; the
revision with starvation priority passes every check but the cells that its ECO adds, 202
against the limit of 150 (signoff/pending), and is not signed off. Release 1.0 (runs/release_1_0.rst, commit
0f19c5d) remains the signed-off release of the revision with starvation priority, without
spare cells. The RTL of the base revision is frozen at commit dc325ae
(doc/spec.rst).

## Targets and results

Each figure comes from the runs of the current base (runs/signoff_scan_timing.rst): sign-off
figures from the cluster's run at commit cd779cd and the top runs at commit 55b40c9, which
recorded them in runs/signoff.csv, and flat figures from the project's flat timing check on
the sign-off's netlists and parasitics. The flow's results depend on its thread count, and
these builds used 8.

| Target | Limit | Base revision | Starvation priority | Metal revision |
|---|---|---|---|---|
| Setup at SS 0.63 V 100 C with 5% OCV | 1.0 ns, 30 ps uncertainty | cluster +4.0 ps; top +27.5 ps; flat +27.3 ps | top +8.5 ps; flat +12.1 ps | top +27.7 ps; flat +27.4 ps |
| Hold at SS and FF | 8 ps uncertainty | cluster +7.8 ps; top +8.1 ps; flat +7.8 ps (FF) | top +9.2 ps; flat +7.8 ps (FF) | top +8.1 ps; flat +7.8 ps (FF) |
| Throughput | `lane_throughput` at least 0.995 | 1.0000 (8 components a cycle) | 1.0000 | 1.0000, and 1.0000 with merging off |
| Results bit-exact to the model | every beat | every beat of 12 runs, RTL and final netlists | the same | the same, merging on, off and switched |
| Skew across the hierarchy | at most 100 ps | 73.3 ps flat (SS) | 82.3 ps flat (SS) | 73.3 ps flat (SS) |
| Loop registers of the four clusters | at most 30 ps | 6.4 ps flat (SS), 12.9 ps (FF) | 6.4 ps flat (SS) | 6.4 ps flat (SS) |
| Request-grant loop, all 16 pairs | base at least 100 ps of slack, revisions one cycle | +207.3 ps flat, cluster 3 to cluster 0; a cluster to itself +258.3 ps at worst | +50.3 ps flat, cluster 0 to cluster 3; cluster 0 to itself +86.6 ps | +186.1 ps flat, cluster 0 to cluster 3 |
| Die outline | cluster 11,870 um2, top 141,004 um2 | cluster 11,869 um2; top's box 141,004 um2 (L of 105,753 um2) | the same | the same |
| Starting utilization in the cluster | 53% | 52.5% with the spares apart (36 um2, 0.5%) | the same cluster | the same cluster |
| Channels between clusters | at most 12 um | 11.496 um (floorplan check) | the same | the same |
| SLVT share | at most 25% of cells | of the placed cells: cluster 7.3%, top 10.3%, block 8.4% | top 10.7%, block 8.5% | top 10.3%, block 8.4% |
| Static IR drop | 2.5% a rail, shared as 0.5% in a cluster and 2.0% at the top | cluster 0.19%; top 1.69% (VDD) | top 1.69% (VDD) | top 1.69% (VDD) |
| Power at TT under the sustained workload (estimate) | none | cluster 32.0 mW; whole block 201.7 mW | whole block 201.8 mW | whole block 201.7 mW |
| Scan shift at 100 MHz: `scan_en` and the scan inputs timed | `scan_en` and scan inputs 4.0 ns in `shift`, setup and hold at SS and FF | `scan_en` reaches all 8,972 scan enable pins of the top and 4,652 of the cluster with a timed setup and hold path (`make LEVEL-scan-enable-check`); setup arcs on every scan input of all twelve views (`make handoff`); sign-off OPEN on one `tool:` row (Status) | the same | the same |
| Coefficient fetch | at most 6 cycles | 4 cycles by construction (doc/spec.rst) | the same | the same |
| Cells | cluster about 25,000, top about 20,000 of its own, block about 120,000 placed | at synthesis: cluster 21,559, top 39,320; placed with spares: cluster 26,260 (288 spares), top 56,668 (416 spares) | at synthesis: top 39,413; placed: top 56,860 | as the base; 23 spare cells connected |
| ECO: cells added, moved | at most 150, at most 400 | n/a | 229 added, 41 moved (cells not met) | 0 added, 0 moved (goals of 0) |
| Cluster databases across the ECO | unchanged | n/a | GDS, netlist, LEF and Liberty checksums equal before and after | the same cluster |

Against release 1.0 and release 1.1's first base (runs/viu_top_base_repair.rst, section
Figures); the loop figures of the releases are those of the pairs of two different clusters,
which the check then judged, and the current base's are over all 16 pairs:

| Figure | Release 1.0 | Release 1.1, first base | Release 1.1, repaired base | Current base |
|---|---|---|---|---|
| Request-grant loop, base, flat (worst pair) | +243.9 ps (12 pairs) | +150.8 ps (12 pairs) | +224.4 ps (12 pairs) | +207.3 ps (16 pairs) |
| Loop at global route after the starvation netlist change | -68.8 ps | -237.9 to -266.6 ps | -204.8 ps | -236.2 ps (16 pairs) |
| Cells added by the starvation ECO | 147 | 180 to 221 | 202 | 229 |
| Hold buffers at the top (of them, the route stage's) | 2,244 (807) | 4,381 (3,003) | 3,671 (2,610); 2,318 without those on the rf ports | 3,928 (2,084) |
| Cluster's `rf_ready` setup, slow view | 104 ps | 146 ps | 105.4 ps (rise), 109.8 ps (fall) | the same cluster |
| `scan_in[6]` and `[7]` into cluster 3, setup in func | met (top WNS +24.0 ps) | -10.8 ps | not timed in func (no functional load, `make LEVEL-scan-input-check`); timed in shift | the same |
| Flat setup against the cluster's own | +8.0 against +10.8 ps | -20.4 against +17.9 ps | +24.7 against +4.0 ps | +27.3 against +4.0 ps |
| `quad_valid`'s port buffer | present | removed by placement's repair | held (dont_touch) | held |
| Cluster wire length (sign-off figure) | 128,920 um | 132,686 um | 134,534 um | 134,534 um |

Cells at synthesis are the standard cells of a level's synthesized netlist, SRAMs and
clusters aside (the sign-off's `synth_cells`). Placed cells are the standard cells of the
final layout less fill, decap and taps, as the sign-off's `placed_cells` and the project's
target check count them; they include the spare cells, whose count is given apart, and
`make cell-kinds` sorts them by kind.

The power figure is the sign-off's at TT (0.70 V, 25 C) with the activity of the sustained
workload. It holds the cells, each SRAM's Liberty power at that activity (about 2.8 mW) and
the 3 mW assumed for each SRAM by the IR-drop target, which the sign-off adds on top. An
SRAM therefore counts at about 5.8 mW (doc/integration.rst, section Power). The IR drop is
computed at the same power, so it errs on the safe side.

## Status

The current base's runs (runs/signoff_scan_timing.rst) give SIGNOFF PASS for `viu_cluster`
(commit cd779cd) and SIGNOFF OPEN for the three revisions of the top (commit 55b40c9): each
passes every check but one item that signoff/pending lists, and every own check passes. The
base and the metal revision stand open on a `tool:` row alone: `scan_en` reaches the flops of
both clocks, so in `shift` it is timed against each clock with its 4.0 ns budget, and its
paths from one clock's delay to the other clock's scan enable pins are false, since it
changes only while both clocks are stopped; the constrained check counts those false paths as
crossings without a bound, and no bound within the 1.0 ns that the limits allow can follow a
4.0 ns input delay. Standing in for it: every scan enable pin's setup and hold from its own
clock's delay are timed by the slack check, which passes, and `make viu_top-scan-enable-check`
shows both paths at each of the 8,972 pins. The revision with starvation priority is open on
that row and on the cells that its ECO adds, 229 against the limit of 150. Release 1.1's
release run (commit 23abf7e, runs/release_1_1.rst) signed off the cluster, the base and the
metal revision on constraints that held `scan_en` at 1 in `shift`, so that its paths were
timed in neither mode; release 1.0 (runs/release_1_0.rst, commit 0f19c5d) signed off the
revision with starvation priority on the same constraints.

Closed in release 1.1: the pins of both levels as a committed input, equal to release 1.0's
(doc/pin_order.rst needs no new copy); spare cells at both levels (doc/spec.rst, section
Spare cells), placed from the timing-driven placement, clear of the request-grant loop, with
each focus group within 7.2 um of its registers' centroid (`make spare-focus`); the inner
corner's wiring channel and the cluster pin rows routed clean; the metal revision with merge
disable, specified, modelled, tested on RTL with merging on, off and switched, laid out in
metal alone with no cell added, moved or resized, with its new `hclk` flop 2.8 um from the
nearest AHB-Lite register, and proved equal to its patched RTL; one GDS for one commit; the
RTL of both earlier revisions compared at every port of `viu_top` on the twelve bench runs
(`make revision-compare-test`); the losses of release 1.1's first base against release 1.0,
found at their causes and repaired (runs/viu_top_base_repair.rst). Closed since: `scan_en`
timed in `shift` at both levels, every scan input's setup arc in the views of both levels
(checked by `make handoff`), and the loop judged over all 16 pairs by the flat timing check
and the flow's loop report (`make loop-check-test` plants a miss on a cluster's path to
itself).

Open (signoff/pending): the `tool:` row above, on all three revisions; the revision with
starvation priority adds 229 cells against the limit of 150 (runs/viu_top_eco.rst and
runs/signoff_scan_timing.rst).

What the drc item judged: ASAP7 has no sign-off deck, so `signoff` runs the flow's KLayout
deck on a draw of the die's 10 um windows (288 of 1,440 at the top, a fifth; 36 of 121 in
the cluster) and counts apart, without judging them, the markers of the rules that stock
blocks break too. At the top those fell in 15 rules: the grid vias' AUX.2 rules on V2, V4,
V5, V6 and V7, the cells' own M1.S.2, LIG.S.4-5, LIG.LISD.S.7, V0.S.1 and GATE.S.1, the
spacing rules M4.S.3 to M4.S.5 and M5.S.5, and M8.S.8 (138,067 markers in the current base's
draw, and 144,488 to 147,777 in each of release 1.1's). The current base ran the default draw
(seed 0) only. In release 1.1 three draws of the top's windows (seeds 0, 2 and 3) passed and
together covered 410 of the 1,440 windows, mostly in the wire-dense band of the hub and
crossbar; they are drawn in runs/pictures/viu_top_drc_windows.png (runs/release_1_1.rst,
section Review finding 5).

Noted: in release 1.1's repaired base the register-file ports took 1,353 of the top's 3,671
hold buffers, put there by the route stage's hold repair on global-route estimates, while on
the final parasitics they would meet hold by 33.3 ps without any; they cost area and power,
not timing, and the current base was not sorted so. The dispatcher's
control registers lie on a ring, so its two spare groups stand 22 um from the nearest of
them. Later repairs add and move cells round the arbiter's spare groups, which end within
4.3 um of a loop cell; no spare cell is on a loop path. The flow's own timing keeps the
router's default for gates whose inputs carry one signal, which reads such gates slower than
sign-off does, so the flow's figures err on the safe side there. The cluster's setup margin
at sign-off is +4.0 ps (release 1.0: +10.8 ps), and the revision with starvation priority
keeps +8.5 ps of setup at the top and +50.3 ps on its loop. The cluster's mutant survivor 11, a clock gate held open, changes only power; the
project's own clock-gate check catches it. The top's survivors 92 and 95 were proved to
change no output of their modules (runs/make_signoff1.rst). SRAM timing rests on a
typical-only view with a 10% derate, and SRAM power on that view's power with 3 mW added for
each SRAM, so those figures are estimates, and the top's IR drop is taken with ideal
supplies at its M9 straps.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off command's lock,
design, bench, coverage and mutant checks at both levels and its lock, design and bench
checks on the revision with starvation priority and on the metal revision, the model and
unit tests with the patched arbiters' benches and the comparison of the two arbitration
rules, the cluster's flow through global placement with the equivalence check, the early
constraint checks of both levels, the floorplan, pin and pin-order checks, the clock-gate
check, the cluster's scan input and scan enable checks and the tests of the scan enable and
view-arc checks, and ends with a pass/fail count.

`make signoff` rebuilds both levels from a clean checkout to GDS and judges each with
`signoff`: the cluster's run first (`make signoff-cluster`), beside the top's flow, since
every top run reads the cluster's report; then, side by side, the base top with the project's
own checks (`make signoff-base`), the revision with starvation priority built by its ECO
stage (`make signoff-eco`) and the metal revision built by its metal-only stage (`make
signoff-metal`), each with its own checks. `THREADS` sets the flow's threads, on which its
results depend (the runs of release 1.1 used 8), and `SIGNOFF_JOBS` each sign-off run's jobs.
`SIGNOFF_FLAGS=--release` applies the release bars to every sign-off run, and
`SIGNOFF_FLAGS=--record` writes each run's figures to runs/signoff.csv. `make LEVEL-STAGE`
runs one stage of the flow (flow/README.rst), and a stage is redone only when the content of
its inputs changes. `make handoff` writes the hand-off views of the three revisions and of
the cluster under build/handoff/, checks each revision's pin order against
doc/pin_order.rst, and fails on a written view without a setup and a hold arc on every scan
input.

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
