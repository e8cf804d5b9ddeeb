make signoff 1: both levels from a clean clone
==============================================

Commit 22e1a68 was cloned into a new folder with an empty ``build/``, and
``make viu_cluster-views viu_cluster-final viu_top-final THREADS=8`` built the cluster and
the top from synthesis to GDS in 22 minutes. The clone was then brought to commit ff3e74d,
whose changes touch the make rules of the checks, the documents, the revision with
starvation priority and the clock-gate check, but no input of a stage: the same make call
ran no stage and took 1.5 s. ``make signoff-base THREADS=8`` then ran the cluster's
sign-off, the top's (variant ``base``) and the project's own checks, each whatever the
others gave. The clone has no locked limits beside it, so the lock item was not applicable
in this run; it passes in the project's checkout (``signoff run ... --only lock``).

.. image:: pictures/viu_top_route3.png
   :width: 640

The top's final database is byte for byte that of route 3 (the same ``6_final.def`` and
``6_final.v``), and so is the cluster's, so route 3's picture shows this run's layout.

Sign-off
--------

The first run, from ``make signoff-base``:

::

   SIGNOFF PASS viu_cluster: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL viu_top-base (not signed off): 28 passed; failed: record
           fail power_mw: 200.32, recorded as 73.223 (within 1.46)
           note: each viu_cluster counts with the 31.77 mW of its own run

Every check of both levels passed but the top's record. Once the cluster's finished run is
there, the top's power check counts each cluster with the 31.77 mW of that run, so the top's
figure became the whole block's 200.3 mW. The recorded 73.2 mW came from route 3's run, which
found no cluster run and counted the top alone. The power check was run again with
``--record`` on the same build, the renewed row was committed (3351b8b), and the top's whole
sign-off ran again on the same build after the cluster's finished run:

::

   SIGNOFF PASS viu_top-base: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

=============================== =================== ===================
Figure                          viu_cluster         viu_top-base
=============================== =================== ===================
setup slack (SS)                +10.8 ps            +14.5 ps
hold slack (worst corner)       +7.9 ps (FF)        +8.6 ps
static IR drop                  0.18 %              1.70 % VDD, 1.53 % VSS
power, workload, TT             31.8 mW             200.3 mW, clusters included
die area                        11,869 um2          141,004 um2 (box of the L)
cell area                       3,886.5 um2         7,832.4 um2
mutants caught, all / control   29 of 30 / 20 of 20 30 of 30 / 18 of 20
gate-level runs                 24 of 24            24 of 24
DRC, LVS                        pass                pass
=============================== =================== ===================

Both runs' ``lvs`` notes say that ASAP7 has no LVS deck: the GDS's metal and vias were traced
to the cells' pins and no device was extracted. The SRAM paths and power are estimates on a
typical-only view.

Project's own checks
--------------------

``make -k own-checks``, after both sign-off runs, on their netlists and parasitics. Every
check passed.

=================== ===================================================================
Check               Result
=================== ===================================================================
Scan shift          cluster 2 chains (2,306 and 2,307 flops); top 12 chains, 27,330 scan
                    flops, longest 2,929; 128 bits through each chain
Four-state reset    13 control outputs 0 or 1 from cycle 8 of clk (hclk cycle 2) to the
                    end, and the traffic item, on the RTL and on both final netlists
Flat timing         func: setup +8.0 ps (SS), hold +7.7 ps (FF); shift: setup +274.1 ps,
                    hold +7.7 ps; clk skew 81.4 ps (SS) and 62.0 ps (FF), hclk 1.5 ps
Loop                worst pair u_cluster1 to u_cluster0, +178.6 ps (SS), at least 100 ps;
                    loop-register skew 27.7 ps (SS) and 26.7 ps (FF), at most 30 ps
SLVT share          top 9.5 %, cluster 9.6 %, whole block 9.6 %, at most 25 %
Outline             L of 105,753 um2, 75.0 % of its 473.04 x 298.08 um box (141,004 um2)
Floorplan, cluster  utilization 52.6 % against 53.0 %, pins, SRAMs facing their logic,
                    2 chains, layers M2 to M5
Floorplan, top      channels 11.496 um, band 38.07 um, notch a quarter of the box, hub
                    42.3 % full, 890 pins on their edges, 12 chains, layers M2 to M7
Clock gates         12 of 12 runs with the checker on the 50 gate cells, no fault
=================== ===================================================================

The clock-gate check (``make clock-gate-check``) binds a checker to every ``ICGx1`` cell and
fails a run when a gated clock rises with its enable latched low, or when a test enable is
high, while the bench is in functional mode. In the workload run the gates were closed at
262,412 of 319,600 clock edges, and every one of the 50 gates was closed at some edge. With
the wrappers' test enable inverted, as the cluster's survivor 11 does, all twelve runs fail
(``make clock-gate-check-test``). The sign-off's bench may not reach inside the design (its
design check failed a ``bind`` in the bench), so the checker runs in a bench build of its own
and survivor 11 stays a survivor in the sign-off's count.


Rebuilds by content
-------------------

Each stage keeps a stamp of its inputs' checksums (flow/README.rst). Two checks were made on
the build of this run:

- A second clone of commit 22e1a68, laid over the kept ``build/``, ran
  ``make viu_cluster-views viu_cluster-final viu_top-final``. No stage and no synthesis ran
  (1.6 s), although every file of the checkout was newer than every database.
- On a copy of the build, a comment line added to ``flow/viu_top/finish.tcl`` and the same
  make call re-ran the top's last stage alone (``inputs changed: viu_top.6_final``, 20
  minutes at four threads). The cluster's databases kept their dates, and the top's new DEF
  was byte for byte the old one, so the GDS was not merged again.

The first ``make signoff`` of this run re-ran the top's last stage although its stamp was
unchanged. Make takes a file that it reaches through a chain of pattern rules as
intermediate, and ``.SECONDARY`` kept such files without making them count as up to date.
The Makefile now declares every file ``.NOTINTERMEDIATE``, and the run was started again.

Request-grant loop
------------------

The worst loop path of the final database, from the flow's last stage (SS, through the
cluster's timing views):

::

   248.5 ^ u_cluster1/clk
   489.3 ^ u_cluster1/req_addr[0]
   513.2 ^ hold31037/Y (BUFx2)
   538.0 ^ hold31038/Y (BUFx2)
   604.6 ^ hold31039/Y (BUFx2)          fanout 9
   666.9 v _45344_/Y (INVx1)
   715.6 v _47092_/Y (AO32x1)
   788.7 v _47093_/Y (AO33x2)
   816.0 v _47100_/Y (AND5x2)
   847.2 v hold29959/Y (BUFx2)
   876.0 v hold29960/Y (BUFx2)
   920.9 v hold29961/Y (BUFx2)          fanout 9
   957.6 v _47592_/Y (AO32x1)
   998.6 v _47593_/Y (AO331x1)
  1057.4 v _47600_/Y (OR4x2)
  1091.1 v rebuffer9115/Y (BUFx6f)
  1127.2 v rebuffer9116/Y (BUFx6f)
  1133.5 v u_cluster0/req_grant        slack +175.4 ps

Six hold buffers, 220 ps at SS, lie on this path. Each group drives nine loads, so it sits on
the segment that the loop shares with short paths. Over all twelve ordered pairs of
clusters, 20 hold buffers lie on the worst loop paths. Timed at FF on the same database, the
short paths through them end at the banks' port registers (``u_bankN.port_clusters_q``,
``port_word_q``) and at ``u_store.final_id_q``, with 71 to 111 ps of hold slack left: the
padding was sized at the clock tree and at global route, on the estimates of those stages,
and the routed repair never takes it back.

One attempt was made at the cause. Hold repair after the tree and after global routing ran
with the loop's grant pins constrained 200 ps short of the period, so that it could not
spend loop slack and had to pad the short branches. The top was run again from the placed
database of route 3 (build only, not committed):

=================== ================== ==================
Stage               route 3            attempt
=================== ================== ==================
clock tree          +128.3 ps          +128.3 ps
global route        +67.0 ps           +65.0 ps
after repair        +127.2 ps          +138.8 ps
detailed route      +127.2 ps (0 DRC)  +134.2 ps (0 DRC)
final, repaired     +175.4 ps          stopped
=================== ================== ==================

The loop and the hold slack after routing (+8.0 ps against +6.1 ps) both gained, but the
routed repair of the last stage left 18 router markers and 21 shorts in a spot of about
7 x 4 um at the hub's corner (230 to 237 um east, 145 to 149 um north), and extraction
refused the layout. A further detailed route of 391 s left the same 18. The spot lies against
the L's inner corner at (236.52, 149.04) um, where the ECO trial's router markers fell too
(runs/viu_top_eco_trial.rst). The change was not kept, so the base keeps +175.4 ps through the views and +178.6 ps flat, above the 100 ps
that doc/spec.rst asks of it, with its hold padding on the loop. The revision with
starvation priority cannot close on it (runs/viu_top_eco_trial.rst), so the padding has to
move off the loop before that revision can be signed off.

A second attempt (runs/viu_top_route4.rst) kept the same hold repair and stopped the hub
5.4 um short of the inner corner. It routed clean, with +238.1 ps on the loop, one hold
buffer on the worst loop paths and 2,244 hold buffers in all, but the top's own floorplan
check fails it on the hub's distance from the corner (6.48 um against 5.0 um), so it is not
the signed-off base.

Mutant survivors
----------------

The cluster's mutants: 29 of 30 caught, survivor 11 (``viu_clock_gate``'s test enable
inverted at the sequencer's lane gate), which holds a clock gate open and changes power only.
The project's clock-gate check catches it (section Project's own checks). The top's mutants:
30 of 30 caught, and 18 of 20 in control logic, with survivors 92 and 95 as in route 3:

::

   survivor 92 (control): rtl/viu_quad_dispatch.sv:336: bit 1 of the value after
     'issue_group <= issue_group + 2'd1;' stuck at 0, in the logic of u_dispatch.issue_group
   survivor 95 (control): rtl/viu_cluster_outbuf.sv:109: 'result_valid && word_last' inverted
     as the condition of 'if (result_valid && word_last) begin', in the logic of
     u_cluster2.u_outbuf.write_addr_q

Neither changes an output of its module. Each was proved for every cycle from a start of
zeros with the module's inputs free, on a copy of the RTL of c1beb8d, with Yosys and ABC, in
scratch scripts that are not part of the project. The sign-off's own proof had not decided
either within its time, so both stay survivors in its count.

- 95: ``write_addr_q`` is read only in the cycle after ``result_valid && word_last``, which
  never holds two cycles running, and the address it loads changes only in such a cycle, so
  the mutant has loaded the same address a cycle early. A sequential miter of
  ``viu_cluster_outbuf`` against the mutant, with both SRAMs cut out (their inputs compared as
  outputs in every cycle, their read data a shared free input), was proved equivalent by
  ABC's ``dprove`` in 0.13 s. With ``write_addr_q`` exposed the same miter fails in frame 9,
  so the register itself does differ.
- 92: ``issue_group`` reads 2 only while ``issue_active`` is clear, where the mutant holds 0,
  and none of its readers uses the value then (``issue_final`` compares with 1, the pixel index
  takes bit 0, and ``token_group`` travels with ``token_valid``). The whole
  ``viu_quad_dispatch`` with its lanes was checked against the mutant with an inductive
  invariant (equal flops but ``issue_group`` and ``token_group``, the original below 3 and
  below 2 while active, the mutant's bit 1 low, bit 0 equal, ``token_group`` equal where
  ``token_valid`` is set), which ABC's ``iprove`` found to hold from zero and to be inductive
  with equal outputs. The clock gates were modelled as clock enables (``ENA | SE``); at the
  level of their latches the miter was checked for 17 steps only. Without either of two
  terms of the invariant the check fails, so it is not vacuous.

What was not run
----------------

The revision with starvation priority was not built by make in this run (runs/
viu_top_eco_trial.rst), and ``make handoff`` was not run on this build.
