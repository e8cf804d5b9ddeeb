viu_top with starvation priority: first ECO trials
===================================================

The ECO stage (``flow/viu_top/eco.tcl``) was tried on the routed database of route 3, which
is byte for byte the base that ``make signoff`` 1 built (runs/make_signoff1.rst, same
``6_final.def`` and ``6_final.v``). The sessions were started by hand with the settings that
``eco/eco.mk`` passes, so ``make viu_top_eco-final`` itself has not run yet. No database of
this revision has passed, and its sign-off has not been run beyond the frozen check below.

Netlist change
--------------

The revision's RTL was synthesized with the base's script, given the base's scan flops and
chains (``flow/viu_top/eco_netlist.tcl``), and taken on by the routed base
(``tools/hooks/take_netlist.tcl``). Three forms of the same change were compared on the
cells that this step brings in, before any placement or repair.

=============================================================== ============ ==============
Form of the arbiter change                                      Cells in     Cells out
=============================================================== ============ ==============
starved and plain round robin side by side, then a selection    248          38
base round robin over the candidates that may win (committed)   124          20
the same, synthesized with the base's operator choices          141          23
=============================================================== ============ ==============

In the committed form the 124 cells are the eight refusal flops, 77 gates and 39 single
inverters that re-create signals in the other polarity. A netlist with plain flops in place
of the base's scan flops had every one of the 8,878 scan flops swapped for a plain one, which
is why the revision's netlist carries the base's chains.

Layout trial
------------

::

   u_arbiter.refusal_q[0..7]: clock leaves clknet_leaf_165, 168, 169 and 171 of clk, two each
   chain insertion: 8 flops ahead of u_arbiter.pointer_q[1]
   DPL: 8 cells moved over 12 rows, refusal_q[1] by 8.1 um, since no place was free nearer
   after the ECO's route: setup slack -533.3 ps, TNS -16,143 ps, hold +9.0 ps
   routed repair, round 10 kept: setup slack -37.0 ps, TNS -396.5 ps, hold +9.0 ps
   extraction: 21 faults of the layout (shorts near the hub); no parasitics kept

The sign-off's frozen check on the trial's DEF
(``signoff run signoff/viu_top_eco.toml --only frozen,goals``):

::

   PASS  frozen       5 of 5 items passed (clock_tree: frozen.except allows 8 changes)
   fail  cells_added: 213 (at most 150)
   figures: cells_added=213 cells_removed=19 cells_resized=132 cells_moved=43 nets_rerouted=2282

Diagnosis
---------

The clock tree, pins, pin order and outline stayed as the base left them, and the moved
cells are well under their limit. The added cells and the timing are not. The worst path
after the repair, timed on placement estimates, runs from ``u_cluster0/req_addr[2]``
through the new gates to ``u_core_regs.refuse_q[1]``, and carries twelve of the base's hold
buffers (``hold29953`` to ``hold29955`` at the request pin, ``hold29937`` to ``hold29940``
in the arbiter and ``hold29910`` to ``hold29914`` at the counter, about 250 ps at SS). The
loop's worst pair came to -4.5 ps on the same estimates, against +175.4 ps in the base. The
new logic takes five gates and two inverters where the plan allowed two gate levels, and the
base's hold padding sits on the same segment, so the repair can only add buffers and upsize,
which is where the 89 cells beyond the netlist's 124 came from.

The ECO's detailed route also ended with markers (35 in its report: end-of-line keep-outs,
cut and corner spacing on M3 to M6) in one spot of about 4 x 4 um, 233 to 237 um east and
145 to 149 um north, against the L's inner corner at (236.52, 149.04) um. The routed repair's
shorts were there too, and so were those of the attempt to keep hold repair off the loop in
the base (runs/make_signoff1.rst). The base routes that corner with nothing to spare, so any
change near the hub meets it.

Open
----

The revision needs the base's hold padding moved off the segment that its paths share with
the loop (runs/make_signoff1.rst, section Request-grant loop), routing room at the hub's
inner corner, a cone that brings in fewer cells than the 124 of this trial, and a repair
bounded to the changed cone. None of these was
tried yet, and the revision's sign-off, equivalence, own checks and hand-off views have not
been run.
