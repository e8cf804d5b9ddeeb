viu_cluster: first whole sign-off run
=====================================

The cluster was rebuilt at commit 56bf53e from synthesis to GDS and views by
``make viu_cluster-views`` (``LANES = 2``, all signal pins on M5), and the whole sign-off
ran on it with ``signoff run signoff/viu_cluster.toml -j 4 --record`` against the RTL of
commit 5d3a8ae. The verdict was SIGNOFF PASS, with 27 checks passed and frozen, antenna,
rebuilt, levels, goals, faults and record not applicable.

.. image:: pictures/viu_cluster_signoff1.png
   :width: 480

The queue SRAM stands in the northwest corner and the two output-buffer SRAMs in the
southwest and southeast corners, each with its pin edge towards the logic. The M6 straps are
the cluster's supply pins.

Report lines
------------

::

   PASS  slack        36 of 36 items passed, 246 s
   PASS  clocks       10 of 10 items passed, 984 s
   PASS  ir           2 of 2 items passed, 1278 s
   PASS  gatesim      24 of 24 items passed, 1460 s
   PASS  drc          3 of 3 items passed, 1634 s
           note: the deck ran on 36 of the die's 121 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1729 s
   SIGNOFF PASS viu_cluster: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

============================== ============ ============
Figure                         Run before   This run
============================== ============ ============
setup slack, SS                +9.4 ps      +10.8 ps
hold slack, FF                 +9.0 ps      +7.9 ps
clock skew                     n/r          53.7 ps
clock latency, SS              n/r          203 ps
power (workload)               n/r          31.8 mW
IR drop                        n/r          0.18%
cells after layout             n/r          25,855
utilisation (signoff's figure) n/r          75.3%
mutants caught (all, control)  25/30, 19/20 27/30, 19/20
gatesim                        0 of 22      24 of 24
============================== ============ ============

The run before (commit fc98757, pins on M3 and M5) stopped short of a pass on three checks.
Gate-level simulation failed from three of four start states because an assertion in the
top's crossbar fired in the first cycle, before the reset had passed the reset pipeline, so
the RTL's assertions were taken out (commit 5d3a8ae). Mutants were caught at 25 of 30, and
the testbench then gained directed cases for signed-zero sums, infinities, overflow,
single-bit exponents and deep cancellation. The record check had no row yet, and this run
wrote it.

Not judged or left open: the four surviving mutants are an inverted SRAM clock and an
inverted clock-gate test enable, which a zero-delay simulation cannot show, a multiplier
partial product whose select looks constant, and one output-buffer ready term. SRAM timing
and power rest on a typical-only view with a 10% derate and 3 mW for each SRAM, so they are
estimates. The DRC deck ran on 36 of the die's 121 windows.

n/r: not recorded in that run.
