# Market-VIU

Market-VIU is the perspective-correct varying interpolator of a mobile GPU shader core. The
setup unit writes each primitive's plane equations into it, the rasterizer sends it 2x2 pixel
quads, and it returns binary32 attribute values (flat, smooth or no-perspective, at the pixel
center, the centroid or a 4x MSAA sample) to the register file. It is built in ASAP7 at
1.0 GHz as a top level, `viu_top`, with the primitive store, the quad dispatcher, the bank
arbiter with its 384-bit crossbar and the AHB-Lite registers, and four copies of one hardened
cluster, `viu_cluster`, each with two interpolation lanes. The block holds 21 SRAMs of
64 x 256 bits.

![viu_top after routing](runs/pictures/viu_top_release_1_1.png)

The picture shows the routed top of release 1.1, an L of 473.04 x 298.08 um less its
northeast quarter, with the four clusters along the south edge and the hub region, shaded,
under the inner corner. Release 1.1 makes the base ready for changes in metal alone: its
pins are a committed input equal to release 1.0's, both levels carry spare cells, and the
hub's inner corner is kept a wiring channel. It delivers three revisions of the top: the
base, the revision with starvation priority (an ECO on the base's routed database,
eco/starvation.patch) and the metal revision with merge disable (a change in metal alone on
the same database, eco/merge_disable.patch).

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

Each figure comes from release 1.1's runs of the repaired base (runs/release_1_1.rst, section
The runs of the repaired base): sign-off figures from the release run of commit 23abf7e
with the release bars, which equal those recorded in runs/signoff.csv, and flat figures from
the project's flat timing check on the sign-off's netlists and parasitics. The flow's
results depend on its thread count, and these builds used 8.

| Target | Limit | Base revision | Starvation priority | Metal revision |
|---|---|---|---|---|
| Setup at SS 0.63 V 100 C with 5% OCV | 1.0 ns, 30 ps uncertainty | cluster +4.0 ps; top +24.8 ps; flat +24.7 ps | top +24.6 ps; flat +24.5 ps | top +24.8 ps; flat +24.7 ps |
| Hold at SS and FF | 8 ps uncertainty | cluster +7.8 ps; top +10.0 ps; flat +7.8 ps (FF) | top +10.0 ps; flat +7.8 ps (FF) | top +9.9 ps; flat +7.8 ps (FF) |
| Throughput | `lane_throughput` at least 0.995 | 1.0000 (8 components a cycle) | 1.0000 | 1.0000, and 1.0000 with merging off |
| Results bit-exact to the model | every beat | every beat of 12 runs, RTL and final netlists | the same | the same, merging on, off and switched |
| Skew across the hierarchy | at most 100 ps | 91.0 ps flat (SS) | 92.8 ps flat (SS) | 91.0 ps flat (SS) |
| Loop registers of the four clusters | at most 30 ps | 13.0 ps flat (SS), 14.8 ps (FF) | 12.7 ps flat (SS) | 13.0 ps flat (SS) |
| Request-grant loop | base at least 100 ps of slack, revisions one cycle | +224.4 ps flat, worst of all 16 pairs of clusters | +63.1 ps flat | +202.6 ps flat |
| Die outline | cluster 11,870 um2, top 141,004 um2 | cluster 11,869 um2; top's box 141,004 um2 (L of 105,753 um2) | the same | the same |
| Starting utilization in the cluster | 53% | 52.5% with the spares apart (36 um2, 0.5%) | the same cluster | the same cluster |
| Channels between clusters | at most 12 um | 11.496 um (floorplan check) | the same | the same |
| SLVT share | at most 25% of cells | of the placed cells: cluster 7.3%, top 7.9%, block 7.5% | top 8.2%, block 7.7% | top 7.9%, block 7.5% |
| Static IR drop | 2.5% a rail, shared as 0.5% in a cluster and 2.0% at the top | cluster 0.19%; top 1.69% (VDD) | top 1.69% (VDD) | top 1.69% (VDD) |
| Power at TT under the sustained workload (estimate) | none | cluster 32.0 mW; whole block 202.0 mW | whole block 202.1 mW | whole block 202.0 mW |
| Coefficient fetch | at most 6 cycles | 4 cycles by construction (doc/spec.rst) | the same | the same |
| Cells | cluster about 25,000, top about 20,000 of its own, block about 120,000 placed | at synthesis: cluster 21,559, top 39,320; placed with spares: cluster 26,260 (288 spares), top 61,043 (416 spares) | at synthesis: top 39,413; placed: top 61,207 | as the base; 23 spare cells connected |
| ECO: cells added, moved | at most 150, at most 400 | n/a | 202 added, 44 moved (cells not met) | 0 added, 0 moved (goals of 0) |
| Cluster databases across the ECO | unchanged | n/a | GDS, netlist, LEF and Liberty checksums equal before and after | the same cluster |

Against release 1.0 and release 1.1's first base (runs/viu_top_base_repair.rst, section
Figures):

| Figure | Release 1.0 | Release 1.1, first base | Release 1.1, repaired base |
|---|---|---|---|
| Request-grant loop, base, flat (worst pair) | +243.9 ps (between clusters) | +150.8 ps | +224.4 ps (all 16 pairs) |
| Loop at global route after the starvation netlist change | -68.8 ps | -237.9 to -266.6 ps | -204.8 ps |
| Cells added by the starvation ECO | 147 | 180 to 221 | 202 |
| Hold buffers at the top (of them, the route stage's) | 2,244 (807) | 4,381 (3,003) | 3,671 (2,610); 2,318 without those on the rf ports |
| Cluster's `rf_ready` setup, slow view | 104 ps | 146 ps | 105.4 ps (rise), 109.8 ps (fall) |
| `scan_in[6]` and `[7]` into cluster 3, setup in func | met (top WNS +24.0 ps) | -10.8 ps | not timed in func (no functional load, `make LEVEL-scan-input-check`); timed in shift |
| Flat setup against the cluster's own | +8.0 against +10.8 ps | -20.4 against +17.9 ps | +24.7 against +4.0 ps |
| `quad_valid`'s port buffer | present | removed by placement's repair | held (dont_touch) |
| Cluster wire length (sign-off figure) | 128,920 um | 132,686 um | 134,534 um |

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

Release 1.1's release run (commit 23abf7e, `make signoff THREADS=8 SIGNOFF_JOBS=4
SIGNOFF_FLAGS=--release` in a clean clone, runs/release_1_1.rst) gave SIGNOFF PASS for
`viu_cluster`, `viu_top-base` and `viu_top-metal`, with every own check passing, and SIGNOFF
FAIL for `viu_top-eco` on its one open item, the cells added by the starvation ECO, which
the release bars do not let stand. Release 1.1 is signed off for the cluster, the base and
the metal revision; the revision with starvation priority is signed off in release 1.0
only.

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
found at their causes and repaired (runs/viu_top_base_repair.rst): the spare groups'
placement, port buffers held through every repair, hold repair with the loop's reserve ahead
of setup repair, the scan inputs timed for setup in shift alone, the flat timing check timed
as sign-off times, and the cluster's interface held to a committed budget
(constraints/viu_cluster_budget.csv, `make viu_cluster-budget-check`); the top's drc item
run with two further draws of windows (seeds 2 and 3), both passing.

Open (signoff/pending): the revision with starvation priority adds 202 cells against the
limit of 150 on the repaired base (eight attempts, runs/viu_top_eco.rst).

What the drc item judged: ASAP7 has no sign-off deck, so `signoff` runs the flow's KLayout
deck on a draw of the die's 10 um windows (288 of 1,440 at the top, a fifth; 36 of 121 in
the cluster) and counts apart, without judging them, the markers of the rules that stock
blocks break too. At the top those fell in 15 rules: the grid vias' AUX.2 rules on V2, V4,
V5, V6 and V7, the cells' own M1.S.2, LIG.S.4-5, LIG.LISD.S.7, V0.S.1 and GATE.S.1, the
spacing rules M4.S.3 to M4.S.5 and M5.S.5, and M8.S.8 (144,488 to 147,777 markers a draw).
Three draws of the top's windows (seeds 0, 2 and 3) passed and together cover 410 of the
1,440 windows, mostly in the wire-dense band of the hub and crossbar; they are drawn in
runs/pictures/viu_top_drc_windows.png (runs/release_1_1.rst, section Review finding 5).

Noted: the register-file ports take 1,353 of the top's 3,671 hold buffers, put there by the
route stage's hold repair on global-route estimates, while on the final parasitics they would
meet hold by 33.3 ps without any; they cost area and power, not timing. The dispatcher's
control registers lie on a ring, so its two spare groups stand 22 um from the nearest of
them. Later repairs add and move cells round the arbiter's spare groups, which end within
4.3 um of a loop cell; no spare cell is on a loop path. The flow's own timing keeps the
router's default for gates whose inputs carry one signal, which reads such gates slower than
sign-off does, so the flow's figures err on the safe side there. The cluster's setup margin
at sign-off is +4.0 ps (release 1.0: +10.8 ps), and the flat skew 91.0 ps of the 100 ps
allowed. The cluster's mutant survivor 11, a clock gate held open, changes only power; the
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
constraint checks of both levels, the floorplan, pin and pin-order checks and the clock-gate
check, and ends with a pass/fail count.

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
