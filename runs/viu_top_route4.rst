viu_top: route 4, hold repair off the loop and room at the hub's corner
=======================================================================

Route 4 is the second attempt at the cause of the loop's hold padding
(runs/make_signoff1.rst, section Request-grant loop). It ran ``make viu_top-final THREADS=8``
in a clone of commit 1692cf4 with the flow change below left uncommitted, on a build whose
cluster and synthesis were copied from make signoff 1 (their stamps were unchanged, so only
the top's six stages and its GDS ran). The change is not in the project: the top's own
floorplan check fails on it (below), so the signed-off base stays that of make signoff 1.

.. image:: pictures/viu_top_route4.png
   :width: 640

Changes against make signoff 1
------------------------------

- Hold repair after the clock tree and after global routing runs on its own, after setup
  repair, with the loop's grant pins constrained 200 ps short of the period
  (``loop_hold_reserve``), so that it cannot spend loop slack and pads the short branches.
  Setup repair keeps the 80 ps reserve as before.
- The hub stops 5.4 um short of the core's edge under the notch (``hub_corner_clearance``,
  2.16 um before), because the first attempt's shorts and the ECO trial's router markers all
  fell in one spot against the L's inner corner.

Timing through the flow
-----------------------

================ ========== ========== ========== ==================================
Stage            WNS (ps)   TNS (ps)   Hold (ps)  Loop, worst pair (ps)
================ ========== ========== ========== ==================================
placement        +16.2      0          +26.7      +154.5 (u_cluster0 to u_cluster3)
clock tree       -40.7      -72.1      +6.1       +116.0 (u_cluster0 to u_cluster3)
global route     -27.9      -39.8      +1.6       +44.5 (u_cluster3 to u_cluster0)
after repair     +11.9      0          +6.3       +225.0 (u_cluster3 to u_cluster0)
detailed route   +11.9      0          +6.3       +225.0 (u_cluster3 to u_cluster0)
final, repaired  +26.8      0          +8.1       +238.1 (u_cluster1 to u_cluster0)
================ ========== ========== ========== ==================================

The detailed router and every round of the routed repair ended with no violation, and
extraction took the layout. The design holds 2,244 hold buffers against 3,755 in make
signoff 1. Of the twelve ordered pairs of clusters, one worst loop path carries a hold buffer
(``hold28123``, on a pair with +322.9 ps), against 20 buffers on eleven paths before. The
worst loop path now runs through logic alone:

::

   275.2 ^ u_cluster1/clk
   534.2 ^ u_cluster1/req_addr[3]
   584.2 ^ wire31579/Y (BUFx12f)
   613.4 v _45320_/Y (INVx1)
   ...
   950.1 v _47600_/Y (OR4x2)
  1070.6 v u_cluster0/req_grant          slack +238.1 ps

The hold slack of the short paths through the request pins is now 34.3 ps at the least, at FF.

Checks of this database
-----------------------

``signoff run signoff/viu_top.toml -j 8 --record`` in the clone, after the cluster's run of
make signoff 1 (copied into the build), gave the top's whole sign-off on this database; the
``--record`` wrote the clone's runs/signoff.csv, which was not committed, since the database
is not the base's.

::

   SIGNOFF PASS viu_top-base: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

=================================== =================== ===================
Figure                              make signoff 1      route 4
=================================== =================== ===================
setup slack (sign-off, SS)          +14.5 ps            +24.0 ps
hold slack (sign-off)               +8.6 ps             +8.1 ps
loop, worst pair, flat (SS)         +178.6 ps           +243.9 ps
loop-register skew, flat (SS / FF)  27.7 / 26.7 ps      16.1 / 14.7 ps
clk skew, flat (SS / FF)            81.4 / 62.0 ps      78.9 / 50.1 ps
setup / hold, flat                  +8.0 / +7.7 ps      +8.0 / +4.9 ps
static IR drop, VDD / VSS           1.70 / 1.53 %       1.69 / 1.52 %
cell area                           7,832.4 um2         7,851.0 um2
hold buffers                        3,755               2,244
mutants, all / control              30 of 30 / 18 of 20 30 of 30 / 18 of 20
=================================== =================== ===================

The flat figures are those of ``make viu_top-timing-check`` on the sign-off's netlists and
parasitics (20 of 20 items passed).

The project's own checks on this database: scan shift of every chain, the four-state reset,
SLVT (top 14.4 %, whole block 11.3 %) and the outline passed. The top's floorplan check
failed one item:

::

   FAIL hub: 43.3% of 1573 um2 taken by cells, at most 60%, 6.48 um from the inner corner

The check places the hub within 5.0 um of the L's inner corner, and the clearance of 5.4 um
puts it 6.48 um away. The next run takes a clearance that keeps the hub within the check's
5.0 um, or the check's distance is set again from the routing room that this run shows the
corner needs, with the reason written down.
