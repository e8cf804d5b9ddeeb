Release 1.0
===========

Release 1.0 is commit 0f19c5d. It was cloned into /work/rel, beside the locked limits, so
that the sign-off's lock item is judged, with an empty ``build/``, and
``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` and then ``make handoff THREADS=8`` ran
there (runs started 2026-12-20 20:35 UTC). The release bars apply to each of the three
sign-off runs: nothing may be open. Later commits change documents, records and the tools'
README only, and no input of a stage or a check.

.. image:: pictures/viu_top_route4.png
   :width: 640

The base top's routed DEF is byte for byte that of route 4 (runs/viu_top_route4.rst), and
the revision's is byte for byte that of runs/viu_top_eco.rst, so those records' pictures show
this run's layouts.

Sign-off
--------

::

   SIGNOFF PASS viu_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS viu_top-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS viu_top-eco: 31 passed; not applicable: antenna, rebuilt, faults

The lock item passed in all three runs, and the record item compared every figure with
runs/signoff.csv and found each within its bar. The revision's goals passed: 147 cells added
(at most 150) and 22 moved (at most 400), with 23 removed and 52 resized. Its frozen check on
the base's routed DEF (clock tree, pins, pin order, outline) and its equivalence to the
patched RTL passed. The mutant survivors of both top runs are 92 and 95, which were proved to
change no output of their modules (runs/make_signoff1.rst); the cluster's is 11, which the
clock-gate check catches.

===================================== =============== =============== ===============
Figure                                viu_cluster     viu_top-base    viu_top-eco
===================================== =============== =============== ===============
setup slack, SS                       +10.8 ps        +24.0 ps        +25.7 ps
hold slack, worst corner              +7.9 ps         +8.1 ps         +8.1 ps
static IR drop, VDD                   0.18 %          1.69 %          1.69 %
power, TT (whole block at the top)    31.8 mW         200.5 mW        200.5 mW
mutants killed, all (control)         96.7 % (100 %)  100 % (90 %)    100 % (90 %)
line / branch coverage                100 / 100 %     100 / 100 %     100 / 99.7 %
cells at synthesis                    21,559          39,320          39,413
cells added / moved by the ECO        n/a             n/a             147 / 22
DRC violations                        0               0               0
===================================== =============== =============== ===============

Own checks
----------

``make -k own-checks`` (base) and ``make -k own-checks-eco arb-eco-test`` (revision) ran
inside ``make signoff``.

=========================================== ======================= =======================
Check                                       Base                    Revision
=========================================== ======================= =======================
flat setup, func, SS                        +8.0 ps                 +8.0 ps
flat hold, func, FF                         +4.9 ps                 +6.6 ps
clk skew across the hierarchy, SS / FF      78.9 / 50.1 ps          79.2 / 50.3 ps
loop, worst pair of clusters, SS            +243.9 ps (at least     +69.5 ps (at least 0)
                                            100)
loop-register skew, SS / FF                 16.1 / 14.7 ps          16.4 / 14.9 ps
scan shift, 12 chains, longest              2,929                   2,935
four-state reset, RTL and netlist           pass                    pass
SLVT share, top / whole block               14.4 / 11.3 %           14.6 / 11.3 %
outline                                     L of 105,753 um2        L of 105,753 um2
floorplan, cluster                          utilization 52.6 %      n/a
floorplan, top                              channels 11.496 um, hub n/a
                                            6.48 um from the corner
clock-gate check (12 bench runs)            pass                    n/a
=========================================== ======================= =======================

The ECO stage wrote the checksums of the cluster's databases before and after it ran, and
they were equal (first 16 hex digits of SHA-256):

::

   5559c746c2b7c35c  build/viu_cluster/6_final.gds
   7a36ac4b5677437a  build/viu_cluster/6_final.v
   e0b8e66105c67b5a  build/viu_cluster/views/viu_cluster.lef
   7e29047846a14368  build/viu_cluster/views/viu_cluster_slow.lib
   eb6c4ecacb8d62fd  build/viu_cluster/views/viu_cluster_typical.lib
   4673f16ac7791ed7  build/viu_cluster/views/viu_cluster_fast.lib

The GDS differs from that of the build in runs/viu_top_eco.rst because the merge writes its
date into the file. The netlist, LEF and Liberty are the same.

Hand-off
--------

``make handoff`` wrote, for each revision under build/handoff/base and build/handoff/eco,
the GDS, netlist, LEF, Liberty and SPEF at SS, TT and FF, and SDC for ``func`` and
``shift``, and the cluster's GDS, LEF and Liberty at the three corners. Each revision's pin
order, written from its own routed DEF, has the same 890 pin rows as doc/pin_order.rst. The
patched arbiter's bench (``make arb-eco-test``, three seeds) passed in the same run.

Not run
-------

The planted-fault tests of the own checks (``make own-checks-test``) are not part of
``make signoff``. Of them, the hub's distance test was run once on route 4's placed DEF at
commit e1efd35, with the hub region moved 13.52 um south, and the floorplan check failed as
it must::

   FAIL hub: 26.0% of 1573 um2 taken by cells, at most 60%, 20.00 um from the inner corner, at most 8.0


Each sign-off run drew its mutants once, with the default seed. The release run judges the
databases of this commit only; the base with the pin places of make signoff 1 is described
in runs/viu_top_eco.rst and is not part of the release.
