Release 1.1 base: the losses against release 1.0 at their cause
================================================================

Release 1.1's first base (commit 58971c7, runs/release_1_1.rst) changed no function of the
base, yet it came out worse than release 1.0's (commit 0f19c5d) on every figure that the
request-grant loop, the clusters' interfaces and the hold repair decide. Both builds were
kept whole, and each figure below was measured on them in sessions that load a stage's
database with its own commit's flow setup and that reproduce the flow's own reports to the
picosecond (the loop's 6_final reports of both releases, 238.1 ps and 140.2 ps). The repaired
base is the build of commit 8574506, whose stamps match that commit's files.

Figures
-------

Flow figures come from each build's own stage reports, flat figures from the project's
flat timing check. The loop's figure is the worst of all sixteen pairs of clusters, a
cluster to itself included.

=============================================== ============= ============= ==============
Figure                                          Release 1.0   Release 1.1   Repaired base
=============================================== ============= ============= ==============
request-grant loop, flow's final, worst pair    +200.9 ps     +140.2 ps     +209.9 ps
loop at global route after the starvation       -68.8 ps      -237.9 ps     -204.8 ps
netlist change
cells brought in, added by the starvation ECO   135, 147      n/r, 221      152, 202
hold buffers at the top (route stage)           2,244 (807)   4,381 (3,003) 3,671 (2,610)
hold buffers at the top without the rf ports    2,244         3,583         2,318
cluster's rf_ready setup, slow view (rise/fall) 106.7/104.8   148.1/154.2   105.4/109.8
scan_in[6] into cluster 3, setup in func,       +50.1 ps      -5.3 ps       not timed in
flow's final                                                                func
flat setup inside a cluster (mul_x stage 1 to   +78.2 ps      -20.4 ps      check's WNS
stage 2), the check's timer                                                 +24.7 ps
quad_valid's port buffer                        present       removed       held
cluster wire length                             128,920 um    132,686 um    134,534 um
=============================================== ============= ============= ==============

Request-grant loop
------------------

On release 1.1's worst path (cluster 0's ``req_addr[4]`` to cluster 3's grant) the same
seven logic cells took the same route in release 1.0 with 321.1 ps of slack, and 140.2 ps in
release 1.1. The 180.9 ps went to the repeaters between the request pin and the logic
(+100.9 ps, two became three), to the logic (+64.1 ps: slower thresholds, and the last OR4
driving a 72 um net of 19.3 fF where release 1.0's drove 4.6 fF) and to clocks, setup and the
grant side (+15.9 ps). The repeaters' history in the stage databases gives the step:

- the tree stage's setup repair of release 1.1 removed 2,269 buffers (release 1.0's removed
  none), among them the two around the pin, which left one repeater 86 um from the pin
  driving ten loads;
- the routed repair of the finish step then found 488 long wires and 112 slew misses (183 and
  42 in release 1.0), and its first design repair added the two repeaters on the path. The
  routed setup before that repair was -21.4 ps, against +26.9 ps in release 1.0.

Release 1.1's spare groups had been inserted from the first global placement, which ignores
the ports, and fixed before the timing-driven placement: six of the 23 groups stood within
10 um of a cell on the worst 200 loop paths, the arbiter's three among them, and the
AHB-Lite and core-register groups by the south edge, 149 um from the nearest AHB-Lite
register. The repaired base places the groups after the timing-driven placement, at least
4 um from every cell on the request-grant paths (3 um in the cluster), and fixes them before
the repairs and the tree (doc/spec.rst, section Spare cells). Its first build (b0e3186)
brought the flow's loop report to +224.3 ps, but the worst pair that the report left out, a
cluster to itself, read +174.0 ps: nine hold buffers sat on 187 of the worst 200 loop paths
and cost them 75 to 100 ps. Eight were put there by the route stage's setup repair, which
mends the hold misses that it finds without the loop's hold reserve of 200 ps. The tree and
route stages now run the reserved hold repair ahead of the setup repair, and the worst 200
loop paths carry no hold buffer (+209.9 ps, every pair).

Against release 1.0's same path the repaired base is still 88.9 ps slower: the logic cells
33.1 ps (two LVT cells and smaller drives), a repeater inside the logic 41.6 ps and the
cluster's clock to ``req_addr[3]`` 18.1 ps. Release 1.0's worst pair of all sixteen,
cluster 0 to itself at +200.9 ps, is exceeded.

Focus groups
~~~~~~~~~~~~

``make spare-focus`` (scripts/spare_focus_report.tcl) measures each focus group of the final
databases of the repaired base, built at 8 threads in the session of 2026-12-21 from 11:42
UTC: the distance from the middle of the group's 16 cells to its registers' centroid and to
the nearest of its registers, and the count of its registers within 20 um.

=========== ================ ======= ======== ======= ========== =================================
Level       Focus            Group   Centroid Nearest Within 20  Nearest register
=========== ================ ======= ======== ======= ========== =================================
viu_top     arbiter, ports   spare17 6.1 um   4.3 um  56 of 56   ``u_bank0.port_read_q``
viu_top     arbiter, ports   spare18 6.0 um   1.2 um  56 of 56   ``u_bank0.port_word_q[0]``
viu_top     arbiter, ports   spare19 7.2 um   2.1 um  56 of 56   ``u_bank1.port_word_q[3]``
viu_top     AHB-Lite         spare20 5.9 um   2.4 um  90 of 93   ``u_ahb.scratch_q[21]``
viu_top     AHB-Lite         spare21 6.0 um   1.8 um  86 of 93   ``u_ahb.scratch_q[12]``
viu_top     core registers   spare22 6.2 um   1.7 um  170 of 239 ``u_core_regs.rdata_q[3]``
viu_top     core registers   spare23 6.1 um   5.1 um  172 of 239 ``u_core_regs.rdata_q[3]``
viu_top     dispatch control spare24 6.0 um   22.6 um 0 of 184   ``u_dispatch.token_group[18][1]``
viu_top     dispatch control spare25 6.2 um   21.6 um 0 of 184   ``u_dispatch.token_group[18][1]``
viu_cluster request          spare14 3.6 um   4.7 um  10 of 12   ``u_request.req_addr_q[5]``
viu_cluster request          spare15 3.8 um   5.9 um  10 of 12   ``u_request.req_addr_q[3]``
viu_cluster sequencer        spare16 4.1 um   5.0 um  16 of 47   ``u_sequencer.flat_q[2]``
viu_cluster sequencer        spare17 4.1 um   2.3 um  27 of 47   ``u_sequencer.attr_q[1]``
=========== ================ ======= ======== ======= ========== =================================

In release 1.1's first base the AHB-Lite groups stood 149 um from the nearest AHB-Lite
register; they now stand within 2.4 um. The dispatcher's control registers lie on a ring
round their centroid, with none within 20 um of it, so its two groups, placed on the ring
of 6 um that the specification gives, stand 22 um from the nearest of them. A group placed
from the nearest register rather than the centroid would serve such a spread focus better;
that was not tried.

Later repairs still move and add cells around the groups, so that three of the arbiter's
groups stand within 4.3 um of a loop cell in the final database (spare17 to spare19), and
spare09 2.0 um from a repeater that the route stage added after the groups were fixed. No
spare cell is on a loop path.

Hold buffers
------------

Sorted by the paths that they pad (from which unit to which unit, pin or port):

========================================= ====== ====== ======== =============================================
Group                                     1.0    1.1    Repaired What set the requirement
========================================= ====== ====== ======== =============================================
store to the bank SRAMs' write data        570   1,927  706      SRAM hold of 50 ps plus the SRAM clock against
                                                                 the store's registers: 41 ps late in 1.1, on
                                                                 time again in the repaired base
cluster ``rf_*`` outputs to the rf ports   0     800    1,353    port budget of 0 ps from the mean clock
                                                                 arrival, which trails the clusters' clock pins
                                                                 by 162.9 ps at FF (135.3 ps in 1.0)
``setup_data`` to the store                320   294    474      port budget, route-stage estimates
dispatch register to register              254   507    315      skew at the route stage's estimates
``req_addr`` to the bank registers         14    101    47       skew at the route stage's estimates
========================================= ====== ====== ======== =============================================

Without the register-file ports the repaired base pads 2,318 paths, near release 1.0's 2,244.
The register-file ports take 1,353: the route stage's hold repair, on global-route
estimates, put a median of three buffers on each of them, and the second hold repair after
the setup repair added about 314 more, while on the final parasitics these ports would meet
hold by 33.3 ps without any. They cost area and power in the top's rows below the clusters,
not timing, and were left for a later change of the route stage's hold estimates.

Cluster interface
-----------------

The cluster's views moved with its layout, not its netlist (synthesis gave the same
netlist). In release 1.1 ``rf_ready`` gained 41 to 49 ps of setup from two hold buffers in
front of its input buffer; the repaired cluster is back at 105.4/109.8 ps.
``req_grant``'s setup is 7 ps better than release 1.0's, and ``req_*`` leave the cluster 10
to 13 ps later (249.9 to 263.4 ps at the slow view), within the budget of 300 ps that
constraints/viu_cluster_budget.csv gives them. Of the 288 spare cells' own nets the repaired
cluster routes 185 um; the rest of its 5,614 um over release 1.0 was not traced.

Scan inputs
-----------

``scan_in[6]`` to cluster 3 met setup in func by 50.1 ps in release 1.0 and missed by 5.3 ps
in release 1.1 (flow's final; sign-off read -10.8 ps): the top's mean clock arrival, from
which the 500 ps port budget counts, came 19.0 ps later, the six repeaters to cluster 3 took
23.6 ps more, and cluster 3's clock pin came 8.1 ps earlier. The path carries no data in
func, because ``scan_en`` is 0 there and it ends only at scan data pins, so its setup is now
timed in shift alone, at both levels (doc/spec.rst, section Scan and clock gating), and
``make LEVEL-scan-input-check`` shows the structure on each level's routed netlist.

Flat timing inside a cluster
----------------------------

The flat check's -20.4 ps on cluster 1's ``u_mul_x`` carry chain was not the hierarchy: the
cluster alone, timed by the same timer, read -20.4 ps too, and the flat and lone clock paths
agree pin by pin to 0.1 ps, with the same common point and 47.5 ps of pessimism removed in
the flat view. The two part at the timer. The router's timer, in which the check ran, times
the inputs of a gate that carry one signal as switching together and adds delay for it
(110 ps on this chain, 20.2 ps on one OA222 alone), and sign-off's timer does not: it reads
+89.7 ps on the same path, flat or alone. The check now sets the timer as sign-off's
(tools/hooks/timer_model.tcl), and ``make timer-model-test`` times one OA222 with six joined
inputs both ways against sign-off's timer.

Port buffer
-----------

Placement's setup repair of release 1.1 removed 1,537 buffers, ``quad_valid``'s own among
them. Every port's buffer is now dont_touch from the moment it is inserted, so no later
repair removes it.

Not measured
------------

The clock arrivals of the repaired base at FF are 5 to 15 ps later than release 1.0's,
which was not traced. The tree stage's hold repair was not replayed, so its buffers are
grouped by their final path only.
