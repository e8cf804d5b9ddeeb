viu_top: route 2, the restitching fault and the routed repair
=============================================================

The top was run from synthesis to GDS with ``make viu_top-final`` on the flow of commit
34a6e68 and the RTL of commit 0e59eef, and the database was saved before the flow went on.
The whole sign-off ran on the saved copy with ``signoff run signoff/viu_top.toml -D
layout=FOLDER -j 6``. The bench of that run was the one being changed at the time, so its
bench, coverage, mutant and gate-level results were run again later (runs/runs.rst).

.. image:: pictures/viu_top_route2.png
   :width: 640

What changed since route 1
--------------------------

The cut of ``u_cluster0/coef_data[321]`` came from the restitching of the top's chains
after the clock tree. The old search for a chain's tail walked back from the scan output
port through buffers and inverters to the last flop and moved the first pin it found. One
inverter on that walk also drove ``coef_data[321]``, so moving its input took the
functional load along to the new last flop. The tail is now the first pin, going back from
the port, on a net that also feeds other logic, or the pin on the flop's own net, and the
equivalence, rtl, gate-level and power checks pass again.

The 105 floating supply shapes of route 1 were the M3 patches of the rail via stacks that
the power grid script drops beside the clusters. The patches now go with their vias, and
the grid check passes.

The flow's last stage now repairs setup, hold and slew on extracted parasitics, routing
each round again, and places the fill only after it. The scan outputs are not timed for
setup in func (constraints/viu_top.sdc gives the reason).

Timing through the flow
-----------------------

================ ========== ========== ========== ==================================
Stage            WNS (ps)   TNS (ps)   Hold (ps)  Loop, worst pair (ps)
================ ========== ========== ========== ==================================
placement        +19.3      0          +16.0      +158.7 (u_cluster0 to u_cluster3)
clock tree       +17.6      0          +7.1       +155.3 (u_cluster0 to u_cluster3)
global route     -25.0      -259.5     -26.8      +95.5 (u_cluster3 to u_cluster0)
after repair     +23.1      0          +6.0       +126.8 (u_cluster1 to u_cluster3)
detailed route   +23.7      0          +7.6       +116.8 (u_cluster1 to u_cluster3)
final, repaired  +4.2       0          +3.8       +141.0 (u_cluster1 to u_cluster3)
================ ========== ========== ========== ==================================

The global router left an overflow of 88 that its incremental passes cleared, and the
detailed router ended with no violation.

Sign-off of this database
-------------------------

::

   FAIL  slack        34 of 36 items passed
           fail hold/func/FF: -0.002028 ns (at least 0), quad_data[2] to u_dispatch.fifo[1].word[2]$_DFF_P_/D
   FAIL  ir           0 of 3 items passed
           fail drop/VDD: 2.7894 % (at most 2), 19.5 mV at clkbuf_leaf_3_clk (403.218, 110.97)
           fail drop/VSS: 7.0116 % (at most 2), 49.1 mV at hold28939 (40.905, 2.16)
   FAIL  drc          3 of 6 items passed
           fail rule/M6.W.2: 405 of 'Max. vertical width of M6 : 640nm'
           fail rule/M7.W.2: 78 of 'Max. horizontal width of M7 : 640nm'
           fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 ...'
   FAIL  crossings    5 of 6 items passed
           fail unlisted/func: 8 crossings with no [[crossing]] entry: scan_in[7] (asynchronous) to u_cluster3.scan_in[1] (clk)
   OPEN  routing      4 of 5 items passed
           fail rules/Lef58EolKeepOut/M5: 8 ... inst:u_cluster0 and net425 at 44.448 2.244 um ...
   PASS  placement, size, structure, design, lvs, macros, parasitics, corners, bench, coverage,
         exceptions, clocks, constrained, sdc, mutants, goals

The checks equiv, rtl, gatesim, power, grid and electrical failed only on rows of
signoff/pending that nothing failed under any more, and slew passed. Power was 73.5 mW.
Levels and record failed because the cluster's run of that day stood in another folder and
the run was not recorded.

Diagnosis
---------

Both IR-drop peaks sit on a rail that a cluster's north or south edge shares with a row of
the top. Those rails take no via stack, so they were fed only from the channels, up to
109 um away, through 18 nm rails. The port-buffer rows beneath the clusters were fed the same
way, because no mesh stripe crosses them and their straps end at the clusters. The rows
along the clusters' edges are now cut, and an M8 pair runs along the rows beneath them.

The M6 and M7 width markers are the landings of the stacked vias from the M5 straps and the
clusters' M6 pins up to the 1.6 um mesh stripes, which took the stripe's whole width. The
arrays now keep to four cuts across the stripe. The V0 marker sits on a cell pin that the
router widened on M1. The top now routes from M2 upwards, as the cluster does.

The crossings came from a setup exception on the scan inputs in func, which made them
asynchronous to the clusters' scan pins. The exception is gone, since the scan inputs met
their budget without it. The hold miss of 2 ps is the difference between the flow's and
sign-off's port models, and the routed repair now keeps 8 ps of hold in hand. The
end-of-line markers all sit on ``rf_pixel[0]`` of each cluster, where the cluster's
abstract repeated the pin's shape as an obstruction. The views now drop an obstruction that
repeats a pin's shape.
