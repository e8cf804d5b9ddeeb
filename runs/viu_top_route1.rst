viu_top: first routed top on the cluster's own views
====================================================

The top was run from floorplan to GDS on the cluster's abstract and timing views of commit
56bf53e, with the flow of commit 1a28c26 (``make viu_top-final``), and the database of this
run was saved before the flow went on. The whole sign-off then ran on it with
``signoff run signoff/viu_top.toml -D layout=FOLDER -j 6``, FOLDER being the saved copy.

.. image:: pictures/viu_top_route1.png
   :width: 640

The L is 473.04 x 298.08 um less its northeast quarter, which holds no cell, wire, power or
pin. The four clusters stand in a row along the south edge, 2 and 3 mirrored, with the band
above them, and the nine SRAMs in three stacks in the northwest quadrant.

Timing through the flow
-----------------------

The flow's own figures at SS, with the clusters timed through their Liberty views. The loop
is the worst pair of different clusters, launched in one cluster's request registers and
captured in another's.

================ ========== ========== ===================================
Stage            WNS (ps)   TNS (ps)   Loop, worst pair (ps)
================ ========== ========== ===================================
placement        0          0          +188.5 (u_cluster3 to u_cluster0)
clock tree       0          0          +158.2 (u_cluster3 to u_cluster0)
global route     -64.3      -138.9     +68.0 (u_cluster3 to u_cluster0)
after repair     0          0          +105.0 (u_cluster2 to u_cluster0)
detailed route   0          0          +104.8 (u_cluster2 to u_cluster0)
final            -0.4       -0.4       +139.4 (u_cluster1 to u_cluster0)
================ ========== ========== ===================================

Global routing left an overflow of 157 that the incremental passes cleared, and detailed
routing ended with no violation. At global route the loop dropped to +68.0 ps, under the
plan's 80 ps, and repair brought it back. On the final database the loop path carries six
hold buffers on ``u_cluster1/req_addr[2]``, added against the fast corner's hold, which take
about 180 ps of its slack.

Sign-off of this database
-------------------------

::

   FAIL  grid         5 of 7 items passed
           fail connected/VDD: 34 pins and shapes are cut off: M3 (1.527um, 110.953um) ...
           fail connected/VSS: 71 pins and shapes are cut off: M3 (1.335um, 2.143um) ...
   FAIL  equiv        5 of 6 items passed
           fail macros: 1 of 4341 macro inputs differ from the synthesised netlist: u_cluster0/coef_data[321]
   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 7 pins over; worst _49752_/B2 0.3633 ns (at most 0.32)
   FAIL  slack        33 of 36 items passed
           fail hold/shift/FF: -0.011389 ns (at least 0), scan_in[8] to u_dispatch.y_operand[4]$_DFF_P_/SI
   FAIL  gatesim      13 of 24 items passed
   PASS  lvs, parasitics, corners, macros, coverage, bench, exceptions, clocks, constrained, sdc

The equivalence failure is a layout fault. In the final netlist the inverter that drives
``u_cluster0/coef_data[321]`` takes its input from the output of
``u_store.write_attr_q[1]``, the last flop of scan chain 9, which also drives ``scan_out[9]``,
while ``u_xbar.g_cluster[0].word_q[321]`` drives only the next flop's scan input. Every
gate-level run of the final netlist fails on that bit, and the power and IR-drop checks,
which need the workload to pass, could not run. The synthesized netlist passes every
gate-level run. The cause lies between the scan stitching and the final netlist and is not
found yet.

The supply cut-offs are M3 shapes along the clusters' north and south edges, which the top's
grid does not reach. The slew misses and the shift-mode hold miss on ``scan_in[8]`` are small
and were not mended in this run. The structure and crossing misses of this run (seven unread
inputs, the AHB bridge's crossings) are answered in commit 8bab735 by reasons in
signoff/viu_top.toml, and have not been run again.

The top's own flat timing across both levels (``make viu_top-timing-check``) ran on the
flow's first routed top of 01:08, not on this one: setup -10.1 ps at SS, hold -1.3 ps at FF,
skew 71.7 ps, loop worst pair +172.6 ps and loop-register skew 12.7 ps.

Band congestion
---------------

The flow's congestion step (``make viu_top-congestion``, OpenROAD's global router on the placed
top) ran again with the same scripts right after this run. It reported no overflow in the
band (110.97 to 149.04 um) or anywhere on the die, with 16.6% of M4 and 11.3% of M6 used.

.. image:: pictures/viu_top_congestion.png
   :width: 640

The map shows the band hottest between the SRAM stacks and the hub, where the crossbar's
buses leave for the clusters, and cool under the notch. The clusters show as full because their
abstracts block the layers that they use, and the notch because it has no routing resource.
