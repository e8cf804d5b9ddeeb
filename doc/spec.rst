========================
Market-VIU specification
========================

Market-VIU is the varying interpolator of one shader core. The setup unit writes the plane
equations of each primitive into it, the rasterizer sends it 2x2 pixel quads, and it returns
perspective-correct binary32 attribute values to the register file. The block is built in
ASAP7 at 1.0 GHz as a top level, ``viu_top``, that holds the shared units and nine SRAMs, and
four copies of one hardened cluster, ``viu_cluster`` (instances ``u_cluster0`` to
``u_cluster3``). Each cluster holds ``LANES`` interpolation lanes and three SRAMs. All 21
SRAMs are ``fakeram7_64x256`` macros behind the wrapper ``viu_sram_64x256``.

Each lane produces one component of one pixel a cycle, so the block delivers ``4 * LANES``
components a cycle. With ``LANES = 1`` that is one pixel a cycle at one four-component
attribute, which is the rate of 1 Gpixel/s that sets the clock. The ports, bit layouts and
registers are given in the interface document (doc/interface.rst).

The RTL is frozen at commit dc325ae. From then on an RTL change is made only for a
report, a review finding or a failing test, named in its commit message, and the revision
with starvation priority is a patch in eco/ (section Starvation priority). The die outline
of each level is one of the specification's limits from the freeze on (signoff/).


Units
=====

==================== ===================== =============== ========================================
Unit                 Module                Placed in       Contents
==================== ===================== =============== ========================================
Primitive store      ``viu_prim_store``    top             Header SRAM, eight coefficient bank SRAMs,
                                                           valid and last-seen flags, in-flight
                                                           counters, release mask
Quad dispatcher      ``viu_quad_dispatch`` top             Quad input, evaluation points, 1/w plane
                                                           and reciprocal, credits
Bank arbiter         ``viu_bank_arbiter``  top, hub        Round robin and merge for each bank, setup write slots
Coefficient crossbar ``viu_coef_xbar``     top, hub        Registered 4x4 crossbar of 384-bit bank words
Control registers    ``viu_ahb_regs``      top, ``hclk``   AHB-Lite slave, fabric and core-domain registers
Cluster              ``viu_cluster``       four partitions 64-quad queue, ``LANES`` lanes, 16-quad
                                                           output buffer, register-file port
==================== ===================== =============== ========================================

The memories are allocated as follows.

=================================== ===== ========================================
Use                                 SRAMs Word
=================================== ===== ========================================
Coefficient banks, two SRAMs a bank 8     one attribute (384 of 512 bits used) at
                                          ``{prim_id[5:2], attr}``
Primitive header and 1/w plane      1     one primitive at ``prim_id``
Quad queue, one a cluster           4     one dispatch record (192 bits)
Output buffer, two a cluster        8     two pixels of one attribute (256 bits)
=================================== ===== ========================================


Data flow
=========

A primitive arrives on the setup port as a packet of ``1 + 3N`` beats of 128 bits for ``N``
attributes (1 to 4). The first beat holds the header and the 1/w plane and is written to the
header SRAM. Each attribute then takes three beats with the a, b and c coefficients of its
four components. The three beats are gathered into one 384-bit word, which is written
whole because the macro has no write mask. It goes to bank ``prim_id[1:0]``, split over the
bank's two SRAMs. The primitive becomes valid once its last attribute word is written.

A quad arrives on the quad port and waits until its primitive is valid. Quads leave the
dispatcher in arrival order, so a waiting quad holds up those behind it. The dispatcher reads
the header, chooses the evaluation point of each pixel, evaluates the 1/w plane and one
reciprocal for each pixel (``LANES`` pixels a cycle), and sends a dispatch record of two
96-bit beats to a cluster that has a credit. It sustains one quad every ``4 / LANES`` cycles
with no bubble between quads, across primitives too, while primitives are valid and credits
are available.

The cluster writes the record into its queue. For each quad in queue order it requests one
bank word for each attribute, walks attribute, then pixel, then component, and produces one
component a lane each cycle. Results are packed into 256-bit words in the output buffer and
leave on the register-file port as 128-bit beats, one vec4 of one pixel each, in attribute
then pixel order. All four pixels of a quad are returned, covered or not, because the pixel
shader runs on whole 2x2 quads for its derivatives (Direct3D Rasterization Rules, section
"Derivatberäkningar vid multisampling" of the Swedish translation). A cluster returns its
quads in dispatch order.

With ``LANES = 2``, lane 0 takes pixels 0 and 2 and lane 1 takes pixels 1 and 3, so pixels 0
and 1 are computed together and then pixels 2 and 3. The order on the port is unchanged.


Arithmetic
==========

Every value is IEEE 754 binary32. The rules below hold for each floating-point operation of
the reference model and of the RTL, and results are bit-exact to the model.

- Each multiply and each add is rounded to nearest, ties to even, on its own. There is no
  fused multiply-add.
- A subnormal operand is taken as zero of the same sign.
- A result that is tiny after rounding is flushed to zero of the same sign. Tiny means that
  the result, rounded to 24 bits as if the exponent range were unbounded, has a magnitude
  below 2^-126.
- Overflow gives infinity of the result's sign.
- A NaN result is always 0x7FC00000. Infinity times zero and infinity minus infinity give NaN.
- A sum that is exactly zero is +0, except that (-0) + (-0) is -0.
- The reciprocal is ``1/q`` rounded to nearest even under the same rules. ±0, including a
  flushed subnormal, gives ±infinity, ±infinity gives ±0, and NaN gives 0x7FC00000.

Tininess is judged after rounding, so a product that rounds up to 2^-126 survives. The two
vectors below mark the boundary.

======================= ========== ========================================
Operation               Result     Reason
======================= ========== ========================================
0x3F7FFFFE * 0x00800001 0x00800000 exact product 2^-126 (1 - 2^-46) rounds to 2^-126
0x3F7FFFFF * 0x00800000 0x00000000 exact product 2^-126 (1 - 2^-24) fits in 24 bits and is tiny
======================= ========== ========================================

The perspective-correct method is the usual one (Varying Unit Survey, section "How
perspective correction works"). The setup unit divides each attribute by w at the vertices and
sends plane coefficients. For a pixel evaluated at (x, y) in pixels:

.. code-block:: text

   q = ((aq * x) + (bq * y)) + cq        1/w plane, in the dispatcher
   w = recip(q)                          one reciprocal per pixel, in the dispatcher
   p = ((a * x) + (b * y)) + c           each component, in the lane

The result is ``p * w`` for smooth attributes (mode 0) and ``p`` for no-perspective
attributes (mode 1). For flat attributes (modes 2 and 3) the result is the stored 32 bits of
``c``, which the setup unit loads with the provoking vertex's value. A flat result is exempt
from the flush and NaN rules because integer varyings are passed flat. For example, flat
values 0x00000005 and 0xFFFFFFFF come out unchanged.


Evaluation points
=================

Pixel ``i`` of a quad is numbered 0 top left, 1 top right, 2 bottom left and 3 bottom right.
Its evaluation point, in sixteenths of a pixel, is

.. code-block:: text

   X16 = 32 * quad_x + 16 * (i & 1)  + 8 + dx
   Y16 = 32 * quad_y + 16 * (i >> 1) + 8 + dy

and ``x = X16 / 16``, ``y = Y16 / 16``. X16 and Y16 lie between 2 and 65534, so both
coordinates are exact in binary32. The offset (dx, dy) is (0, 0) at the pixel center and, for
the standard 4x pattern, (-2, -6), (6, -2), (-6, 2) and (2, 6) for samples 0 to 3.

The dispatcher gives each pixel a 3-bit point code from the quad's ``location`` field:

============ ========================================
Location     Point code
============ ========================================
center (0)   4, the pixel center
centroid (1) from ``m = coverage[4i+3:4i] & sample_mask``, 4 when ``m`` is 0 or 0xF,
             otherwise the index of the lowest set bit of ``m``
sample (2)   the quad's ``sample`` field (0 to 3)
reserved (3) 4, and ERROR bit 2 is set
============ ========================================

The centroid rule follows the reference rasterizer (Direct3D Rasterization Rules, section
"Centroidsampling av attribut vid Multisample Antialiasing"). The sample mask is applied
before the choice, so a masked sample is never used. The pixel center is used when the pixel
is fully covered or not covered at all, and otherwise the first covered sample outward from
the center. The four samples of the pattern lie at the same distance from the center, so the
outward order is the sample index order.


Request-grant loop
==================

A cluster requests one bank word for each attribute of a quad. Its request register drives
``req_valid``, ``req_addr`` (``{prim_id, attr}``) and ``req_final``, which marks the quad's
last attribute. The arbiter answers on ``req_grant`` in the same cycle. A refused request is
held unchanged until it is granted. A cluster requests only when one of its coefficient
buffers is free, because the data arrives at a fixed latency whether or not the lane is
stalled.

The bank of an address is ``req_addr[3:2]`` and the word is
``{req_addr[7:4], req_addr[1:0]}``. Each bank has a 2-bit round-robin pointer, which a core
reset sets to 0. In each cycle, for each bank ``b`` separately:

1. If a setup write to bank ``b`` is in its fifth cycle of waiting, no read is granted at
   ``b``, the write takes the bank and the pointer is unchanged.
2. Otherwise the candidates are the clusters with ``req_valid`` set and an address in bank
   ``b``. They are scanned from ``ptr[b]`` upward, modulo 4, and the first one wins.
3. Every candidate whose 8-bit address equals the winner's is granted too. One read serves
   all of them (a merge).
4. When the bank grants, ``ptr[b]`` becomes the winner plus one, modulo 4.
5. A waiting setup write takes bank ``b`` in a cycle in which no read is granted there.

A bank does one of three things in an arbitration cycle: one read, one write, or nothing.
The four banks are independent, so up to four reads start each cycle. With the pointer
moving past the winner, a cluster that holds its request is refused at most three cycles in
a row, except when a setup write blocks the bank.

The words of one bank are written in order. A word waits for its bank from the cycle after
its C beat is taken on the setup port, or from the cycle after the previous word for the same
bank is written, whichever is later. It is written at the latest in its fifth cycle of
waiting. Outside a core reset, ``setup_ready`` is low only while a word waits and the next
beat is an A beat.

In the revision with starvation priority a starved cluster changes rules 1 and 2, and a word
can wait one cycle longer (section Starvation priority).

Any restructuring of the loop logic keeps these grants cycle-exact against the reference
model.


Coefficient fetch
=================

For a request granted in cycle ``t`` the top registers the grant and the word address at the
end of ``t``, reads the SRAMs at the end of ``t + 1`` and registers the crossbar output at
the end of ``t + 2``. Each cluster granted in ``t`` sees ``coef_valid`` and the bank word on
its pins in ``t + 3`` and loads its coefficient register at the end of that cycle. A
coefficient fetch therefore takes 4 cycles from request to lane without contention, against
the specification's limit of 6.

A refused request adds one cycle for each refusal. The cluster takes the data unconditionally,
so it keeps a coefficient buffer reserved for each request that it has outstanding.


Primitive lifetime and release
==============================

The setup unit allocates primitive IDs (0 to 63) and reuses one only after Market-VIU has
released it on ``setup_free_valid`` and ``setup_free_id``. The lifetime of a primitive is:

1. Its header beat is accepted for an ID that is not valid. A header beat for an ID that is
   still valid is an error. The whole packet is then accepted and discarded, ERROR bit 0 is
   set and the ID is recorded.
2. It becomes valid when its last attribute word is written.
3. Each quad sent to a cluster increments the primitive's in-flight counter, and each granted
   request with ``req_final`` set decrements it. The counter is 9 bits wide and takes one
   increment and up to four decrements a cycle.
4. The quad with the ``last`` bit sets the primitive's last-seen flag when it leaves the
   dispatcher.
5. When the last-seen flag is set and the counter is zero, the valid and last-seen flags are
   cleared in the same cycle and the ID's bit is set in a 64-bit pending-release mask.
6. Each cycle the lowest set bit of the mask is sent on ``setup_free_*`` and cleared. There is
   no ready signal on this port.

The release can come before the quad's results leave the cluster. The last read of the
primitive's coefficients has been granted by then, and a new packet for the ID cannot reach
its bank before that read is done. The header entry is no longer needed once the last quad
has left the dispatcher.

A quad whose 16 coverage bits are all zero is retired by the dispatcher once its primitive
is valid. It takes no credit, goes to no cluster and produces no output, but its ``last`` bit
counts. A primitive that covers no sample is therefore released by one such quad from the
rasterizer, and a run of them cannot exhaust the IDs.

The rasterizer sends exactly one quad with ``last`` set for each primitive and no quad for
the ID after it until the ID is reused. The setup unit finishes a packet it has started
without waiting for the quad port, to avoid a deadlock against a quad that waits for that
primitive.


Credits
=======

The dispatcher holds a credit count for each cluster, one credit for each queue entry, and
starts with 64 after a core reset. Sending a record uses one credit. The cluster pulses
``dsp_credit`` for one cycle when it reads an entry out of its queue into the lane pipeline,
at most once a cycle. A credit returned in a cycle can be used from the next cycle. When a
return and a dispatch to the same cluster fall in one cycle both are counted, and the count is
unchanged.

The dispatcher chooses among the clusters that have a credit in round-robin order, starting
from the cluster after the last one chosen, with cluster 0 first after a reset. When no
cluster is short of credits, quads with coverage therefore go to clusters 0, 1, 2, 3, 0 and
so on.


Throughput
==========

The throughput figure ``lane_throughput`` is the share of lane cycles that deliver a
component, counted on the register-file ports. Each beat carries four components, and the
four clusters hold ``4 * LANES`` lanes, so over a window of ``C`` cycles in which the four
ports send ``B`` beats

.. code-block:: text

   lane_throughput = 4 * B / (4 * LANES * C) = B / (LANES * C)

The figure must be at least 0.995 over a steady window of at least 4,000 cycles, with every
``rfN_ready`` held high and the quad and setup ports never idle for lack of input. The
workload uses primitives of 2 to 16 quads with one vec4 attribute, and all modes and
locations. The testbench prints the figure as ``FIGURE lane_throughput``, and sign-off reads
it as ``bench_lane_throughput``.

In the metal revision the workload also runs with merging off and prints
``FIGURE lane_throughput_merge_disabled``, a measured figure with no target. The bench of
the metal revision gave 1.0000 with merging on and off (runs/release_1_1.rst): with one
attribute each cluster needs one bank word for every eight lane cycles, so the banks are
mostly idle and merging gains nothing in this workload.


Clocks and crossings
====================

The core clock ``clk`` runs at 1.0 GHz and drives all logic except the AHB slave and its
registers, which run on the fabric clock ``hclk`` at 400 MHz. The two clocks are
asynchronous. The crossings are:

======================================== =================== ========================================
Signal                                   Direction           Method
======================================== =================== ========================================
register request, address and write data ``hclk`` to ``clk`` four-phase handshake, data held while
                                                             the request is high
register acknowledge and read data       ``clk`` to ``hclk`` four-phase handshake, data held while
                                                             the acknowledge is high
``perf_enable``                          ``hclk`` to ``clk`` ``viu_sync``
``merge_disable`` (metal revision)       ``hclk`` to ``clk`` ``viu_sync``
core reset flag                          ``clk`` to ``hclk`` stretched on the core side, then ``viu_sync``
======================================== =================== ========================================

Every crossing passes through ``viu_sync`` (two flops) or is a bus qualified by such a
signal. Each is bounded by a maximum delay of one core period, 1.0 ns.

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 100 MHz and
``scan_en`` is high.


Resets
======

Both resets are active low. ``rst_n`` is asynchronous at the pin and passes a two-flop
``viu_sync`` on ``clk``. A register pipeline of equal depth then carries it to each top unit
and to each cluster, whose last stage is inside the cluster, so all core logic leaves reset
in the same cycle and the credit counts at both ends agree. A low pulse of one ``clk`` period
or longer is always seen. ``hresetn`` is timed as an ``hclk`` input and used directly as the
synchronous reset of the fabric domain, as AMBA requires, so an AHB transfer in the first
``hclk`` cycle after it rises is taken.

All logic uses synchronous resets, because ASAP7 has no scan flop with an asynchronous reset.
No port accepts a transfer while the logic behind it is in reset. The ready registers of the
quad and setup ports are therefore reset from one stage earlier in the pipeline than the
logic behind them, and released in the same cycle as that logic. Counted from the first
rising edge of ``clk`` at which ``rst_n`` is low, ``quad_ready`` and ``setup_ready`` are
cleared at the fourth edge and the dispatcher and the primitive store load their reset
values at the fifth. A transfer can therefore be taken at the fourth edge at the latest,
and the reset empties it like any other held work. Counted in the same way from the first
edge at which ``rst_n`` is high again, the logic leaves reset at the fifth edge, and ready
rises at that edge if the port has room.

Core reset alone
----------------

While the core is in reset, ``quad_ready``, ``setup_ready``, ``setup_free_valid`` and all
``rfN_valid`` are low, and inside the block ``req_valid``, ``dsp_valid`` and ``dsp_credit``
are low. The reset empties the primitive store, so every ID is free again, and it empties
the dispatcher, the queues, the lanes and the output buffers. The credit counts return to 64,
the bank pointers to 0, and the core-domain registers to their reset values. The setup unit
must treat all IDs as free afterwards and the register file must drop a quad whose results
were cut off before ``rfN_last``.

The fabric domain keeps running. The core's reset state reaches ``hclk`` as a flag, taken
from the end of the reset pipeline, stretched on the core side to cover at least three
``hclk`` cycles so that a short reset is seen, and synchronized. FSTATUS shows it. While the
flag is set, an access to a core-domain register, new or already waiting, ends with an
ERROR response and its request is dropped. Fabric registers stay accessible. The stretch is
ten ``clk`` cycles after the reset, so even a reset of one ``clk`` cycle gives a flag longer
than four ``hclk`` periods, which the fabric side always samples.

After the reset the core side acts on a request only once its flag has ended and it has
then seen the request low. A request that the fabric raised before it saw the flag ends with
ERROR, so it must never be carried out, not even after the reset is over. A request that the
core carried out before the reset took effect is undone by the reset, so an access that ends
with ERROR has no effect.

The first transfer after a core reset is taken in the first cycle in which ``quad_ready`` or
``setup_ready`` is high. The first core-domain register access that completes normally is
one that starts after FSTATUS.core_in_reset has returned to 0.

Fabric reset alone
------------------

``hresetn`` resets the AHB slave and the fabric registers, so CTRL.perf_enable falls and the
performance counters stop, keeping their values. The core keeps running and none of its
state changes. A core-domain access that was waiting is abandoned. A write abandoned this way
may or may not have taken effect, but it takes effect whole or not at all. The request's
index and write data registers have no reset and change only in the cycle a request is
raised, so neither ``hresetn`` nor the next access can alter them while the core may still
read them.

The core side completes its half of the handshake. It can still act on the cut-off request
until its synchronizer sees the request low, and the acknowledge then needs two ``hclk``
cycles to come back, about 12 ns in all. The first core-domain access after ``hresetn``
therefore waits six ``hclk`` cycles from the first rising edge of ``hclk`` at which
``hresetn`` is high, and until the acknowledge is low, before it raises its request. It
completes with its own data.

In the metal revision ``hresetn`` also clears CTRL.merge_disable, so the arbiter merges
again two or three ``clk`` cycles after the reset. Until the first ``hresetn`` the bit and
its synchronizer hold no defined value, so the fabric must be reset before, or with, the
first core reset.

The core does not need ``hclk``. Until the first ``hresetn`` CTRL holds no defined value, so
the counters may count.


Scan and clock gating
=====================

Every flop is on a scan chain. A chain holds flops of one clock only and does not end on a
synchronizer's first stage (``stage1_q``). Chains are stitched after placement, so in the RTL
``scan_out`` is tied low and ``scan_in`` is unused.

======= ======== ========================================
Chains  Clock    Flops
======= ======== ========================================
0 to 7  ``clk``  cluster ``N`` on chains ``2N`` and ``2N + 1``, through the cluster's own scan ports
8 to 10 ``clk``  top
11      ``hclk`` top, AHB slave and fabric registers
======= ======== ========================================

Shift runs at 100 MHz with ``scan_en`` high. The chains of a level are balanced, and the
shift length is that of the longest chain. The top's three ``clk`` chains are longer than
the clusters' because the top holds more flops than a cluster. The lengths below were traced
on the netlists of runs/viu_top_route3.rst.

=========== ====================== ==========
Chains      Flops each             Clock
=========== ====================== ==========
0 to 7      2,306 or 2,307         ``clk``
8 to 10     2,927 to 2,929         ``clk``
11          93                     ``hclk``
=========== ====================== ==========

The block has 27,330 scan flops. A pattern therefore takes 2,929 shift cycles, 29.3 us at
100 MHz, with the unload of one pattern overlapped with the load of the next. The revision
with starvation priority adds its eight refusal flops to chain 10, which then holds 2,935
(runs/viu_top_eco.rst), so its pattern takes 2,935 cycles, 29.4 us.

In ``func`` ``scan_en`` is held low, so a flop's scan data pin is never selected. A scan
input then carries no data, and the only paths from it end at scan data pins, through
buffers and inverters, as ``make LEVEL-scan-input-check`` shows on the routed netlist of each
level. The setup of paths from the scan inputs and to the scan outputs is therefore timed in
``shift`` only, at both levels, and their hold in both modes. The timing views of both
levels keep every scan input's setup arc, which the parent times in ``shift``, and
``make handoff`` fails on a view without one.

``scan_en`` itself is held low by case analysis in ``func`` only. In ``shift`` it is left
free, so that sign-off times its paths into every SE pin, every clock gate's test enable and,
at the top, every cluster's ``scan_en`` pin, for setup and hold at SS and FF, against its
4.0 ns shift budget; the functional paths are then timed at 100 MHz as well.
``make LEVEL-scan-enable-check`` shows those paths in the constraints of each level. At the
top ``scan_en`` reaches flops of both clocks, so it keeps its budget against ``clk`` and
``hclk``, each timing that clock's flops alone.

Clock gates are ``ICGx1`` cells behind the wrapper ``viu_clock_gate``, with the test enable
on ``scan_en`` so that gated flops shift. They serve wide registers that load on a
qualifier. With ``scan_en`` low, a gated clock stays low in every cycle whose enable is low
when the clock rises. A gated clock remains part of its clock's tree and is balanced with it.


Floorplan
=========

The die is an L, the bounding box less a notch of a quarter of it at the northeast corner,
because the texture unit's tag RAMs fill that notch. The notch is kept free of cells, wires,
power and pins. The figures below are planned from estimates of the cell area. The cluster
outline and the northwest quadrant are sized again from the first synthesis, and the
measured figures will be recorded in runs/.

The first routed top (runs/viu_top_route1.rst) takes its outline from the cluster's measured
size. At ``LANES = 2`` and 53% starting utilization the cluster is 109.08 x 108.81 um. The row
of four clusters with three channels of 11.5 um is 4 x 109.08 + 3 x 11.5 = 470.82 um long,
and a margin of four rows (1.08 um) at each side gives a width of 473.04 um on the site grid.
The south half is the cluster row, four rows for the port buffers below it and the band of
38 um above it, 2.16 + 108.81 + 38 = 148.97 um, which the row grid and the margin make
149.04 um, so the height is 298.08 um. The bounding box is then 141,004 um2, the notch
236.52 x 149.04 um (35,251 um2, a quarter), and the L 105,753 um2. The box is larger than the
plan's 115,000 to 125,000 um2 because two lanes make the cluster 11,869 um2 against the
planned 9,000 um2.

Cluster
-------

Utilization is the standard-cell area, with taps and scan flops, over the core area less the
macros, at the start of placement. At 53% the cluster core is:

.. code-block:: text

   SRAMs   3 * 33.25 um * 46.8 um              =  4,668 um2
   cells   2,300 um2 (about 25,000) / 0.53     =  4,340 um2
   core                                        ~  9,000 um2

The planned outline is 90 um wide and 100 um high. The two output-buffer SRAMs sit on the
south side with their pin edges facing each other across a logic channel of about 20 um
(2 x 33.25 + 20 = 86.5 um), and the queue SRAM sits on the north side with its pin edge
toward the lane logic (2 x 46.8 = 93.6 um of SRAM height). The macro pins are on one 46.8 um
edge on M4, so the orientation of each SRAM is chosen to turn that edge toward its logic.

The cluster routes signals on M1 to M5 and carries its supply up to M6.

Die
---

The south half holds the four clusters in a row, separated by plain channels of 12 um, the
widest allowed. Clusters 2 and 3 are mirror images of clusters 0 and 1,
so that the loop pins of each cluster face the center. A band of top-level wiring runs along the
clusters' north edges, under the notch, for the dispatch, coefficient and loop wires and
their repeaters.

The band height follows from the wires that cross below the notch's west edge to the two
eastern clusters:

============================================== ===== ==========
Wires for one eastern cluster                  Count Both
============================================== ===== ==========
``coef_data`` and ``coef_valid``               385   770
``dsp_data``, ``dsp_valid`` and ``dsp_credit`` 98    196
``req_*`` and ``req_grant``                    11    22
reset, scan enable and scan chains             6     12
Total                                          500   1,000
============================================== ===== ==========

The east-west tracks are those of M4 (48 nm pitch, 20.8 tracks/um) and M6 (64 nm pitch,
15.6 tracks/um), 36.5 tracks/um together. At 70% track use, for vias, repeater pins and the
power drops, 1,000 wires need 1,000 / (0.7 x 36.5) = 39 um, so the band is 40 um high. The
coefficient bus of cluster 3 can also run on M6 over cluster 2 and drop to its pins in the
band, which takes 385 wires out of the band if the global route shows congestion there.

The planned die is:

.. code-block:: text

   width    5 + 4 * 90 + 3 * 12 + 5           =   406 um
   height   2 * (5 + 100 + 40)                =   290 um
   box      406 um * 290 um                   = 117,740 um2
   notch    203 um * 145 um                   =  29,435 um2
   L area                                     =  88,305 um2

The margins of 5 um on the west, south and east sides hold the pin access and the first tap
rows. The northwest quadrant (203 um by 145 um, 29,435 um2) holds the dispatcher next to the
west-edge quad and setup pins, the header SRAM beside it, the eight bank SRAMs with their pin
edges toward the hub, the hub at the quadrant's southeast corner (the inner corner of the L),
and the AHB slave at the north edge. Its nine SRAMs take 14,005 um2, 48% of the quadrant. The
top's own logic is planned at about 20,000 cells and may reach 30,000, because the dispatcher
needs five multipliers and two adders a pixel.

The hub is placed at a local density of at most 60%, because about 3,000 wires meet there
(four 384-bit bank words in and four out). The arbiter sits at the south end of the hub,
within 20 um of the clusters' north edges. The loop pins of cluster 0 are then
90 + 12 + 6 = 108 um west of the inner corner and about 20 um below the arbiter, so each
far leg of the loop is at most about 128 um, inside the 130 um of the loop budget.

The hub's region stops 5.4 um short of the core's edge under the notch, 6.48 um from the
inner corner itself, and the project's floorplan check (scripts/check_floorplan.tcl, item
``hub``) allows at most 8 um. The corner needs routing room: with the region 3.24 um from
it, the routed repair's shorts and the router's markers of three layout runs
fell in one 4 x 4 um spot at the corner, and at 6.48 um the top routed clean with 65 ps more
slack on the loop (runs/viu_top_route4.rst). 8 um keeps the loop legs within the budget
above.

The top routes signals on M1 to M7 and crosses the clusters on M6 and M7. M8 and M9 carry the
top's power mesh.

Pins
----

=========== ======================================================= ===== ==========
Edge        Pins                                                    Count Layer
=========== ======================================================= ===== ==========
west        ``clk``, ``rst_n``, ``quad_*``, ``setup_*``, ``scan_*`` 230   M4
south       ``rfN_*`` beneath cluster ``N``                         572   M5
north       ``hclk``, ``hresetn`` and the AHB-Lite signals          88    M5
east, notch none                                                    0     none
=========== ======================================================= ===== ==========

The densest edge carries 143 pins under each 90 um cluster, about 1.6 pins/um against
20.8 tracks/um. On the cluster, ``dsp_*``, ``req_*``, ``coef_*``, ``clk``, ``rst_n`` and
``scan_*`` are on the north edge at the end nearest the hub, and ``rf_*`` on the south edge,
all on M5.

The pins of both levels are inputs of the floorplan, so that a change of the hub, the
macros or a level's contents moves no pin that a neighbor wires to. flow/viu_cluster/pins.tcl
and flow/viu_top/pins.tcl give every signal pin's layer, center and size, listed by edge
from its south or west end, with the die that they were made for. They are written by
scripts/write_pins.tcl (``make LEVEL-pins``) from the routed DEFs of release 1.0, and the pin
order of doc/pin_order.rst is that of the same DEFs. The floorplan places the pins from its
file and stops if the die differs from the file's, if a pin lies off the edge that the file
gives it, or if a port is missing from the file. ``make LEVEL-pin-check``
(scripts/check_pins.tcl) holds a built DEF to the file and lists each pin whose layer, place
or shape differs. Pins change only when the file is written again from a routed DEF, and
doc/pin_order.rst is then regenerated from the same DEF.


Clock tree
==========

The top's ``clk`` tree runs from the pin on the west edge to a point at the hub, and from
there on balanced branches to the four cluster clock pins and to the top's own registers.
Each cluster's insertion delay is taken from its timing view, and the top's branch to it is
shortened by that amount. SRAM clock pins hang on the register tree, not on a separate macro
tree, so that their arrival matches the registers that launch into them and capture from
them. The ``hclk`` tree is local to the AHB slave at the north edge.

Skew across the hierarchy, with the registers and SRAM clock pins of both levels timed flat,
is within 100 ps at every corner. The loop registers of the four clusters (the request
registers and the registers loaded through the next-request select) are held within 30 ps of
each other at SS and FF, because the worst loop path launches in one far cluster and captures
in the other. About 250 ps of the tree lies below the hub point on each side, which sets the
clock derate term of the loop budget. The hub's clock leaves keep spare fanout for the
starvation-priority revision.


Power grid and IR drop
======================

The static IR-drop limit of 2.5% of the supply on each rail is shared between the levels,
because their drops add. A cluster may drop 0.5% (3.5 mV at 0.7 V) from its M6 supply pins
to its cells and SRAM rails, and the top may drop 2.0% (14 mV) from its M8 and M9 mesh to
its cells, its SRAMs and the cluster supply pins. The mesh reaches the clusters' M6 pins and
the SRAMs' M4 rails through stacked vias. Each SRAM counts with its Liberty power under the
sustained workload (about 2.83 mW at TT) plus the 3 mW assumed for it, so a cluster carries
17.5 mW of SRAM power and the top's nine SRAMs 52.4 mW. Logic power comes from the activity
of the sustained workload.

The parent's grid feeds the block at its M9 supply pins, which are the mesh straps
themselves. Each rail has straps 1.6 um wide at a pitch of 21.6 um, VDD and VSS alternating
every 10.8 um, over the full height of the L (24 pin shapes a rail in the final DEF of
runs/viu_top_route3.rst). The top's drop figure takes every one of these shapes as an ideal
supply over its whole length, so the parent must contact each strap, and its own drop up to
the straps comes on top of the block's 2.5%.


Spare cells
===========

Both levels carry spare cells, so that a change after the base-layer tapeout can be made in
metal alone. The spares are grouped, and every group holds the same 15 cells around one tie
cell.

=========== ================== ===== ==================================================
Kind        Cell (RVT)         Count Use
=========== ================== ===== ==================================================
tie         ``TIELOx1``        1     holds every input of the group low
inv         ``INVx2``          2     polarity, short repeaters
nand2       ``NAND2x1``        2     gating, decode
nor2        ``NOR2x1``         2     gating, decode
and2        ``AND2x2``         1     gating
or2         ``OR2x2``          1     gating
xor2        ``XOR2x1``         1     compare, parity
ao21        ``AO21x1``         1     set and hold terms
oa21        ``OA21x2``         1     reset and enable terms
ao22        ``AO22x1``         1     two-way select
buf         ``BUFx4``          1     a longer new net
flop        ``SDFHx1``         2     new state bits
=========== ================== ===== ==================================================

A group holds two flops, four cells that can serve as a two-input AND (AND2, and AO21, OA21
and AO22 with their other inputs left on the tie cell), an OR2, two NAND2, two NOR2, an XOR2,
two inverters and a buffer. That serves a change of one or two flops and a few gates next to
the logic that it changes, and a larger change takes the groups around it. Every gate
input, the flops' D and the buffer's input are tied to the group's tie cell. The outputs are
left open. The flops are clocked from the net of the clock port itself, ``clk``, or ``hclk`` where the
registers around them are mostly on ``hclk``, before the clock tree is built, so they are
sinks of leaves that no clock gate drives, and their SE pins are on ``scan_en``. The scan chains are stitched
through them with the other flops, by location, so a spare flop already has its clock leaf
and its place in a chain when a change makes it a functional register.

Cells are named ``spareNN_KIND_I`` (for example ``spare07_nand2_1`` or ``spare07_flop_0``), with
the group number ``NN`` and the tie cell ``spareNN_tie`` on net ``spareNN_low``.

Groups are placed after the timing-driven global placement, which puts each unit's logic
where it stays, the registers at the ports included. One group goes to every bin of a square
grid in which the placed cells fill at least a set share of the bin, at the centroid of those
cells, so every unit gets groups in proportion to its placed logic. More groups are placed
around the centroid of the registers that later changes are most likely to touch, from a
small radius outward. No group is placed within a set clearance of a cell on the
request-grant paths (at the top, from the clusters' request pins to their grant pins; in the
cluster, behind the grant pin and ahead of the request pins) or of another group, so the
spares sit beside the logic that they serve and never among the loop's cells. A group whose
place lies in the hub region joins it. The groups are legalized, then fixed, before the
repairs and the clock tree, and each spare flop is spliced into the scan chain beside the
nearest stitched flop of its clock. The gates and the tie cells are dont_touch, so that no
repair sizes, buffers or removes them. The flops are not, because the tree builder refuses
dont_touch sinks, but they are fixed in place and have no timing path that a repair would
work on.

============ ===== ======== ========= ===================================================
Level        Pitch Bin fill Clearance Focus groups, from 4 um (cluster) or 6 um (top)
============ ===== ======== ========= ===================================================
viu_cluster  20 um 25%      3 um      request (``u_request.*``) 2, sequencer
                                      (``u_sequencer.*``) 2
viu_top      35 um 10%      4 um      bank arbiter and bank ports (``u_arbiter.*``,
                                      ``u_bank*.port_*``) 3, AHB-Lite registers
                                      (``u_ahb.*``) 2, core registers
                                      (``u_core_regs.*``) 2, dispatcher control
                                      (``u_dispatch.u_credit*``, ``token_*``,
                                      ``issue_*``) 2
============ ===== ======== ========= ===================================================

The cluster's logic fills its core densely, so a fine grid with a high bin fill covers it.
The top's logic is spread thinly over the L between the SRAM stacks and the band, so its grid
is coarser and takes bins with less logic in them.

The spares are not counted in the starting utilization, which stays 53% in the cluster with
the spares on top. Their count and their share of the placed cell area are given in the
placement report of each level and in the run records. Changes made as an ECO that may add
cells, such as the revision with starvation priority, leave the spares alone, because they
are kept for changes after tapeout.

Timing budgets
==============

Setup is checked at SS, 0.63 V, 100 C, and hold at SS and FF. The derate is 5% early and late
on cells and nets, with 30 ps of setup uncertainty and 8 ps of hold uncertainty. The SRAMs
have a typical timing view only. They are timed from it with a 10% derate, and all figures
of SRAM timing and power are therefore estimates.

Request-grant loop
------------------

The loop starts at a cluster's request register, leaves the cluster on ``req_*``, passes the
address compare, bank match, round robin and merge at the hub, returns on ``req_grant`` and
ends at the next-request select of a cluster. A cluster's address decides its own grant as
well as the others', so the loop has 16 pairs of launching and capturing cluster, each cluster
to itself included, and the flat timing check and the flow's loop report judge all 16. On the
base of commit 55b40c9 the worst pair is cluster 3 to cluster 0, +207.3 ps flat at SS, and a
cluster's path to itself reads +258.3 to +360.3 ps; in the revision with starvation priority
the worst pair is cluster 0 to cluster 3, +50.3 ps, with cluster 0 to itself at +86.6 ps
(runs/signoff_scan_timing.rst). It closes in one cycle in both revisions, because the lanes
are scheduled against a fixed fetch latency and a registered grant would lose all merges.

=========================================================================== ==========
Segment at SS                                                               ps
=========================================================================== ==========
request register clock to output, drive to the cluster pin                  120
wire to the hub, buffered, at most 130 um                                   80
compare, bank match, round robin, merge, grant                              330
wire back                                                                   80
next-request select and setup                                               150
total before derating                                                       760
5% late derate (760 x 1.05)                                                 798
with 30 ps uncertainty and 30 ps loop-register skew                         858
with 5% derate on 250 ps of clock below the hub point, each side (2 x 12.5) 883
slack of the base revision                                                  117
starvation priority, two gate levels, 60 to 80 ps, derated                  63 to 84
slack of the revision with starvation priority                              33 to 54
=========================================================================== ==========

The base revision must close the loop with at least 100 ps of slack, which covers the 84 ps
that the starvation priority's two gate levels take at most, derated, with a margin of 16 ps.
If placed timing shows that it cannot, the next-request select is mirrored at the hub from
candidates that the cluster sends a cycle ahead, so that the loop closes inside the top. The
port behavior stays cycle-exact either way. In flat timing over all 16 pairs the current
base closes the loop with +207.3 ps, and its revision with starvation priority with +50.3 ps,
where the table expects 33 to 54 ps (runs/signoff_scan_timing.rst).

Top ports
---------

The port budgets are the specification's limits, counted from the mean clock arrival. The
handshake signal that returns on an interface (``quad_ready``, ``setup_ready``,
``rfN_ready``) carries the budget of its interface and comes straight from a register.

================================= ===================== =================
Ports                             Input or output delay Left to the block
================================= ===================== =================
``quad_*``                        450 ps                550 ps
``setup_*``                       400 ps                600 ps
``rfN_*``                         500 ps                500 ps
AHB-Lite (``h*``), of 2,500 ps    1,100 ps              1,400 ps
other functional ports            500 ps                500 ps
any port in ``shift``, of 10 ns   4.0 ns                6.0 ns
================================= ===================== =================

The minimum input and output delay is 0 for hold. Every port has a buffer of its own beside
it, which later repairs may size but never remove.

Cluster ports
-------------

The cluster is closed on its own against the budgets below. The loop ports take their
budgets from the loop table. The request path inside the cluster is allowed the 120 ps of
the first segment, so the output delay is 1,000 - 120 = 880 ps, and the grant path the
150 ps of the last segment, so the input delay is 1,000 - 150 = 850 ps. The top keeps
1,000 - 120 - 150 = 730 ps for the wires, the hub logic and the derates. Since the cluster
applies the same 30 ps uncertainty, its request register must drive the pin within 90 ps and
the grant must reach the select's setup within 120 ps, which means a flop straight to the pin
and a single multiplexer level behind the pin.

================================================ ====== ========================================
Cluster port                                     Budget Derivation
================================================ ====== ========================================
``req_valid``, ``req_addr``, ``req_final`` (out) 880 ps loop table, 120 ps inside the cluster
``req_grant`` (in)                               850 ps loop table, 150 ps inside the cluster
``coef_valid``, ``coef_data`` (in)               600 ps crossbar register and about 130 um of
                                                        buffered wire, captured straight into
                                                        registers
``dsp_valid``, ``dsp_data`` (in)                 500 ps half a period each side
``dsp_credit`` (out)                             500 ps half a period each side
``rf_*`` (out)                                   550 ps top budget of 500 ps plus 50 ps for the
                                                        top's wire to the south edge
``rf_ready`` (in)                                550 ps as ``rf_*``
``rst_n`` (in)                                   500 ps synchronous, from the top's reset pipeline
``scan_*``                                       4.0 ns ``shift`` only
================================================ ====== ========================================

What the cluster's timing views may ask and give at each port is budgeted in
constraints/viu_cluster_budget.csv, by port group, corner and arc: the setup and hold at its
inputs and the clock to output at its outputs, each derived from the top's timing (the
clock arrival at the cluster's pins against the top's registers, the top's port budgets and
its wires), read at a stated input slew and load, with the reason on each row. The views of
every build are held to it by ``make viu_cluster-budget-check``, so that a cluster that passes
its own sign-off cannot move its interface beyond what the top was closed for.


Size and lane count
===================

============== ==================== ===== ===========================
Level          Cells, estimated     SRAMs Core area, planned
============== ==================== ===== ===========================
cluster, each  about 25,000         3     9,000 um2
top, own logic about 20,000         9     northwest quadrant and band
whole block    about 120,000 placed 21    L of 88,305 um2
============== ==================== ===== ===========================

The estimates are the requirements' (section Size). The design review put the top's own
logic nearer 30,000 cells, because the dispatcher computes five multiplications and two
additions a pixel (doc/design_review.rst).

``LANES`` is 1 or 2, and the value is the one that brings the cluster nearest 25,000 cells
in trial synthesis. It was planned at 1. The choice changes the throughput to ``4 * LANES``
components a cycle, the dispatcher's rate to ``LANES`` pixels a cycle and the cluster
outline.

The first synthesis at the slow corner gave the counts below (runs/first_synthesis.rst). At
``LANES = 1`` the cluster came to 14,500 cells, far short of the planned 25,000, and the
whole block to about 86,000. At ``LANES = 2`` the cluster is about 21,500 cells and the
whole block about 125,000, both nearest the plan, so ``LANES`` is 2. The block then delivers
eight components a cycle, twice the rate that the core clock was set for.

======================== =============== ===============
Level                    ``LANES = 1``   ``LANES = 2``
======================== =============== ===============
cluster, each            14,500          21,559
top, own logic           27,954          39,195
whole block              85,954          125,431
======================== =============== ===============

Release 1.0 (runs/release_1_0.rst) gave the counts below. Cells at synthesis are the
standard cells of the synthesized netlist, without SRAMs and clusters. Placed cells are the
standard cells of the final layout without fill, decap and taps, which the sign-off reports
as ``placed_cells``. The block counts four clusters.

============== ========= ========= ======= ==================================
Level          Estimate  Synthesis Placed  Placed against the estimate
============== ========= ========= ======= ==================================
cluster, each  25,000    21,559    25,855  +3% (synthesis -14%)
top, own logic 20,000    39,320    55,195  +176% (synthesis +97%)
whole block    120,000   125,556   158,615 +32% (synthesis +5%)
============== ========= ========= ======= ==================================

The cluster is short of its estimate at synthesis, because one lane is about 8,000 cells,
and ``LANES = 2`` comes nearest. The top is twice its estimate at synthesis. Its dispatcher
grows from 13,856 to 24,330 cells with the second lane, since it evaluates two pixels a cycle
with a reciprocal pipeline each, and the crossbar holds four 384-bit registers. The
synthesized block is within 5% of 120,000 cells, but the layout adds 33,059 cells, so the
placed block is 32% over. ``make cell-kinds`` (scripts/cell_kinds.tcl) gives the placed cells
of release 1.0 by kind:

=================================== ======= =======
Kind                                Cluster Top
=================================== ======= =======
logic from synthesis                21,520  38,960
logic rebuilt by timing repair      0       424
repeaters and repair buffers        896     11,159
hold buffers                        2,477   2,244
clock tree                          151     818
tie cells                           168     726
port buffers                        643     864
placed cells                        25,855  55,195
=================================== ======= =======

At the top, one placed cell in five is a repeater on the long wires of the L: 5,402 stand in
the band above the clusters, 5,077 in the northwest quadrant around the SRAM stacks and 648
in the hub. In the cluster, one cell in ten is a hold buffer, on paths into SRAM inputs, scan
paths and paths from the SRAM outputs. Each constant input of an SRAM or a register gets a
tie cell of its own. Release 1.1 adds the spare cells of section Spare cells on top of these
counts.

At most 25% of the cells at each level are SLVT cells.


Starvation priority
===================

A later revision adds starvation priority to the arbiter as an ECO on the frozen base
database. The base revision goes without it until the shader core's performance model
decides, so both revisions are delivered. The base revision's sources and rules stay as
they are, and the revision with starvation priority is built from a patch in eco/ that make
applies to a copy of the base sources. The reference model holds both rules and takes the
starvation rule when the define ``VIU_STARVATION`` is set.

Each cluster has a 2-bit refusal counter. A refusal is a cycle with ``req_valid`` high and
``req_grant`` low, including a cycle in which a setup write blocks the bank. The counter
counts refusals up to 3 and holds there. It clears in a cycle in which the cluster is
granted, in a cycle with ``req_valid`` low and in a core reset. A cluster whose counter
reads 3 has been refused in each of the three cycles before and is starved.

In each cycle, for each bank ``b`` separately, rules 1 and 2 of section Request-grant loop
are replaced by these:

1. If a setup write to bank ``b`` was put off in the cycle before, no read is granted at
   ``b``, not even to a starved cluster. The write takes the bank in this cycle, its sixth
   of waiting, and the pointer is unchanged.
2. Otherwise, if starved clusters request bank ``b``, they are scanned from ``ptr[b]``
   upward, modulo 4, and the first one wins ahead of every cluster that is not starved. It
   wins also when a setup write to ``b`` is in its fifth cycle of waiting, and that write is
   then put off to the next cycle.
3. Otherwise base rules 1 and 2 apply.

The merge, the pointer update and the write in a cycle without a read (base rules 3 to 5)
are unchanged. Every candidate on a starved winner's word is granted with it, and the
pointer moves to the winner plus one. Banks stay independent, so starved clusters on
different banks do not affect each other. A core reset clears the counters with the
pointers, and a write that was put off is lost with the rest of the primitive store. The
first requests after the reset are therefore arbitrated as in the base revision.

The primitive store counts a write's cycles of waiting in a 3-bit count. In the base revision
the count stops at 4, so the fifth and sixth cycles look alike and ``bank_block`` is high in
both. In the revision with starvation priority the count runs to 5, and the store gives the
arbiter a second signal, ``bank_due``, for rule 1. The arbiter grants no read on a bank whose
``bank_due`` is high, starved clusters included. On a bank whose ``bank_block`` alone is high
it grants only a starved winner and the candidates on its word.

================ ===== ======================================================================
Signal           Width Meaning, bit ``b`` for bank ``b``
================ ===== ======================================================================
``bank_block``   4     a write to the bank is in its fifth or sixth cycle of waiting, from a
                       register
``bank_due``     4     a write to the bank is in its sixth cycle of waiting, put off in the
                       cycle before (revision with starvation priority only)
================ ===== ======================================================================

``bank_due`` is decoded from the wait count, the pending flag and the bank of the waiting
word, which are all registers, so it needs no flop of its own. Its path starts at registers
of the top and is not part of the loop. The change therefore adds exactly eight flops, the
four 2-bit refusal counters, and about two gate levels in the loop, at most 150 cells and
at most 400 moved, all at the top. The clusters and the clock tree stay frozen. The new flops
join existing clock leaves at the hub and a scan chain at the insertion point next to the
arbiter. The layout takes the change as an ECO on the base's routed database
(flow/viu_top/eco.tcl). Synthesis of the revision is given the loop's budget, because it sees
the clusters as black boxes (constraints/viu_top_loop.sdc). New inverters fold into gates
with an inverting twin or onto inverters already there, new tie cells share the base's, and
only cells on paths through the new logic are sized or rebuilt, with no buffers. On route 4's
base this added 147 cells and moved 22 (runs/viu_top_eco.rst). The reference model keeps a flag ``write_due`` for each bank in its own state, set
when a starved winner puts a write off, and applies rule 1 from it.

Behavior at the arbiter's ports
-------------------------------

At its own ports the arbiter can meet a requester that raises a new request in the cycle
after its grant. With such requesters a setup word is written at the latest in its sixth
cycle of waiting, one cycle later than in the base revision. ``setup_ready`` is low while a
word waits and the next beat is an A beat, and it rises in the cycle after the write as in
the base revision, so it could then stay low for six cycles after a C beat instead of five.

The next word's A beat is taken only after the write, so the blocks of successive words at
one bank are at least eight cycles apart. At most two clusters are then starved on one bank
at once, and a held request is refused at most six cycles in a row. The base revision refuses
it at most four times, three by round robin and one by a write. The priority bounds the wait
of a request that a block has left behind the pointer, but a starved winner also moves the
pointer past the clusters between, and that makes the worst case longer. The model's test
checks both figures over every request pattern at one bank.

Round robin alone refuses a held request at most three times in a row and then grants it,
so until a starved cluster has won ahead of the pointer, a cluster whose counter reads 3 is
always first from the pointer. The two revisions therefore first differ in a cycle in which
a write is in its fifth cycle of waiting, or in one of the three cycles after it. Once they
differ, a starved winner ahead of the pointer can leave another cluster starved behind it,
so grants can go on differing without a further block (for 16 cycles after the last block in
the random runs of ``make arb-eco-test``). The blocked cycle itself can differ. A
cluster that wins in cycle ``t - 4``, requests again in ``t - 3`` and is refused there and in
the next two cycles by the three other clusters is starved in ``t``. If a write to its bank
is in its fifth cycle of waiting in ``t``, the base revision grants nothing and takes the
write, while the revision with starvation priority grants the cluster and puts the write off.

Behavior at the ports of viu_top
--------------------------------

With the frozen clusters the revision grants exactly as the base revision, cycle by cycle,
so none of the figures above is reached at the ports of ``viu_top``. A cluster's request
register clears on a grant and takes a new request only while it is empty
(``viu_cluster_request``), so ``req_valid`` is low for at least one cycle after every grant.

Take a cluster ``c`` that the base revision refuses at bank ``b`` in cycles ``t - 3``,
``t - 2`` and ``t - 1``. In each of these cycles that is not blocked, a read is granted at
``b`` to a winner ahead of ``c`` from the pointer, and the pointer moves past it. The winners
therefore follow each other in scan order from the pointer of ``t - 3``, all before ``c``.

- If none of the cycles ``t - 3`` to ``t`` is blocked, the three winners are the three other
  clusters in order from the pointer, and in ``t`` the pointer is on ``c``.
- A write blocks its bank only after reads were granted there in each of the four cycles
  before. A block in any of the cycles ``t - 3`` to ``t`` therefore means a read in ``t - 4``
  for some cluster ``w``, and ``w`` is not ``c``, because the request of ``c`` is high in
  ``t - 3``. The pointer in ``t - 3`` is ``w + 1``, and every winner that refuses ``c``
  lies strictly between ``w`` and ``c``, where there is room for two clusters. Cycle ``t``
  cannot be blocked, because ``c`` would then need three such winners. The block falls in
  exactly one of the cycles ``t - 3`` to ``t - 1``, since a second one would fall among the
  reads before the first, and the two winners leave the pointer on ``c`` in ``t``.

A cluster refused three cycles in a row is thus first from the pointer in the next cycle, on
a bank that is not blocked, and it is granted by round robin. That is the cycle in which its
refusal counter first reads 3, so the starvation rule picks the same winner and no write is
put off. Applied cycle by cycle from a core reset, this keeps the two revisions identical at
every port of ``viu_top``, ``setup_ready`` and the registers included. There, both revisions
refuse a held request at most three cycles in a row, have at most one starved cluster on a
bank, and write a setup word at the latest in its fifth cycle of waiting.

The argument is tested on the reference model (``make arb-rule-compare-test``): both rules
run side by side on one bank, each cluster under the request rule above, and their grants,
pointers and write cycles are compared every cycle, by a search from reset that reaches
every state and by a random run. Without the request rule the comparison fails
(``make arb-rule-compare-fail-test``).

The revision is delivered all the same, as the ECO orders it, because the shader core's
performance model may call for clusters that request again straight after a grant. Its
behavior is verified at the arbiter's own ports by a testbench of the patched arbiter against
the model of that revision (``make arb-eco-test``, run in the revision with starvation
priority). Its stimuli raise new requests straight after a grant and contain setup-write
blocks. The testbench stands in for the primitive store: it drives ``bank_block`` and
``bank_due`` from its own model of the waiting write, which follows the arbiter's grants, and
checks ``bank_due`` against the model's ``write_due`` flags in every cycle. Cases with three
or four clusters starved at once, or starved on two banks at once, cannot arise from one
setup port and are driven at the arbiter's ports only. At the top, every bench run must pass
on both revisions, unchanged.

Merge disable (metal revision)
==============================

The first change after the base-layer tapeout is made in metal alone, on the base revision.
It lets software turn off the arbiter's merge, for the shader core's performance model to
measure what merging gains. The revision is built from a patch in eco/
(``eco/merge_disable.patch``) that make applies to a copy of the base sources, as for the
revision with starvation priority. It does not contain starvation priority.

Register changes
----------------

======= ========= ======== ====== =========== ==================================================
Offset  Register  Domain   Access Reset       Change
======= ========= ======== ====== =========== ==================================================
0x000   ID        fabric   RO     0x56495502  revision 2, so that software can tell the metal
                                              revision (base revision 0x56495501)
0x004   CTRL      fabric   RW     0x00000000  ``[1] merge_disable`` added beside
                                              ``[0] perf_enable``
======= ========= ======== ====== =========== ==================================================

``merge_disable`` behaves as ``perf_enable`` does. It is written in the data phase of a
write to CTRL, a read in the cycle after that write returns the new value, and ``hresetn``
clears it. It reaches the core domain through its own two-flop synchronizer (``viu_sync``,
``hclk`` to ``clk``), and the arbiter reads the synchronizer's output. A core reset alone
leaves the bit as it is. The other bits of CTRL stay read-as-zero.

Arbitration with merge disabled
-------------------------------

While the synchronized ``merge_disable`` is 1, rule 3 of section Request-grant loop is
dropped: only the winner of each bank is granted, as if no two requests carried the same
address, and one read serves one cluster. A candidate on the winner's word is refused in that
cycle, holds its request and is arbitrated again by round robin. Rules 1, 2, 4 and 5, the
setup-write slots, the credits, the fetch latency and every port rule are unchanged.
MERGE_COUNT then counts no grants, because each granted read serves exactly one cluster.

The arbiter reads ``merge_disable`` afresh in every cycle, and each cycle's grants follow
one value of it. A write that changes the bit takes effect in the core domain two or three
``clk`` cycles after the synchronizer's first stage sees it, so the change does not line up
with any request, and software must not rely on the cycle in which it takes effect. Results
are bit-exact with merging on or off, and only the order and timing of grants differ. With
merging off, a bank word that two clusters want is read twice, so the throughput can fall
when clusters work on one primitive at once. The testbench measures the rate with merging
off as a figure, not a target (section Throughput).

Implementation in metal
-----------------------

The base layers of the base revision stay as they are, and the change reconnects spare cells
and existing cells only (section Spare cells). No cell is added, removed, moved or resized.
The new register and the two synchronizer flops are spare flops. These are already on
existing clock leaves and in existing scan chains, because every spare flop is placed, clocked
and stitched with the base. The change keeps the request-grant loop within one cycle.

The layout takes the change on the base's routed database (flow/viu_top/metal.tcl). Synthesis
names no combinational net, so the nets that the change connects to are found on the base's
final netlist by their function (flow/viu_top/metal_points.py): a net carries a signal when
its support lies within the signal's and it equals the signal, or its complement, over every
assignment of that support. The change then takes, from the nearest spare groups:

=================================== ======================================================
New logic                           Spare cells
=================================== ======================================================
CTRL bit 1                          one flop on ``hclk`` beside the AHB-Lite registers, its
                                    write enable, data, hold and reset in two AND-type
                                    gates, a NOR2 and an OA21, and an OR2 for its value
                                    in the data phase
read data bits 0 and 1              an AND-type gate for the fabric read, a NOR2 and a
                                    NAND2 for the ID's offset, an AND-type gate on bit 0
                                    and an OA21 and an AO21 on bit 1
synchronizer                        two flops on ``clk`` at the hub, each behind an
                                    inverter, since a spare flop gives QN alone
merge gate                          an AND-type gate for each pair of clusters, on one bit
                                    of their address compare, with the synchronizer's QN
=================================== ======================================================

An AND-type gate is an AND2, or an AO21, OA21 or AO22 whose other inputs stay on the
group's tie cell. A spare flop keeps its clock leaf, its scan enable and its place in its
chain, so the new flops are in the chains of their groups as the base stitched them. The
changed nets alone lose their wires and are routed again.
