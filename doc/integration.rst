=============================
Market-VIU integration notes
=============================

Market-VIU is delivered as one hard block, ``viu_top``, that holds four copies of the
hardened cluster ``viu_cluster``. The parent places ``viu_top`` as a macro, feeds its M9
supply pins, drives ``clk`` and ``hclk``, and connects the rasterizer and setup unit on the
west edge, the four register-file ports on the south edge and the fabric's AHB-Lite bus on
the north edge. The ports and their behavior are specified in doc/interface.rst and the
design in doc/spec.rst. Figures below come from the release 1.0 run (runs/release_1_0.rst),
which signed off both levels and both revisions of the top. The base revision's databases are
those of route 4 of the top (runs/viu_top_route4.rst), and the revision with starvation
priority is the ECO of runs/viu_top_eco.rst.


Outline and notch
=================

The die is an L, the bounding box of 473.04 x 298.08 um less a notch of 236.52 x 149.04 um
at the northeast corner, which the texture unit's tag RAMs fill. The L covers 105,753 um2,
75.0% of its box (release 1.0, own outline check). The die area polygon of the DEF is, in um:

.. code-block:: text

   (0, 0) (0, 298.08) (236.52, 298.08) (236.52, 149.04) (473.04, 149.04) (473.04, 0)

The notch is kept free of cells, wires, power and pins. The east edge and the notch's west
and south edges carry no pins.

The block's LEF abstract gives the bounding box as its SIZE, because the kit's technology
LEF defines no OVERLAP layer to describe an L. Its obstructions are cut back to the L, so the
notch is free on every layer. A parent tool that checks macro overlap by the box will report
the tag RAMs in the notch, and that overlap is expected.


Pin order
=========

The pins are listed in order along each edge, with their layer and position, in
doc/pin_order.rst. That file is generated from the routed DEF by ``scripts/pin_order.py``
(``make pin-order``), which fails when a pin lies on the east edge or a notch edge. It also
lists the supply pin shapes. The order of release 1.0 is that of route 4, in which 288 of the
890 pins stand elsewhere than in the order written from make signoff 1 (runs/viu_top_eco.rst,
section Pin order), so a neighbor placed against that earlier order must be placed again.

=========== ===================================================== ===== =====
Edge        Neighbor                                              Pins  Layer
=========== ===================================================== ===== =====
west        rasterizer (``quad_*``), setup unit (``setup_*``),    230   M4
            ``clk``, ``rst_n`` and the scan ports
south       register files, ``rfN_*`` beneath cluster ``N``       572   M5
north       fabric, AHB-Lite slave with ``hclk`` and ``hresetn``  88    M5
east, notch none                                                  0
=========== ===================================================== ===== =====

From release 1.1 on, the pins of both levels are an input of the floorplan
(flow/viu_top/pins.tcl, flow/viu_cluster/pins.tcl), written from release 1.0's routed DEFs,
so the order of doc/pin_order.rst stands as it is and no neighbor needs to take it again.
The revision with starvation priority and the metal revision change cells and wires inside
the top only, so they keep the base revision's pins, outline and supply shapes. ``make
handoff`` writes the pin order of each revision from its own DEF and fails unless its pin
rows equal those of doc/pin_order.rst.


Power
=====

The block has one supply pair, ``VDD`` and ``VSS``, at 0.7 V. The parent's grid feeds it at
the top's M9 pins, which are the straps of the top's mesh. Each rail has 24 pin shapes in
the DEF of route 4: 22 straps 1.6 um wide at a pitch of 21.6 um, the two rails 10.8 um apart,
and two shorter pieces. Straps west of the notch reach 297.0 um, and those east of it stop
at 148.04 um, below the notch. The shapes and their extents are listed in
doc/pin_order.rst (section Supply pins).

The block's IR drop is taken with an ideal supply at every one of these shapes over its
whole length, so the parent's grid must contact each of the 48 shapes. The parent's own drop
up to the pins is not part of the figures below.

The static IR-drop limit of 2.5% of the supply on each rail is shared between the block's
levels, because their drops add. A cluster may drop 0.5% (3.5 mV) from its M6 supply pins to
its cells and SRAMs, and the top 2.0% (14 mV) from its M9 pins to its cells, its SRAMs and
the cluster pins (doc/spec.rst, section Power grid and IR drop). The figures below are the
worst drop on each rail in the release 1.0 run, the same in both revisions. The top's worst
drop is the largest anywhere on its grid, so the sum of the two levels bounds the drop at
every cell of a cluster. The top's worst points lie at the header SRAM (``VDD``) and at a
bank SRAM (``VSS``) in the northwest quadrant.

=========== ============== ================ ================ ==================
Level       Share          ``VDD``          ``VSS``          Margin, worse rail
=========== ============== ================ ================ ==================
cluster     0.5% (3.5 mV)  0.18% (1.26 mV)  0.18% (1.26 mV)  0.32% (2.2 mV)
top         2.0% (14 mV)   1.69% (11.8 mV)  1.52% (10.7 mV)  0.31% (2.2 mV)
both levels 2.5% (17.5 mV) 1.87% (13.1 mV)  1.70% (11.9 mV)  0.63% (4.4 mV)
=========== ============== ================ ================ ==================

The drop is computed at the power of the sign-off's power check, which is taken at the
typical corner (TT, 0.70 V, 25 C) with the activity of the sustained workload (6.39 us of
simulation, ``clk`` at 1.0 GHz). That power holds the cells, each SRAM's power from its
Liberty view at that activity (2.83 mW), and the 3 mW assumed for each SRAM by the IR-drop
target, which the sign-off adds on top. Each SRAM therefore counts at 5.83 mW, and each
cluster counts at the top with the 31.8 mW of its own run. Since the SRAMs count at nearly
twice the assumed 3 mW, the drop figures err on the safe side. The parts below are summed
from the power check's instance list, and both revisions give the same figures.

========================== ============ ==================================
Part                       Cluster      Whole block
========================== ============ ==================================
cells                      14.3 mW      78.1 mW (top 21.0, clusters 57.1)
SRAMs, Liberty power       8.5 mW (3)   59.4 mW (21)
SRAMs, 3 mW added for each 9.0 mW       63.0 mW
total                      31.8 mW      200.5 mW
========================== ============ ==================================


Clocks and resets
=================

================ ========= =================== ============ =====================================
Clock            Pin edge  ``func``            ``shift``    Domain
================ ========= =================== ============ =====================================
``clk``          west      1.0 GHz             100 MHz      all logic but the AHB slave
``hclk``         north     400 MHz             100 MHz      AHB slave and fabric registers
================ ========= =================== ============ =====================================

The two clocks are asynchronous, and every crossing between them is inside the block. The
port budgets count from the mean arrival of each clock at the block's registers rather than
from the clock pin, and the Liberty views carry the clock tree delays. Skew across the
hierarchy was 78.9 ps at SS in the base revision and 79.2 ps in the ECO revision (release
1.0, flat timing), against a limit of 100 ps.

``rst_n`` is the core reset, active low. It is asynchronous at the pin and passes a two-flop
synchronizer on ``clk``, so a low pulse of one ``clk`` period or longer is always seen. Its
latency in ``clk`` edges is given in doc/spec.rst (section Resets). The setup unit treats
every primitive ID as free after a core reset, and the register file drops a quad that was
cut off before ``rfN_last``.

``hresetn`` is the fabric reset, active low. It is used directly as a synchronous reset of
the fabric domain, so the parent drives it synchronously to ``hclk`` within the budget of
the AHB-Lite inputs. A transfer in the first ``hclk`` cycle after it rises is taken. The core
keeps running through a fabric reset.

A fabric reset assumes that ``clk`` keeps running. The core side finishes a core-domain
access that ``hresetn`` cut off, which takes about 12 ns with ``clk`` at 1.0 GHz, and the AHB
slave holds back the next core-domain access for six ``hclk`` cycles (15 ns) and until the
old acknowledge has fallen. Core-domain accesses, their bound of 16 ``hclk`` cycles and the
hold-off after ``hresetn`` hold for a ``clk`` period of 1.0 to 2.1 ns with ``hclk`` at
400 MHz. The testbench also passes with a 2.1 ns ``clk`` period (doc/design_review.rst,
finding 14).
With ``clk`` stopped, an acknowledge that was already raised cannot fall, so the next
core-domain access holds ``hreadyout`` low until ``clk`` runs again. Fabric registers stay
accessible.

In the other direction, the core reset reaches the fabric side as a flag stretched to ten
``clk`` cycles, four ``hclk`` periods at the nominal rates, and FSTATUS.core_in_reset shows
it. Core-domain accesses end with ERROR while it is set.


Port budgets
============

Each port has the external input or output delay below, counted from the mean clock
arrival. The minimum delay is 0 at every port, for hold. The constraints drive each input
from ``BUFx4_ASAP7_75t_R`` and load each output with 4 fF.

=========================================================== ====== ============ ========
Ports                                                       Clock  ``func``     ``shift``
=========================================================== ====== ============ ========
``quad_*``                                                  clk    450 ps       4.0 ns
``setup_*``, including ``setup_free_*``                     clk    400 ps       4.0 ns
``rfN_*``                                                   clk    500 ps       4.0 ns
``scan_en``                                                 clk    held at 0    4.0 ns
                                                            hclk   held at 0    4.0 ns
``scan_in[10:0]``, ``scan_out[10:0]``                       clk    500 ps       4.0 ns
AHB-Lite (``h*``), of the 2,500 ps period                   hclk   1,100 ps     4.0 ns
``scan_in[11]``, ``scan_out[11]``                           hclk   500 ps       4.0 ns
``rst_n``                                                   clk    500 ps       500 ps
=========================================================== ====== ============ ========

``rst_n`` is bounded by a maximum delay of one core period (1.0 ns) into its synchronizer
and has no hold check. In ``func`` neither the scan inputs nor the scan outputs are timed
for setup, because they carry data only while shifting: with ``scan_en`` low a scan input
reaches only scan data pins that no flop selects. Their hold is timed in both modes. A
parent that drives a scan input from logic that also serves ``func`` must keep that logic
off the scan input in ``func``. ``scan_en`` is held at 0 in ``func`` and changes only while
both clocks are stopped, so it is timed in ``shift``, against ``clk`` for the ``clk`` flops
and the clusters and against ``hclk`` for chain 11, with no path between the two clocks.
Every timing view of the block carries the setup and hold arcs of ``scan_en`` and of each
scan input, so that the parent times them in ``shift`` with the views it uses in ``func``.

The cluster's timing views are held to an interface budget of their own
(constraints/viu_cluster_budget.csv), which gives for every group of the cluster's ports the
setup, hold and clock to output that the views may show at SS and FF. A rebuilt cluster
whose views leave the budget fails ``make viu_cluster-budget-check``, so the top needs no new
timing closure for a cluster that passes it.


Scan
====

Every flop is on one of twelve chains. A chain holds flops of one clock and passes the
block's ports on the west edge.

======= ======== ==============================================================
Chains  Clock    Flops
======= ======== ==============================================================
0 to 7  ``clk``  cluster ``N`` on chains ``2N`` and ``2N + 1``
8 to 10 ``clk``  top
11      ``hclk`` top, AHB slave and fabric registers
======= ======== ==============================================================

Shift runs with ``scan_en`` high and both clocks at 100 MHz. ``scan_en`` is held low in
``func``. In release 1.1 the spare flops are in the chains too: on the repaired base the
top's chains 8 to 10 hold 2,945, 2,945 and 2,943 flops and chain 11 holds 97, the clusters'
2,322 and 2,327 (scan shift check of commit 8574506), so a pattern takes 2,945 shift cycles,
29.5 us at 100 MHz. The metal revision keeps these chains, with three of their spare flops now
functional. In release 1.0 the longest chain had 2,929 flops in the base revision and 2,935
in the ECO revision, whose eight new flops join chain 10. The chain lengths are given in doc/spec.rst
(section Scan and clock gating).


Revisions
=========

Three revisions of the top are delivered from release 1.1 on, with the same cluster. The
base revision is built by ``make`` into ``build/viu_top``. The ECO revision adds starvation priority to the bank
arbiter (doc/spec.rst, section Starvation priority). It is made by the ECO stage from the
base revision's routed database, with the RTL and test changes of eco/ applied to a copy,
into a folder of its own (``build/viu_top_eco``, ``make viu_top_eco-final``). Both carry the
cell name ``viu_top``, so the parent reads the views of one revision only.

With the present clusters the two revisions behave the same at every port of ``viu_top``,
cycle by cycle, because a cluster never requests in the cycle after a grant and round robin
alone then grants every request within three cycles (doc/spec.rst, section Starvation
priority). The ECO revision changes grants only where a future cluster requests again
straight after a grant, so the choice between the revisions does not change the port
timing that the neighbors see today.

The metal revision adds CTRL bit 1, ``merge_disable``, and reads ID 0x56495502 (doc/spec.rst,
section Merge disable). It is made in metal alone on the base revision's routed database by
the metal stage (``build/viu_top_metal``, ``make viu_top_metal-final``): spare cells and
existing cells are connected anew, and every cell, the clock tree, the pins and the supply
layers V7 to M9 stay as the base has them. With ``merge_disable`` at 0 it behaves as the base
revision at every port, apart from the values that ID and CTRL read.

Each revision's views are written from its own folder into ``build/handoff/REVISION/``
(``base``, ``eco`` or ``metal``). The SDC of a revision names register pins of its own netlist, so each
revision is integrated with its own views.


Hand-off views
==============

``make handoff`` builds the views of each revision in ``HANDOFF_REVISIONS`` and of the
cluster. Nothing under build/ is committed.

================================ ============================================================
File                             Contents
================================ ============================================================
``viu_top.gds``                  layout, with the cluster's layout merged in
``viu_top.lef``                  abstract, obstructions cut back from the notch
``viu_top_slow.lib``             timing model at SS, 0.63 V, 100 C
``viu_top_typical.lib``          timing model at TT, 0.70 V, 25 C
``viu_top_fast.lib``             timing model at FF, 0.77 V, 0 C
``viu_top.v``                    routed netlist
``viu_top_CORNER.spef``          parasitics of the top's nets for ``slow``, ``typical`` and
                                 ``fast``, the same file for each corner
``viu_top_MODE.sdc``             constraints of mode ``func`` or ``shift``
================================ ============================================================

The cluster's abstract goes to ``build/handoff/viu_cluster/`` as ``viu_cluster.lef``,
``viu_cluster_slow.lib``, ``viu_cluster_typical.lib``, ``viu_cluster_fast.lib`` and
``viu_cluster.gds``. The SRAMs are empty cells in both layouts, because the kit's
``fakeram7_64x256`` has an abstract only.

Each timing model is written in a session that loads one corner alone, with the cluster's
model of that corner, so that no view takes another corner's delays. It is written from the
mode ``func`` constraints less their ``set_driving_cell`` lines, because a driving cell on
the clock port would be counted into every arc. The model leaves out the setup exception on
the scan outputs, so it is tighter than the constraints there.

The SPEF is the same at every corner. The kit gives one extraction rule file
(``rcx_patterns.rules``) with a single corner, and each corner's file is a copy of the one
extraction, so that a tool which reads a SPEF for each corner finds one.

The SDC of each mode is written by ``write_sdc`` after the mode's constraints
(``constraints/viu_top.sdc`` with ``SIGNOFF_MODE`` set) are read on the routed database and
its parasitics. The port budgets appear there with the register clock pin that stands for the
mean clock arrival as their reference pin, so the file sources no other script.

================================ ============================================================
Variable                         Meaning
================================ ============================================================
``HANDOFF_REVISIONS``            revisions to build, ``base`` unless set (``base eco`` once
                                 the ECO revision exists)
``HANDOFF_FOLDER_base``          folder of the base revision's ``6_final.odb``, ``.def``,
                                 ``.v``, ``.spef`` and ``.gds``, ``build/viu_top``
``HANDOFF_FOLDER_eco``           the same for the ECO revision, ``build/viu_top_eco``
``HANDOFF_CLUSTER``              folder of the cluster's ``6_final.gds`` and ``views/``,
                                 ``build/viu_cluster``
``HANDOFF_DIR``                  output folder, ``build/handoff``, which must lie under build/
``PIN_ORDER_DEF``                DEF for ``make pin-order``, the base revision's
================================ ============================================================

A saved copy of a routed top is given by its absolute path, for example
``HANDOFF_FOLDER_base=$(realpath build/runs/NAME)``. The Makefile's stage rules match
``build/LEVEL/`` and would otherwise try to rebuild the copy. The cluster is given the same
way to keep ``make`` off its stages.


Estimates
=========

The SRAMs have a typical timing view only, timed at SS and FF with a 10% derate, and their
power is that view's with 3 mW added for each. Every figure that includes the SRAMs is
therefore an estimate:

- the setup and hold slack of both levels and the flat timing (release 1.0), since they
  contain the paths into and out of the SRAMs
- the timing models at SS and FF, wherever a path to or from a port passes an SRAM
- the power figures and the IR drop of both levels, which take each SRAM at its Liberty
  power with 3 mW added
