viu_top: route 3, the supply along the clusters' edges
======================================================

The top was run from synthesis to GDS with ``make viu_top-final`` on the flow of commit
622fac7, and the database was saved. The whole sign-off ran on the saved copy with
``signoff run signoff/viu_top.toml -D layout=FOLDER -j 6 --record``, which wrote the top's
rows of runs/signoff.csv. The constraints of commits ece6247 and later differ from those of
the run only in comments and in the test that turns on the scan outputs' func exception,
which is on in the same stages of the flow as before.

.. image:: pictures/viu_top_route3.png
   :width: 640

Changes from route 2
--------------------

- The rows along each cluster's north and south edges are cut, and an M8 pair runs over the
  port-buffer rows beneath the clusters (runs/viu_top_route2.rst, Diagnosis).
- The stacked vias under the 1.6 um mesh stripes keep to four cuts across the stripe, so
  that no landing on M6 or M7 passes 0.64 um.
- The top routes from M2 upwards.
- The cluster's abstract no longer repeats the shape of ``rf_pixel[0]`` as an obstruction.
- The scan inputs are timed in func again.
- The routed repair keeps 8 ps of hold in hand.

The first placement of this run stopped on two end caps in row pieces of one site, left
where a cut row met the die's edge. Row pieces under ten sites are now left out.

Timing through the flow
-----------------------

================ ========== ========== ========== ==================================
Stage            WNS (ps)   TNS (ps)   Hold (ps)  Loop, worst pair (ps)
================ ========== ========== ========== ==================================
placement        +17.2      0          +25.1      +208.0 (u_cluster3 to u_cluster0)
clock tree       -1.8       -2.8       +7.8       +128.3 (u_cluster3 to u_cluster0)
global route     -35.4      -554.9     -32.0      +67.0 (u_cluster3 to u_cluster0)
after repair     +15.1      0          +6.1       +127.2 (u_cluster1 to u_cluster0)
detailed route   +15.1      0          +6.1       +127.2 (u_cluster1 to u_cluster0)
final, repaired  +0.8       0          +9.0       +175.4 (u_cluster1 to u_cluster0)
================ ========== ========== ========== ==================================

The global router left an overflow of 27 that its incremental passes cleared, and the
detailed router ended with no violation.

Sign-off of this database
-------------------------

::

   PASS  slack        setup +14.5 ps, hold +8.6 ps over both modes and corners
   PASS  ir           VDD 1.70 %, VSS 1.53 % (at most 2.0 % at the top)
   PASS  drc          3 of 3 items passed (288 of 1440 windows drawn)
   PASS  lvs, equiv, rtl, gatesim, power (73.2 mW), grid, routing, crossings, electrical,
         placement, size, structure, design, macros, parasitics, corners, bench, coverage,
         mutants, clocks, constrained, sdc, goals
   FAIL  exceptions   fail reasons: 1 of 8 exceptions have no reason: set_max_delay at
                      constraints/viu_top.sdc:105
   FAIL  levels       fail viu_cluster: no run of its own has judged this GDS

Every other failure of the run was a row of signoff/pending that nothing failed under any
more, and the list is now empty. The two ``rst_n`` exceptions shared one comment, which the
check gave to one of them alone. Each has its own now, and ``signoff run --only
exceptions,constrained,sdc`` on the same database passes. The cluster's GDS had been merged
again after its sign-off, so levels found no run for it. The mutant survivors were 92 and 95,
as in route 2.

The project's own checks ran on the same netlists (``make own-checks`` with the saved
copies), all passing:

=================== ===============================================================
Check               Result
=================== ===============================================================
Flat timing         setup +8.0 ps (SS), hold +7.7 ps (FF), clk skew 81.4 ps (SS),
                    loop +178.6 ps, loop-register skew 27.7 ps
Scan shift          12 chains; 2,929, 2,929 and 2,927 flops on chains 8 to 10
Four-state reset    14 of 14 outputs known from cycle 8, on the RTL and both netlists
SLVT share          top 9.5 %, cluster 9.6 %, whole block 9.6 %
Outline             L of 105,753 um2, 75.0 % of its 473.04 x 298.08 um box
=================== ===============================================================

The flat timing's parasitics item first failed on seven unread input ports, which its
script took for loaded drivers. The script now leaves out a port without loads like any
other driver, and it still fails when the top is given another layout's SPEF.

Sign-off again on the final bench and constraints
-------------------------------------------------

Both levels were judged again with the bench and constraints of commit ae72ee4: the
cluster with ``signoff run signoff/viu_cluster.toml -j 4`` on its current build, and the top
on the saved database of this run. The two runs were started together.

::

   SIGNOFF PASS viu_cluster: 28 passed (setup +10.8 ps, hold +7.9 ps; survivor 11)
   SIGNOFF FAIL viu_top-base (not signed off): 29 passed; failed: levels
           fail viu_cluster: no run of its own has judged this GDS

All of the top's checks passed but levels, with the figures of the first run (setup
+14.5 ps, hold +8.6 ps, 73.2 mW, record 18 of 18) and mutant survivors 92 and 95. Levels
looks for the cluster's finished run, which was not there when the top's run began, and
``signoff run signoff/viu_top.toml --only levels`` after the cluster's run passed. One whole
top run after a finished cluster run, as ``make signoff`` orders them, has not been made, so
the block is not yet signed off.
