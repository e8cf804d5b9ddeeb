viu_top with starvation priority: the ECO on route 4's base
=============================================================

The revision with starvation priority is an ECO on the routed database of the base revision
as route 4 left it (runs/viu_top_route4.rst), which the flow of commit e1efd35 builds. It was
built with ``make viu_top_eco-final THREADS=4`` at commit 8854d1b, in a build whose base top
was route 4's (its stamps matched that commit's flow, so no stage of the base ran), and built
again after the stage's report line changed, with a byte-identical DEF. Its sign-off ran
with ``signoff run signoff/viu_top_eco.toml -j 6`` after the cluster's run of route 4's build.

.. image:: pictures/viu_top_eco.png
   :width: 640

Steps and figures
-----------------

Synthesis of the patched RTL now names the request-grant loop (constraints/viu_top_loop.sdc,
350 ps from the clusters' request pins to their grant pins). The clusters are black boxes in
synthesis, so without it the loop's logic was built for area, five gates and two inverters
deep on the new paths.

======================================================= ===================================
Step (flow/viu_top/eco.tcl)                             Figure
======================================================= ===================================
synthesis of the revision                               39,413 cells
netlist change taken on by the routed base               135 cells brought in, 8 of them flops
new inverters folded, new tie cells shared               8 and 6
new flops                                                two a free-running clock leaf, on
                                                         the top chain ahead of
                                                         ``u_arbiter.pointer_q[2]``
global route of the changed nets                         setup -154.1 ps, loop -68.8 ps
setup repair of the 110 cells on paths through the      setup +8.0 ps, loop +30.1 ps
new logic, by sizing and rebuilding, no buffers          (global-route estimates)
inverters folded and ties shared again                   3 and 3
detailed route                                           0 markers
routed repair (ECO_ROUTED_REPAIR)                        nothing to repair: setup +26.96 ps,
                                                         hold +8.07 ps
final, extracted                                         setup +26.9 ps, hold +8.1 ps, loop
                                                         +32.5 ps (cluster 0 to itself)
======================================================= ===================================

The routed repair found no setup or hold miss, so it changed nothing. No hold buffer was
added, so none sits on the loop's shared segment.

Sign-off
--------

::

   PASS  equiv        6 of 6 items passed
   PASS  frozen       5 of 5 items passed
   PASS  slack        36 of 36 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF FAIL viu_top-eco (not signed off): 30 passed; failed: record
        error run: runs/signoff.csv has no row for viu_top-eco

The only failure was the missing row of the table. The figures of the checks that give them
were then recorded with ``--only bench,size,placement,routing,power,slack,sdc,constrained,exceptions --record``
(build/so_eco_fig), and the revision's whole sign-off ran again in the release run.

==================================== =================== ===================
Figure                               base (route 4)      revision
==================================== =================== ===================
setup slack (sign-off, SS)           +24.0 ps            +25.7 ps
hold slack (sign-off, FF)            +8.1 ps             +8.1 ps
cells added / removed / resized      n/a                 147 / 23 / 52
cells moved                          n/a                 22
nets rerouted                        n/a                 654
static IR drop, VDD                  1.69 %              1.69 %
power (TT, estimate)                 200.5 mW            200.5 mW
mutants killed (control)             30/30 (18/20)       30/30 (18/20)
line / branch coverage               n/r                 100 % / 99.7 %
==================================== =================== ===================

The sign-off's goals are at most 150 cells added and at most 400 moved. The two mutant
survivors are 92 and 95, the same as the base's, which were proved to change no output of
their modules (runs/make_signoff1.rst). No mutant of this draw fell in the arbiter's new
logic, which ``make arb-eco-test`` covers.

Own checks on the revision (``make own-checks-eco``)
----------------------------------------------------

::

   PASS setup func slow: WNS 8.0 ps, TNS 0.0 ps
   PASS hold func fast: WNS 6.6 ps, TNS 0.0 ps
   PASS skew clk slow: 79.2 ps over 27266 clock pins with 21 of SRAMs, at most 100 ps
   PASS loop slow: worst pair u_cluster0 to u_cluster1, slack 69.5 ps, at least 0 ps
   PASS loop skew slow: 16.4 ps over 40 registers of 4 copies, at most 30 ps
   PASS chain 10: 2935 flops, 128 bits arrived after 2935 shifts, inverted
   PASS 27338 flops on 12 chains of 27338 scan flops, longest chain 2935

Flat timing passed in func and shift at SS and FF, scan shift passed through all 12 chains
(chain 10 holds the 8 new flops), and the four-state reset passed on the revision's RTL and
netlist. The loop's flat figure leaves out a cluster's path to itself.

Cluster databases
-----------------

The stage leaves the cluster alone. Its GDS, netlist, LEF and Liberty had these checksums
before the ECO stage ran and the same ones after it (first 16 hex digits of SHA-256):

::

   b2439d8a9c934d8e  build/viu_cluster/6_final.gds
   7a36ac4b5677437a  build/viu_cluster/6_final.v
   e0b8e66105c67b5a  build/viu_cluster/views/viu_cluster.lef
   4673f16ac7791ed7  build/viu_cluster/views/viu_cluster_fast.lib
   7e29047846a14368  build/viu_cluster/views/viu_cluster_slow.lib
   eb6c4ecacb8d62fd  build/viu_cluster/views/viu_cluster_typical.lib

``make viu_top_eco-final`` now writes both lists (build/viu_top_eco/cluster_before.sum and
cluster_after.sum) and fails if they differ.

Attempts
--------

Each attempt was judged on placed and globally routed estimates before any routing, by a
script that stops after the ECO's global route and repair.

============================================= ========= ========= ========= ==========
Attempt                                       Brought   Added     Setup     Loop
                                              in        after     (ps)      (ps)
                                                        repair
============================================= ========= ========= ========= ==========
committed RTL form, repair by sizing and       150       169       +2.9      +44.4
rebuilding (44 inverters and 11 tie cells
among the 150)
the same with buffering allowed                150       204       -3.8      +43.2
masked inputs in front of the base's round     141       193       -129.0    -118.1
robin, with kept nets at its borders
committed form, inverters folded and ties      150       165       +3.1      +12.5
shared
the same, repair by sizing only                150       139       -36.8     -25.8
synthesis timing the loop, folding, ties,      135       147       +8.4      +21.6
repair by sizing and rebuilding (taken)
============================================= ========= ========= ========= ==========

The hold padding of the base is not what limited the taken attempt: route 4 had moved it off
the loop's shared segment, and the repair needed no hold buffer.

Pin order
---------

Route 4 places its pins with the same constraints as route 3, but place_pins put 288 of the
890 pins in other places, so doc/pin_order.rst is written again from route 4's DEF. A base
with every pin where make signoff 1 had it (read back from the committed pin order) was
also built: it passed the top's sign-off timing (setup +23.3 ps, hold +7.9 ps), but the ECO
did not close on it. The first ECO brought in 143 cells, added 166 after repair, and its
routed database had 11 markers at the hub's inner corner, where extraction refused it. A
second, with each new cell first placed at the centre of the pins it connects, needed 143
cells on global-route estimates, but the incremental global route left an overflow of 43 near
the hub and the routed repair found 54 endpoints missing setup; it was stopped there. The base
stays route 4, with its own pin order.

Release run
-----------

The release run (runs/release_1_0.rst) built this revision again from a clean clone, byte
for byte the same DEF, and its whole sign-off with the release bars gave
``SIGNOFF PASS viu_top-eco: 31 passed``. Each sign-off drew its mutants once, with the
default seed; no second draw was run.

Release 1.1's base
------------------

Release 1.1's base adds spare cells at both levels, takes its pins from a file, keeps the
inner corner a wiring channel and puts the store's write-slot registers in the hub
(runs/release_1_1.rst). The ECO stage is the same, except that it leaves the spares alone:
its netlist keeps them as the base has them, new inverters never fold into a spare and new
tie cells never share a spare group's. Three attempts on the new base and the release run
missed the goal of 150 added cells.

========================================= ======== ======= ===== ========== ========== ==========
Attempt                                   Brought  Added   Moved Loop at    Loop at    Setup at
                                          in                     global rt. the end    the end
========================================= ======== ======= ===== ========== ========== ==========
b11: spares and committed pins            151      191     36    -237.9 ps  +33.8 ps   +5.6 ps
b13: with the corner channel and the      137      180     35    -266.6 ps  +27.2 ps   -16.5 ps
store's write-slot registers in the hub
b13, repair by sizing only, no rebuilt    137      201     36    -266.6 ps  +10.1 ps   -16.6 ps
cones (4 threads)
release 1.1 run (4 threads)               137      221     31    -258.1 ps  +42.6 ps   -3.8 ps
========================================= ======== ======= ===== ========== ========== ==========

Slacks are the flow's, at the slow corner, and the setup misses at the end are the base's
own, on ports into cluster 3. About 105 of the added cells come from the revision's netlist
in every attempt, as on release 1.0's base (135 brought in there), so the netlist change
itself is no larger. What differs is the loop right after it: 240 to 270 ps short at global
route, against 68.8 ps on release 1.0's base, and its repair then adds 60 to 115 cells
(rebuilt cones named remap, rebuffers and hold buffers). In the longest path the new and
rebuilt cells of the arbiter sit in the same order as on release 1.0's base, but with slower
transitions. Giving the repair sizing alone closed the loop with less margin and added more
cells, since the remaining misses were then mended across more stages. The cause of the
shorter loop was not found, and the miss stands in signoff/pending with the release run's
figure.

The repaired base
-----------------

The base was repaired at the causes of its losses (runs/viu_top_base_repair.rst): spares
placed from the timing-driven placement and clear of the loop, port buffers held, and the
reserved hold repair ahead of the setup repair. Attempts on its first build (b0e3186) and on
the final one (8574506), judged in a stage script of their own, full to the final database
unless a global-route figure is given:

============================================== ======= ======== ===== ========= ========= =========
Attempt                                        Base    Brought  Added Moved     Loop at   Setup at
                                                       in                       the end   the end
============================================== ======= ======== ===== ========= ========= =========
committed ECO stage                            b0e3186 121      185   45        +74.3 ps  +9.1 ps
the stage timed as sign-off's timer            b0e3186 121      179   40        +43.5 ps  +8.6 ps
(gates' joined inputs one by one)                                               (glob.)   (glob.)
base cells within 8 um of the new ones free    b0e3186 121      175   180       +34.0 ps  +18.8 ps
to move, for room next to their loads                                           (glob.)   (glob.)
no repair at global route, the routed repair   b0e3186 121      109   31        -8.8 ps   -110.5 ps
by sizing alone
global-route repair by sizing, pin swaps and   b0e3186 121      110   23        +37.5 ps  -112.0 ps
thresholds alone
synthesis with the refusal counts' cone        8574506 534      n/r   n/r       +85.1 ps  -2.6 ps
bounded at 350 ps                                                               (glob.)   (glob.)
committed ECO stage                            8574506 152      202   44        +49.8 ps  +19.1 ps
no repair at global route, the routed repair   8574506 152      159   28        -26.2 ps  -122.9 ps
with buffers, three rounds
============================================== ======= ======== ===== ========= ========= =========

Timing the stage as sign-off's timer changed the loop at global route by 0.4 ps, so the
router's extra delay on joined inputs is not what the repair spends its cells on. Room
beside the new cells did not help either: the loop at global route stayed at -107.0 ps. What
the revision's logic needs is about 110 ps on the paths from the new refusal counts through
the grant logic to the store's final registers and on the loop itself, which sizing alone
does not give (about -110 ps left) and which the committed repair closes with 50 to 65
added cells. The count that comes in before any repair depends on how much of the base's
arbiter logic the base's own repairs rebuilt: 135 on release 1.0's base, 121 on b0e3186 and
152 on the final base, where the route stage rebuilt 96 cones. Bounding the refusal counts'
cone in synthesis rebuilt far more of the arbiter (534 cells brought in). The goal of 150
added cells is missed on the repaired base by 52 cells, and the miss stays in
signoff/pending with the release run's figure.

The current base, whose flow repairs hold from ``scan_en`` (runs/signoff_scan_timing.rst), was
not given a new attempt. Its committed ECO stage brings in 153 cells with the netlist, reads
-236.2 ps on the loop at global route over all 16 pairs, and ends with 229 cells added and 41
moved, setup +8.5 ps at sign-off and a loop of +50.3 ps (flat, cluster 0 to cluster 3), so
the miss is now 79 cells.
