Release 1.1
===========

Release 1.1 makes the base ready for changes in metal alone, lays the revision with
starvation priority on the new base again and adds the first metal-only change, the metal
revision with merge disable. Its first run (commit 58971c7, section The first run) lost
margin against release 1.0 in the loop, the clusters' interface and the hold repair. The
repaired base (commit 8574506) takes that back at the causes (runs/viu_top_base_repair.rst),
and its runs follow. Its release run, ``make signoff`` with the release bars in a clean clone of
commit 23abf7e, gave SIGNOFF PASS for the cluster, the base and the metal revision. The
revision with starvation priority fails the release bars on its one open item alone, 202
cells added against the limit of 150 (signoff/pending), which a release may not leave open,
so release 1.1 is signed off for the cluster, the base and the metal revision, and not for
the revision with starvation priority.

The runs of the repaired base
-----------------------------

The flow of the repaired base is that of commit 8574506; later commits change the make
rules of the sign-off runs, checks, documents and records, and no input of a stage. Two
builds were made on 2026-12-21, both at 8 threads, on a machine whose ``build/`` had been
emptied:

- In the project's checkout, from 11:42 UTC: ``make viu_cluster-final viu_cluster-views
  viu_top-final viu_top_eco-final viu_top_metal-final`` with the metal revision's netlist,
  then ``signoff run signoff/viu_cluster.toml -j 4 --record`` and, for the base and both
  revisions, ``signoff run ... -j 4 --record --only
  bench,size,placement,routing,power,slack,sdc,constrained,exceptions``, which wrote the
  figures of runs/signoff.csv (commit 23abf7e). Own checks ran there with ``make
  own-checks``, ``make own-checks-eco arb-eco-test`` and ``make own-checks-metal``, the
  hand-off views with ``make handoff``, and the top's drc item twice more with ``--seed 2``
  and ``--seed 3``, each in its own ``--out``.
- The release run, in a clean clone of commit 23abf7e beside the locked limits, with an
  empty ``build/``, from 12:47 UTC: ``make signoff THREADS=8 SIGNOFF_JOBS=4
  SIGNOFF_FLAGS=--release``, which runs the cluster's sign-off beside the top's flow and then
  the three revisions side by side, each with its own checks.

The two builds' final GDS files of the cluster, the base and both revisions are byte for
byte alike, as are the base's final DEFs. The flow's own figures: top setup +19.2 ps and loop
+209.9 ps at the flow's final, the ECO stage's 202 cells added and 44 moved.

.. image:: pictures/viu_top_release_1_1.png
   :width: 640

Sign-off of the release run
~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

   SIGNOFF PASS viu_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS viu_top-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS viu_top-metal: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF FAIL viu_top-eco (not signed off): 30 passed; failed: goals; not applicable: antenna, rebuilt, faults

The revision with starvation priority's one failure::

   fail cells_added: 202 (at most 150) [open: 202 cells added on the repaired base (commit 8574506), ...]

Each record check passed: every main figure equals the recording runs' figures in
runs/signoff.csv.

====================================== ================ ================ ================ ======================
Figure                                 viu_cluster      viu_top-base     viu_top-eco      viu_top-metal
====================================== ================ ================ ================ ======================
setup slack, SS                        +3.96 ps         +24.8 ps         +24.6 ps         +24.8 ps
hold slack, worst corner               +7.8 ps          +10.0 ps         +10.0 ps         +9.9 ps
static IR drop, VDD                    0.19 %           1.69 %           1.69 %           1.69 %
power at TT, workload (estimate)       32.0 mW          202.0 mW         202.1 mW         202.0 mW
placed cells (spares included)         26,260 (288)     61,043 (416)     61,207 (416)     61,043 (416, 23 used)
cells at synthesis                     21,559           39,320           39,413           39,325
wire length                            134,534 um       909,044 um       911,586 um       909,427 um
clock skew                             58.5 ps          42.2 ps          44.1 ps          42.2 ps
====================================== ================ ================ ================ ======================

Own checks
~~~~~~~~~~

In the project's checkout, on the sign-off's netlists and parasitics of the recording runs,
every own check passed on each revision. The flat timing check::

   PASS setup func slow: WNS 24.7 ps, TNS 0.0 ps
   PASS hold func fast: WNS 7.8 ps, TNS 0.0 ps
   PASS skew clk slow: 91.0 ps over 27450 clock pins with 21 of SRAMs, at most 100 ps
   PASS loop slow: worst pair u_cluster3 to u_cluster0, slack 224.4 ps, at least 100 ps
   PASS loop skew slow: 13.0 ps over 40 registers of 4 copies, at most 30 ps

The check then judged the loop over the 12 pairs of two different clusters; the loop figures
of this record are those (runs/signoff_scan_timing.rst judges all 16).
The revision with starvation priority reads setup +24.5 ps, loop +63.1 ps (at least 0),
skew 92.8 ps and loop-register skew 12.7 ps; the metal revision setup +24.7 ps, loop
+202.6 ps, skew 91.0 ps and loop-register skew 13.0 ps; hold at FF is +7.8 ps in all three.
The scan check traced and shifted the 12 chains of the top (longest 2,945 flops) and the
cluster's 2 (2,322 and 2,327); the four-state runs passed on the RTL and the final netlists
of each revision; the floorplan checks gave the L of 105,753 um2, channels of 11.496 um and
the cluster's starting utilization of 52.5% with the spares apart; the targets check gave
SLVT shares of 7.3% in the cluster, 7.9% at the top (8.2% in the revision with starvation
priority) and 7.5% for the block (7.7%); the clock-gate check, the scan input checks of each
level and revision, and the cluster's interface budget (22 of 22 rows) passed. ``make
arb-eco-test`` passed on three draws, and ``make revision-compare-test`` found the RTL of the
two earlier revisions equal at every port in every cycle of the twelve bench runs. The pin
and pin-order checks and their tests ran in ``make ci``. ``make handoff`` wrote the views of
the three revisions and of the cluster, and found each revision's 890 pins in the order of
doc/pin_order.rst. In the release run, each revision's own checks ran
again after its sign-off, on that run's netlists and parasitics, and passed; ``make
signoff`` exited 2 there, on the revision with starvation priority's sign-off alone.

Spare groups
~~~~~~~~~~~~

Every focus group stands within 7.2 um of its registers' centroid, and all but the
dispatcher's within 5.9 um of the nearest of its registers (runs/viu_top_base_repair.rst,
section Focus groups, by ``make spare-focus``). No spare cell is on a request-grant path.

Review finding 5
~~~~~~~~~~~~~~~~

ASAP7 has no sign-off deck. The drc item runs the flow's KLayout deck on a draw of the die's
10 um windows, a fifth of them at the top (288 of 1,440) and 36 of the cluster's 121, and
counts apart, without judging them, the markers of the rules that stock blocks break too.
The top's drc item ran three times on the same GDS: in the release run (seed 0), and with
``signoff run signoff/viu_top.toml --only drc --seed 2 -j 3 --out build/signoff_drc_seed2``
and the same with ``--seed 3`` in the project's checkout, whose GDS is byte for byte the
release run's. Each passed: 0 markers in the judged rules.

============ ================= ======================== =========================
Draw         Windows           In the notch (tap only)  Markers in unjudged rules
============ ================= ======================== =========================
seed 0       288 of 1,440      19                       144,488
seed 2       288 of 1,440      21                       144,740
seed 3       288 of 1,440      17                       147,777
============ ================= ======================== =========================

The unjudged markers of all three draws lie in the same 15 rules: the grid vias' AUX.2 rules
on V2, V4, V5, V6 and V7, the cells' own M1.S.2, LIG.S.4-5, LIG.LISD.S.7, V0.S.1 and
GATE.S.1, the spacing rules M4.S.3 to M4.S.5 and M5.S.5, and M8.S.8. ``scripts/drc_windows.py``
draws the windows (runs/pictures/viu_top_drc_windows.png: seed 0 red, seed 2 blue, seed 3
green, each inset a little further, on the die's outline; a window in the notch holds only
its nearest tap and is counted, not drawn). The draws favour the wire-dense band of the hub
and the crossbar: seeds 0 and 2 share 184 windows, 0 and 3 share 182, 2 and 3 share 194, and
all three together cover 410 of the 1,440 windows, with few in the clusters' interiors and
the SRAM stacks' own area.

.. image:: pictures/viu_top_drc_windows.png
   :width: 640

Metal revision
~~~~~~~~~~~~~~

The metal stage took 23 spare cells. The new register of the AHB-Lite ``CTRL`` bit is
``spare21_flop_1`` on ``hclk``, 2.8 um from the nearest AHB-Lite register
(``u_ahb.scratch_q[12]``) and 7.0 um from the AHB-Lite registers' centroid (302 um in the
first run). One new connection reaches more than 60 um from its driver, the new register's
output to the inverter ``spare15_inv_1`` at the synchronizer, 172.8 um away, and goes through
``spare21_buf_0``, because the synchronizer's flops on ``clk`` must stand by the arbiter they
feed. ``python3 scripts/def_layers_compare.py`` on the base's and the revision's final DEFs
of the checkout's build found no component changed, 47 nets with changed connections and 16
other nets moved by the router, with shapes changed on M2 to M7 and V1 to V6::

   layer  shapes  nets        layer  shapes  nets
   V1        192  48          V4         66  13
   M2        370  53          M5         61  17
   V2        338  53          V5         40  12
   M3        315  54          M6         56  14
   V3        140  39          V6         48   9
   M4        118  41          M7         25   9

V7, M8, V8 and M9 are held to the base by the frozen check.

One attempt kept the change to fewer layers, in a trial on an identical build of the base
earlier on 2026-12-21: the changed nets were routed with ``set_net_routing -layers M2-M4``.
It routed with 0 markers, setup +19.2 ps and loop +196.8 ps by the flow, but M5 to M7 and V4
to V6 still changed, since the old wiring of nets that only gained a load was removed and
routed again, and 21 other nets moved (by a scratch comparison of that session, which read
17 where the script above reads 16 on the committed stage). It was not taken.

Revision with starvation priority
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO stage brought in 152 cells with the revision's netlist, added 202 and moved 44
against the base's routed DEF (limits 150 and 400); setup +19.1 ps and loop +49.8 ps by the
flow. The goal of 150 cells stays in signoff/pending with the eight attempts of
runs/viu_top_eco.rst.

Not run
~~~~~~~

The route stage's hold estimates, which put 1,353 hold buffers on the register-file
ports where the final parasitics need none, were not changed. The dispatcher's focus groups
were not placed from their nearest registers. The spare groups' clock drivers are not
checked by a script of the project's own (review row 21). The fewer-layers attempt of the
metal revision was not taken. No attempt on the starvation ECO's cell count was made
beyond the eight of runs/viu_top_eco.rst.

The first run
-------------

The cluster and the base top were built and judged in a clean clone of commit 58971c7
(/work/rel11, beside the locked limits, so that the lock item is judged) with an empty
``build/``: ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``. The release bars refuse
``--record`` ("CI and releases compare figures with the record; write it in a run of your
own"), so this run records the figures and gives the sign-off's verdicts without the release
bars, and no run with ``--release`` followed. The revision with starvation priority and the
metal revision were then built from copies of that clone's base databases and judged in
clones of their own, side by side at 4 threads: ``make signoff-eco`` in a clone of commit
33a090c and ``make signoff-metal`` in a clone of commit fce0bdf. Those commits change
documents, records, the metal stage and the make rules of the metal revision only, and no
input of the base's stages, so the base databases stand for both (the stamps of every base
stage matched). Runs started 2026-12-21 05:08 UTC (base) and 06:21 and 06:40 UTC (the
revisions).

Sign-off of the first run
~~~~~~~~~~~~~~~~~~~~~~~~~

::

   SIGNOFF PASS viu_cluster: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL viu_top-base (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF FAIL viu_top-eco (not signed off): 27 passed; failed: slack, electrical, goals; not applicable: antenna, rebuilt, faults, record
   SIGNOFF OPEN viu_top-metal (not signed off): 28 passed; open: slack, electrical; not applicable: antenna, rebuilt, faults, record

The base top's two failures::

   fail port_buffers: 1 ports meet logic with no buffer or pad between: quad_valid
   fail setup/func/SS: -0.01084 ns (at least 0), scan_in[6] to u_cluster3/scan_in[0]; 2 of 21438 endpoints miss, by 0.01939 ns in all

====================================== ================ ================ ================ ======================
Figure                                 viu_cluster      viu_top-base     viu_top-eco      viu_top-metal
====================================== ================ ================ ================ ======================
setup slack, SS                        +17.9 ps         -10.8 ps         -11.7 ps         -10.9 ps
hold slack, worst corner               +9.2 ps          +9.8 ps          +10.1 ps         +9.8 ps
static IR drop, VDD                    0.17 %           1.69 %           1.69 %           1.69 %
power at TT, workload (estimate)       31.8 mW          200.6 mW         200.7 mW         200.6 mW
placed cells (spares included)         26,225 (288)     57,578 (368)     57,768 (368)     57,578 (368, 25 used)
cells at synthesis                     21,559           39,320           39,413           39,325
clock skew                             49.0 ps          30.0 ps          35.9 ps          30.0 ps
====================================== ================ ================ ================ ======================

The quad_valid port lost its buffer in the placement's timing repair of the rebuilt top; a
finish step that puts a buffer on such a port was tried on the routed base and buffered it,
and is not yet in the flow. The scan inputs 6 and 7 cross the die from the west edge to
cluster 3 over about 430 um behind their 500 ps budget in mode func. The routed repair left
them at -3.6 ps by the flow's own extraction; a repair aiming 10 ps above zero reached
-4.6 ps and added 1,161 repeaters elsewhere, and was not taken. The rebuilt cluster's
``rf_ready`` setup in its slow view rose from 104 ps to 146 ps, which first made
``rf3_ready`` miss by 16.3 ps through four buffers over 30 um; the finish stage now keeps
only the port buffer on such a chain (commit 58971c7), which took it off the list.

Own checks of the first base
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Scan (12 chains traced and shifted, the cluster's 2), the four-state runs of the RTL and the
top's netlists, the floorplan checks of both levels, the targets (SLVT share 10.6% at the
top, 5.2% in the cluster, 7.1% for the block, die 105,753 um2) and the clock-gate check
passed. The flat timing check failed in func at the slow corner::

   FAIL setup func slow: WNS -20.4 ps, TNS -83.2 ps
   PASS hold func slow: WNS 21.5 ps, TNS 0.0 ps
   PASS skew clk slow: 77.8 ps over 27444 clock pins with 21 of SRAMs
   PASS loop slow: worst pair u_cluster0 to u_cluster3, slack 150.8 ps, at least 100 ps
   PASS loop skew slow: 11.3 ps over 40 registers of 4 copies

The worst path lies inside cluster 1, from ``u_mul_x.stage1_sum[0]`` to
``u_mul_x.stage2_round_up``, with the capture clock 63 ps earlier than the launch in the
flat clock tree. The cluster's own sign-off read +17.9 ps on its paths.

Base for tapeout
----------------

Release 1.1's base differs from release 1.0's in four ways, each made to let later changes
be made in metal alone. The trial runs are named by their build folder (b11 to b13), and
the release run is that of runs/release_1_1.rst.

Pins as an input
~~~~~~~~~~~~~~~~

flow/viu_cluster/pins.tcl and flow/viu_top/pins.tcl are written by scripts/write_pins.tcl
from release 1.0's routed DEFs, and the floorplans place every pin from them. The floorplan
DEFs of both levels came out byte for byte those of release 1.0, and ``make LEVEL-pin-check``
found 0 of 644 cluster pins and 0 of 890 top pins apart from the files. ``make
pin-check-test`` moves ``req_grant`` 0.096 um and requires the check to fail::

   FAIL pins: 1 of 644 ports differ from the file: req_grant

With the hub moved (a trial with ``hub_corner_clearance`` 8.1 um instead of 5.4 um) the old
floorplan moved 285 of the 890 pins, and the new one none.

Spare cells
~~~~~~~~~~~

The groups of the specification (section Spare cells) are placed after the first global
placement. The cluster's 288 cells are not counted in its starting utilization, which the
floorplan check reads as 52.5%, with the spares 36 um2 (0.5%) apart.

=========== ====== ====== ======== =========================== ==============================
Level       Groups Grid   Cells    Area                        Share of the placed cell area
=========== ====== ====== ======== =========================== ==============================
viu_cluster 18     14     288      36.2 um2                    0.99%
viu_top     23     14     368      46.3 um2                    0.62%
=========== ====== ====== ======== =========================== ==============================

The placed-design check of CI found the cluster's first spares with their supply pins
unconnected (576 pins), and the insertion now joins them to the supply nets.

The inner corner
~~~~~~~~~~~~~~~~

The study behind the change read the congestion, the router markers of the failed ECO runs
of release 1.0, the hold buffers and the clock arrivals. Every marker of those runs lay
within 2 um of the inner corner, in the 1.08 um margin with no rows between the core edge
and the notch, on 113 nets: 65 carry SRAM read data into the crossbar's word registers and
23 the crossbar's select, and only one touches a hold buffer. The crossbar's read-data
logic (6,099 cells) is unnamed after synthesis, so only 70 of its cells were in the hub,
while the word registers of clusters 2 and 3 sit under the notch. Their read data turns
round the corner, where the notch takes tracks that the global router counts. Of the hold
buffers, 3 stood within 10 um of the corner, and skew between the clusters and the top's
registers accounted for 56 of 2,244, so neither the hold repair nor the tree's balance was
the cause.

The fix keeps the corner a wiring channel. A soft placement blockage holds the rows beside
the corner and the strip between the hub and the core's edge under the notch to 20%, and
the global route derates M2 to M7 by 0.3 in two 12 um windows at the corner. The store's
registers of the waiting setup write join the hub, because the arbiter reads their block and
wait count in every cycle.

================================================== ================ =====================
Inner corner                                       Release 1.0      Release 1.1
================================================== ================ =====================
wires across x = 236.52 within 6 um of the corner  313 (66 to 96%)  192 (35 to 83%)
wires across y = 149.04 within 6 um of the corner  304 (53 to 97%)  242 (34 to 86%)
routed M7 tile south-west of the corner            85%, rank 93     66%, rank 344
global route, 4 x 4 um marker spot                 58.3%            50.2% (derated)
global route, 60 x 60 um at the corner             41.1%            44.7% (derated)
global route, hub region                           41.6%            50.5% (derated)
placed density, 12 x 12 um at the corner           38.7%            9.6%
placed density, strip above the hub                28.3%            14.8%
hold buffers, whole top                            2,244            4,381
hold buffers within 10 um of the corner            3                0
router markers after routing                       0                0
================================================== ================ =====================

The global-route figures are net demand over free capacity in OpenROAD's global route of
each base's placed database. Release 1.1's are taken with the route stage's derating
applied, and its demand is divided by the capacity without it, because the saved gcell grid
does not carry the adjustment. Without the derating the marker spot reads 59.6% and the
60 x 60 um window 42.8%, so the blockage alone moves little of the global plan, and the
derating moves demand from the corner into the hub, whose M4 and M6 rose from 66% and 56%
to 79% and 78%. The hold buffers nearly doubled: the route stage's last hold repair
inserted 2,809 against 797 in release 1.0. Their cause was not studied.

Cluster pin rows
~~~~~~~~~~~~~~~~

Every top built against a rebuilt cluster abstract left 16 router markers that two
detailed routes and the routed repair never cleared, at the same pin pair of each cluster's
north edge (``dsp_data[61]`` beside ``coef_data[344]``, or ``[312]`` in the mirrored
copies). The hub pins there are 24 x 84 nm M5 shapes 96 nm apart, and one M6 track crosses
them. When both nets take a V5 at the pin onto that track, their landings break the M6
end-of-line rules. The pin sections of the two abstracts are byte for byte alike, and only
the M5 obstruction over the cluster's interior decides, through the global route, whether
two neighbours are paired on the track: with release 1.0's M5 obstruction the rebuilt base
routed clean, with any other layer's it did not. flow/viu_top/pin_knots.tcl blocks V5 over
the pins of the marker nets for one more call, so that those nets leave their pins on M5,
and removes the blockages. In the release run it took the 16 markers to 0.

Revision with starvation priority in the first run
--------------------------------------------------

The ECO stage ran on the release base in its own clone at 4 threads and added 221 cells and
moved 31 against the base's routed DEF, against the limits of 150 and 400. Its loop closed
(+42.6 ps by the flow), and its frozen check (clock tree, pins, pin order, outline) and its
equivalence with the patched RTL passed. The attempts on the new base and their figures are
in runs/viu_top_eco.rst. The cluster's GDS, netlist, LEF and Liberty had the same checksums
before and after the stage. Its slack and electrical failures are the base's (scan_in[6] and
[7], quad_valid); it was judged in a clone made before those items were entered in
signoff/pending, so its verdict reads FAIL rather than OPEN. Its own checks passed but the flat
timing, which reads the base's -20.4 ps inside cluster 1 (loop +51.9 ps flat between
clusters, skew 84.7 ps, loop-register skew 12.3 ps, SLVT 10.9% at the top); the scan check
traced and shifted 12 chains, the four-state runs passed on its RTL and netlist, ``make
arb-eco-test`` passed on three draws, and ``make revision-compare-test`` found the RTL of both
revisions equal at every port in every cycle of the twelve bench runs.

Metal revision in the first run
-------------------------------

The metal stage took 25 spare cells and connected them to nets of the base that it found
by their function: the fabric write with the register index's bit 0, the index's bit 1,
hwdata[1], hresetn, haddr[2] and [3] and their complements, the fabric access and update
terms, the two read-data flops' inputs, and the compare of address bit 0 of each pair of
clusters. 49 nets gained or lost a pin,
and 27 lost their wires and were routed again; the route closed with no marker. No cell was
added, removed, moved or resized, which the stage itself checks before it writes the
database and the sign-off's goals and frozen check confirm.

The nearest spare flop on ``hclk`` stood 302 um from the AHB-Lite registers, because the
AHB-Lite focus groups were placed where those registers stood in the first global placement,
which ignores the ports (section Base for tapeout). The first sign-off of the revision found
the new register's QN and D nets over the slew and load limits (0.93 ns against 0.32 ns, and
53.8 fF against 46.1 fF). The stage now sends a new connection that reaches more than 60 um
from its driver through the spare buffer nearest the driver, and took three buffers for it.

Its sign-off is OPEN on the base's two pending items alone. The goals (0 cells added,
0 moved) and the frozen check (base layers, clock tree, pins, pin order, outline, and V7,
M8, V8 and M9) passed, 62 nets were routed anew by the sign-off's count, and its netlist was
proved equal to the patched RTL (equiv, and rtl on the design's Verilog). The crossing check
found the new synchronizer, a spare flop on ``hclk`` into two spare flops on ``clk``, under
its entry. The bench read ``bench_lane_throughput`` 1.0 and
``bench_lane_throughput_merge_disabled`` 1.0, with line and branch coverage and the mutants
passed.

Its own checks passed but the flat timing, which reads the base's -20.4 ps inside cluster 1:
the scan check traced and shifted the 12 chains, the three functional spare flops in them,
the four-state runs passed on its patched RTL and its netlist, SLVT stays 10.6% at the top,
and the flat loop has +150.8 ps between clusters with 11.3 ps of loop-register skew.

Shapes changed on M1 to M7 and V1 to V6: the change's own wires and the neighbouring wires
that the router moved. V7, M8, V8 and M9 are held to the base by the frozen check. A trial
that planned the new wires on M2 to M4 alone changed the same layers, and one that limited
the detailed route to M4 routed 15,846 nets anew and was dropped.

Not run in the first run
------------------------

``make handoff`` was not run for that build, so the hand-off views of the three revisions
were not written; the pins of every revision were held to the committed file by the
floorplan and pin checks instead. No sign-off run with ``--release`` was made. The trials
b11 to b13 ran the flow alone, with no sign-off. The spare groups' clock drivers were not
checked by a script of the project's own (review row 21).
