First synthesis and the lane count
======================== ============ ============ ============ ============
Run                      ``LANES``    Cells        Registers    SLVT share
======================== ============ ============ ============ ============
cluster, first           1            14,500       n/r          5.6%
top, first               1            27,954       n/r          5.3%
cluster, complete RTL    1            13,513       3,267        n/r
cluster, complete RTL    2            21,559       4,613        6.4%
top, complete RTL        2            39,195       8,870        6.9%
======================== ============ ============ ============ ============

n/r: not recorded in that run.

The first cluster run read RTL that was still being written, and the run of
the complete RTL at ``LANES = 1`` gave 13,513 cells. At ``LANES = 1`` the block comes to
about 86,000 cells against the planned 120,000, and at ``LANES = 2`` to about 125,000, so the
lane count was set to 2 (doc/spec.rst, Size and lane count). The dispatcher grows with it,
from 13,856 to 24,330 cells, because it evaluates two pixels a cycle.

The plan put the top's own logic at 20,000 cells and the design review at about 30,000
(finding 12). The measured 39,195 cells at ``LANES = 2`` are mostly the dispatcher (two
reciprocal pipelines of 837 registers each) and the crossbar's four 384-bit registers.
