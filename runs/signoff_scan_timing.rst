Sign-off with the scan enable timed, the views' scan arcs and the loop over 16 pairs
===================================================================================

Three checks or constraints were weaker than the requirements and the specification say:
the request-grant loop was judged on the 12 pairs of two different clusters, the top's
timing views had no setup arc on any scan input, and ``scan_en`` was held by case analysis in
both modes at both levels, so that none of its paths was timed. This record gives the
mends, the runs that judged them and the figures of the rebuilt top.

What changed
------------

- Loop: scripts/flat_timing.tcl and the flow's ``report_loop`` (flow/viu_top/setup.tcl)
  judge the worst of all 16 pairs, a cluster's path to its own grant included, and name it
  (commits bb6e98f, 86d2368).
- Views: constraints/viu_top.sdc keeps the scan inputs' setup in func when a timing view is
  written, as the cluster's constraints did; scripts/check_view_arcs.py reads every written
  Liberty view in ``make handoff`` (commits bb6e98f, cd779cd).
- Scan enable: both levels hold ``scan_en`` at 0 in func only. In shift it is free and keeps
  the limits' 4.0 ns budget; at the top it is timed against ``clk`` and ``hclk``, each for
  its own clock's scan enable pins, with the paths between the two clocks false (commits
  bb6e98f, 55b40c9). scripts/check_scan_enable.tcl shows the timed paths
  (``make LEVEL-scan-enable-check``).
- Flow: the top's flow times hold on the paths from ``scan_en`` and repairs them, as the
  cluster's flow did; only their setup stays untimed at the functional period (commit
  bb6e98f). This is the one change to a stage's behaviour, and it rebuilt the top.

Runs
----

On 2026-12-21 and 22, on a machine whose ``build/`` had been emptied, at 8 threads:

- ``make viu_cluster-views viu_cluster-final viu_top-final``, then the revision with
  starvation priority and the metal revision, with the flow of commit bb6e98f. The cluster is
  byte for byte the cluster of release 1.1's repaired base (sign-off setup +3.96 ps, hold
  +7.76 ps, 26,260 placed cells, as before). Commit 55b40c9 changed only the constraints'
  shift mode; the rebuilt netlist, final DEFs and GDS equal those of commit bb6e98f.
- ``signoff run signoff/viu_cluster.toml -j 4 --record`` at commit cd779cd, whose cluster
  inputs are those of commit 55b40c9.
- ``make -k -j 3 signoff-base signoff-eco signoff-metal THREADS=8 SIGNOFF_JOBS=4
  SIGNOFF_FLAGS=--record`` at commit 55b40c9: the three top runs side by side, each followed
  by its own checks, which all passed. Then ``make handoff`` and ``make loop-check-test``.

.. image:: pictures/viu_top_scan_timing.png
   :width: 640

Verdicts::

   SIGNOFF PASS viu_cluster: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN viu_top-base (not signed off): 28 passed; open: constrained; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN viu_top-metal (not signed off): 29 passed; open: constrained; not applicable: antenna, rebuilt, faults, record
   SIGNOFF OPEN viu_top-eco (not signed off): 28 passed; open: constrained, goals; not applicable: antenna, rebuilt, faults, record

The open items::

   constrained crossings/shift fail clk to hclk: no bound on the paths to spare20_flop_0/SE, spare20_flop_1/SE and 95 more;
     hclk to clk: no bound on the paths to spare00_flop_0/SE, spare00_flop_1/SE and 8873 more
   goals cells_added fail 229 (at most 150)          (revision with starvation priority)

Figures
-------

Sign-off figures are the runs' own; flat figures come from the project's flat timing check on
the sign-off's netlists and parasitics (``make own-checks``, ``own-checks-eco``,
``own-checks-metal``).

=========================================== ============= ============= =============
Figure                                      Base          Starvation    Metal
=========================================== ============= ============= =============
setup, sign-off (func, SS)                  +27.5 ps      +8.5 ps       +27.7 ps
hold, sign-off (worst corner)               +8.1 ps       +9.2 ps       +8.1 ps
setup in shift, sign-off (SS)               +120.9 ps     +120.9 ps     +120.9 ps
setup, flat (func, SS)                      +27.3 ps      +12.1 ps      +27.4 ps
hold, flat (func, FF)                       +7.8 ps       +7.8 ps       +7.8 ps
loop, flat, worst of 16 pairs (SS)          +207.3 ps     +50.3 ps      +186.1 ps
worst pair                                  3 to 0        0 to 3        0 to 3
cluster 0 to itself                         +258.3 ps     +86.6 ps      +226.5 ps
cluster 3 to itself                         +266.3 ps     +107.2 ps     +266.0 ps
skew, flat (SS)                             73.3 ps       82.3 ps       73.3 ps
loop-register skew, flat (SS)               6.4 ps        6.4 ps        6.4 ps
placed cells at the top                     56,668        56,860        56,668
hold buffers at the top                     3,928         n/m           3,928
cells added, moved                          n/a           229, 41       0, 0
IR drop, VDD                                1.69%         1.69%         1.69%
power at TT                                 201.7 mW      201.8 mW      201.7 mW
drc stock markers (seed 0), violations      138,067, 0    138,915, 0    138,099, 0
=========================================== ============= ============= =============

The flow's own figures of the base: setup +18.2 ps, hold +8.8 ps and loop +206.6 ps
(cluster 3 to cluster 0) at its final stage; of the revision with starvation priority, setup
+1.0 ps and loop +41.7 ps after its ECO stage, whose global route read -236.2 ps on the loop
before repair, with 153 cells brought in by the netlist change.

Against release 1.1's repaired base (runs/release_1_1.rst), whose top was built by a flow
that left the paths from ``scan_en`` untimed at the top: sign-off setup +27.5 against
+24.8 ps, hold +8.1 against +10.0 ps, cell area 8,059.5 against 8,303.3 um2, placed cells
56,668 against 61,043, wire 895,203 against 909,044 um, hold buffers 3,928 against 3,671, flat
skew 73.3 against 91.0 ps, and 229 cells added by the starvation ECO against 202. Two more
top builds on the same machine, at 8 threads, each in a clone of its own, part these:

============================================== ======== ======== ========== ====== ========
Top flow                                       Placed   Hold     Rebuffers  Setup  Loop
                                               cells    buffers             (flow) (flow)
============================================== ======== ======== ========== ====== ========
commit 4d2f470 (release 1.1's flow)            61,043   3,671    10,694     +19.2  +209.9
commit 55b40c9, scan_en false in the top flow  56,556   3,795    6,816      +15.0  +195.5
commit 55b40c9 (committed)                     56,668   3,928    6,976      +18.2  +206.6
============================================== ======== ======== ========== ====== ========

The first gives release 1.1's base again, cell for cell, so the machine is not the cause. The
second differs from the committed flow only in the line that now times hold from
``scan_en``, which therefore adds 112 placed cells, 133 of them hold buffers. The rest, 4,487
placed cells, most of them rebuffers of timing repair, came with the constraints' new func
delays of ``scan_en`` (against ``hclk`` as well as ``clk``); the synthesized netlist is the
same in all three, and the builds part at placement (hold +24.9 against +25.6 ps). Why those
delays change the repair, when the second build's flow takes every path from ``scan_en`` as
false, was not found. The flow's loop figures of commit 4d2f470 are over 12 pairs, the
others over 16.

The loop
--------

On the base's sign-off netlists, the worst pair of the 16 is cluster 3 to cluster 0 at
+207.3 ps; a cluster's path to itself reads +258.3 ps (cluster 0), +308.5 ps (1), +360.3 ps
(2) and +266.3 ps (3). In the revision with starvation priority a path to itself is close to
the worst: cluster 0 to itself +86.6 ps against the worst pair's +50.3 ps. The release 1.0
and release 1.1 loop figures in the README and in earlier records are those of the 12 pairs
of two different clusters.

``make loop-check-test`` sets a maximum delay on cluster 0's path to its own grant alone, from
that pair's slack in a plain run, so that it keeps about 50 ps::

   FAIL loop slow: worst pair u_cluster0 to u_cluster0, slack 50.3 ps, at least 100 ps
   PASS setup func slow: WNS 27.3 ps, TNS 0.0 ps

With the check of commit cd779cd's parent (12 pairs), the same planted constraints passed
on the flow's netlists::

   PASS loop slow: worst pair u_cluster3 to u_cluster0, slack 207.5 ps, at least 100 ps

The views
---------

The base's slow view written on this base with the former constraints (a views session of
flow/viu_top/views.tcl with constraints/viu_top.sdc of commit 4d2f470, less its drivers)::

   FAIL views/viu_top_slow.lib scan_in[0]: no setup arc
   ...
   FAIL views/viu_top_slow.lib scan_in[11]: no setup arc
   15 passed, 12 failed

The views of ``make handoff`` at commit 55b40c9, three corners of three revisions and of the
cluster: 264 passed, 0 failed; ``scan_en`` has setup and hold arcs to ``clk`` and to
``hclk`` at the top.

The scan enable
---------------

``make viu_top-scan-enable-check`` on the base's routed netlist, with the constraints as
sign-off reads them in shift::

   PASS shift setup: scan_en reaches 8972 of 8972 pins (8930 scan flops, 38 clock gates, 4 blocks)
   PASS shift hold: scan_en reaches 8972 of 8972 pins (8930 scan flops, 38 clock gates, 4 blocks)

With the constraints of commit 4d2f470 it reaches none (``FAIL shift setup: scan_en reaches 0
of 8972 pins``); the cluster gives 4,652 of 4,652 pins, and none with ``scan_en`` held at 1
(``make scan-enable-check-test``). At sign-off the cluster's worst shift setup is now a path
from ``scan_en``, +5.57 ns to a clock gate's test enable at SS.

The top's ``scan_en`` reaches the 97 flops of chain 11 on ``hclk`` as well as the ``clk``
flops, clock gates and clusters. Four forms of its shift constraints were run through the
sign-off's constraint checks (``--only exceptions,constrained,sdc,slack`` on the base):

1. A delay against each clock, with the paths between the clocks false through the port:
   ``constrained`` counted them as crossings without a bound, and ``exceptions`` found no
   path for either false path, though the timer applied them.
2. A delay against ``clk`` alone and a maximum delay of 10 ns from ``scan_en`` to ``hclk``:
   ``sdc`` failed its limit, ``set_max_delay: 10 (at most 1)``.
3. A delay of 500 ps against ``clk`` alone, bounded into ``hclk`` by the crossings' 1.0 ns:
   ``slack`` failed setup in shift by 1.14 ns at ``u_ahb.hrdata_q[8]/SE``, and ``sdc`` failed
   the shift budget, ``input_delay/shift: scan_en: [0, 0.5] ns (max at least 4)``.
4. A delay against each clock, with the false paths named by their end pins, each clock's
   SE pins and, on ``clk``, the clusters' ``scan_en`` pins: ``slack``, ``sdc`` and
   ``exceptions`` pass, and ``constrained`` still counts the false paths as crossings without
   a bound.

Form 4 is committed. In the synthesized netlist, which has no scan flops yet, ``scan_en``
reaches no ``hclk`` pin, and the false path to an empty list of pins stopped the early check
of the top in CI (``no valid objects specified for -to``); since commit fa51b61 the shift
mode sets the delay against ``hclk`` and the false paths only where ``scan_en`` reaches
scan enable pins of ``hclk``. On the routed base the constraints as the timer reads them
(``effective.sdc`` of each mode at SS and FF) are the same as those of the sign-off run of
commit 55b40c9, and the rebuilt netlists, DEFs, GDS and views are the same files. A path into ``hclk`` flops that starts 4.0 ns after the ``clk`` edge
can't meet any bound within the limits' 1.0 ns, and the check allows no false path on a
crossing, so the item stands as a ``tool:`` row in signoff/pending. The scan enable pins of
each clock are timed for setup and hold from that clock's delay; the slack check passes them
(shift setup +120.9 ps is a crossing path of the AHB handshake; the worst shift setup from
``scan_en`` at the top is +4.40 ns at SS, into the test enable of the clock gate
``u_xbar.g_cluster[1].u_gate.u_icg``).

Noted
-----

- The hold repair put a hold buffer (``hold20425``) on the net of the ``scan_en`` port beside
  the port's own buffer.
- The drc item ran with the default draw (seed 0) only.
- The revision with starvation priority keeps only +8.5 ps of setup at sign-off, on a path
  from ``u_cluster0/req_addr[2]`` to ``u_core_regs.refuse_q[2]``.
