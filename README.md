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
northeast quarter, with the four clusters along the south edge. Release 1.1
(runs/release_1_1.rst) makes the base ready for changes in metal alone: its pins are a
committed input equal to release 1.0's, both levels carry spare cells, and the hub's inner
corner is kept a wiring channel. It delivers three revisions of the top: the base, the
revision with starvation priority (an ECO on the base's routed database, eco/starvation.patch)
and the metal revision with merge disable (a change in metal alone on the same database,
eco/merge_disable.patch). Release 1.1 is not signed off. The cluster passed its sign-off;
the base top misses setup by 10.8 ps on two scan inputs and has one input port without its
port buffer, the flat timing check misses setup by 20.4 ps inside a cluster, and the
revision with starvation priority added 221 cells against 150 (signoff/pending). Release 1.0
(runs/release_1_0.rst, commit 0f19c5d) remains the signed-off release of the base and the
revision with starvation priority, without spare cells. The RTL of the base revision is
frozen at commit dc325ae (doc/spec.rst).

## Targets and results

Each figure comes from the release 1.1 run unless the row names another run. Sign-off
figures are those of `signoff run`, flat figures those of the project's flat timing check on
the sign-off's netlists and parasitics.

| Target | Limit | Base revision | Starvation priority | Metal revision |
|---|---|---|---|---|
| Setup at SS 0.63 V 100 C with 5% OCV | 1.0 ns, 30 ps uncertainty | cluster +17.9 ps; top -10.8 ps (scan_in[6], [7]); flat -20.4 ps | top -11.7 ps (the base's scan inputs); flat -20.4 ps (inside cluster 1) | top -10.9 ps (the base's scan inputs); flat -20.4 ps (inside cluster 1) |
| Hold at SS and FF | 8 ps uncertainty | cluster +9.2 ps; top +9.8 ps; flat +21.5 ps (SS) | top +10.1 ps | top +9.8 ps |
| Throughput | `lane_throughput` at least 0.995 | 1.0000 (8 components a cycle) | 1.0000 | 1.0000, and 1.0000 with merging off |
| Results bit-exact to the model | every beat | every beat of 12 runs, RTL and final netlists | the same | the same, merging on, off and switched |
| Skew across the hierarchy | at most 100 ps | 77.8 ps flat (SS) | 84.7 ps flat (SS) | 77.9 ps flat (SS) |
| Loop registers of the four clusters | at most 30 ps | 11.3 ps flat (SS) | 12.3 ps flat (SS) | 11.3 ps flat (SS) |
| Request-grant loop | base at least 100 ps of slack, revisions one cycle | +150.8 ps flat between clusters | +51.9 ps flat between clusters | +150.8 ps flat between clusters |
| Die outline | cluster 11,870 um2, top 141,004 um2 | cluster 11,869 um2; top's box 141,004 um2 (L of 105,753 um2) | the same | the same |
| Starting utilization in the cluster | 53% | 52.5% with the spares apart (36 um2, 0.5%) | the same cluster | the same cluster |
| Channels between clusters | at most 12 um | 11.496 um (floorplan check) | the same | the same |
| SLVT share | at most 25% of cells | of the placed cells: cluster 5.2%, top 10.6%, block 7.1% | top 10.9%, block 7.2% | top 10.6%, block 7.1% |
| Static IR drop | 2.5% a rail, shared as 0.5% in a cluster and 2.0% at the top | cluster 0.17%; top 1.69% (VDD) | top 1.69% (VDD) | top 1.69% (VDD) |
| Power at TT under the sustained workload (estimate) | none | cluster 31.8 mW; whole block 200.6 mW | whole block 200.7 mW | whole block 200.6 mW |
| Coefficient fetch | at most 6 cycles | 4 cycles by construction (doc/spec.rst) | the same | the same |
| Cells | cluster about 25,000, top about 20,000 of its own, block about 120,000 placed | at synthesis: cluster 21,559, top 39,320; placed with spares: cluster 26,225 (288 spares), top 57,578 (368 spares) | at synthesis: top 39,413; placed: top 57,768 | as the base; 25 spare cells connected, 343 left |
| ECO: cells added, moved | at most 150, at most 400 | n/a | 221 added, 31 moved (not met) | 0 added, 0 moved (goals of 0) |
| Cluster databases across the ECO | unchanged | n/a | GDS, netlist, LEF and Liberty checksums equal before and after | the same cluster |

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

Closed in release 1.1: the pins of both levels as a committed input, equal to release 1.0's
(doc/pin_order.rst needs no new copy); spare cells at both levels (doc/spec.rst, section
Spare cells); the inner corner's wiring channel and the cluster pin rows routed clean; the
metal revision with merge disable, specified, modelled, tested on RTL with merging on, off and
switched, and laid out in metal alone with no cell added, moved or resized, proved equal to
its patched RTL; one GDS for one commit; the RTL of both earlier revisions compared at every
port of `viu_top` on the twelve bench runs (`make revision-compare-test`); the cluster's
sign-off.

Open (signoff/pending, runs/release_1_1.rst): the base top's setup miss of 10.8 ps on
`scan_in[6]` and `scan_in[7]` into cluster 3 and the `quad_valid` port without its buffer,
which the two revisions on the base share; the flat timing check's setup miss of 20.4 ps
inside cluster 1; the revision with starvation priority's 221 added cells against 150
(three attempts on the new base gave 191, 180 and 201, runs/viu_top_eco.rst). Noted: the
spare groups meant for the AHB-Lite and core registers were placed where those registers
stood in the first global placement, which ignores the ports, so they sit by the south edge
and cluster 1 instead (the metal revision's CTRL bit uses a spare flop 302 um from the AHB
registers, through three spare buffers). The top's hold buffers rose from 2,244 to 4,381 and
were not studied. The cluster's mutant survivor 11, a clock gate held open, changes only
power; the project's own clock-gate check catches it. The top's survivors 92 and 95 were
proved to change no output of their modules (runs/make_signoff1.rst). SRAM timing rests on a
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
