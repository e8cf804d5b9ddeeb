=============
Design review
=============

The plan of Market-VIU was reviewed before design work began, apart from its making and on
the requirements and the plan alone. Each finding below was shown with a
failing case and was fixed in the plan. No requirement was eased. Later work that changes the
architecture gets the same review. A second review of the plan, rows 13 to 16, found its
cases while the design was being closed, and each was run on the design as it then stood.
The starvation-priority change was reviewed in the same way against the frozen RTL and the
reference model, rows 17 to 20. The spare cells and the metal revision with merge disable
were reviewed on the specification alone, rows 21 to 27; the review read no RTL, script or
run record.

The bench runs are those of the testbench tb/viu_tb.sv. The status column says
whether the covering test or run has been run. A finding whose run is marked "not yet run" is
not yet shown to be covered.

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 26 24 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - A primitive that covers no sample gets no quad, so no quad with ``last`` is dispatched
       and its ID is never released. After 64 such primitives the setup unit has no free ID
       and the core hangs.
     - serious
     - A quad with zero coverage is retired by the dispatcher without a credit, a cluster or
       any output, and its ``last`` bit counts toward release.
     - ``test=slivers`` sends more than 64 consecutive primitives that have only an empty
       ``last`` quad, interleaved with covered ones. The bench must not hang, and every ID
       must come back on ``setup_free_*``.
     - passes (5b096b0)
   * - 2
     - The valid and last-seen flags were set and never cleared. An ID released and reused at
       once is still valid, so a quad of the new primitive reads the old header and
       coefficients, and the ID can be released twice.
     - serious
     - Both flags clear in the cycle the ID is queued for release. A header beat for an ID
       that is still valid is an error.
     - ``test=reuse`` reuses each ID in the cycle after its release with a 13-beat packet,
       and its quads arrive before the packet ends. Results must match the model and no ID
       may be released twice.
     - passes (5b096b0)
   * - 3
     - ``hresetn`` through a two-flop synchronizer keeps the AHB slave in reset for two cycles
       after the bus leaves reset, so a write in the first cycle completes OKAY and is lost.
     - serious
     - ``hresetn`` is timed as an ``hclk`` input and used directly as the fabric domain's
       synchronous reset.
     - ``test=fabric_reset`` makes an AHB write and read-back in the first ``hclk`` cycle
       after ``hresetn`` rises, with traffic running on the core side.
     - passes (5b096b0)
   * - 4
     - A core-register read in flight when ``rst_n`` falls never gets its acknowledge, so
       ``hreadyout`` stays low for the whole core reset and blocks all slaves on the bus. A
       stale request can also be carried out after the core leaves reset.
     - serious
     - The core's reset state crosses to ``hclk`` as a held, stretched flag. While it is set,
       waiting and new core-domain accesses end with ERROR and their request is dropped. The
       core acts on a request only after it has seen the request low once since its reset.
     - ``test=core_reset_ahb`` asserts ``rst_n`` during a core-register read and gives a
       one-cycle ``rst_n`` pulse. The bus must not stall and the fabric registers must stay
       readable.
     - passes (5b096b0)
   * - 5
     - The loop budget took 30 ps of skew, but one cluster's address decides another's
       grant, so the worst path runs between the two far clusters, whose skew was bounded
       only at 100 ps. With that and the clock derate the base loop reaches about 950 ps,
       and the starvation priority's two gate levels do not fit.
     - serious
     - The loop registers of the four clusters are held within 30 ps at SS and FF, and the
       clock derate is in the budget (883 ps). The base loop keeps at least 80 ps of slack.
       A next-request select mirrored at the hub is the fallback.
     - Placed timing of the loop at the top for the worst pair of clusters, recorded in runs/,
       in both revisions. Later, the project's skew script on the loop registers.
     - run in the base revision, runs/viu_top_route1.rst: worst pair +188.5 ps placed, +139.4 ps routed; flat +172.6 ps and loop-register skew 12.7 ps on an earlier routed top; ECO revision not yet run
   * - 6
     - A band of 20 um under the notch has about 730 east-west tracks on M4 and M6, against
       about 1,160 wires to the two far clusters.
     - serious
     - The dispatch record is sent in two beats on a 96-bit bus. The band is sized at 40 um
       for about 1,000 wires, and the coefficient bus of a far cluster may run on M6 over the
       inner cluster.
     - Global route of the top with its congestion map, overflow zero in the band, recorded in
       runs/.
     - run, runs/viu_top_route1.rst: no overflow in the band in the congestion step, with its map; in the flow an overflow of 157 after the first global route was cleared by the incremental passes
   * - 7
     - The header and the 1/w plane took a beat each, so a one-quad primitive with one
       attribute needed five setup beats for four cycles of lane work, which caps the
       throughput at 0.8.
     - minor
     - The header and the 1/w plane share the first beat, so a packet is ``1 + 3N`` beats.
       The throughput workload is stated.
     - ``test=workload``, which prints ``FIGURE lane_throughput``.
     - passes, 1.0000 (5b096b0)
   * - 8
     - The mode travelled with the coefficients, which made the crossbar 386 bits wide
       against the required 384.
     - minor
     - Modes travel in the dispatch record, taken from the header. Bank words and the
       crossbar carry 384 bits.
     - ``test=modes``, with a quad whose attributes have three different modes.
     - passes (5b096b0)
   * - 9
     - Flat results fell under the flush and NaN rules, so an integer varying 0x00000005 or
       0xFFFFFFFF would come out as 0 or 0x7FC00000.
     - minor
     - A flat result is the 32 bits of ``c`` unchanged.
     - Vectors of the reference model (tests/cases/interp.txt) and ``test=modes``, with flat
       values 0x00000005 and 0xFFFFFFFF.
     - passes, vectors and bench (5b096b0)
   * - 10
     - Up to four primitives can reach a zero count in one cycle, and a one-entry release
       queue would lose three IDs.
     - minor
     - A 64-bit pending-release mask sends its lowest set bit each cycle. The counters are 9
       bits and take four decrements and one increment a cycle.
     - ``test=conflicts``, with four final requests to four banks granted in one cycle.
     - passes (5b096b0); the ports cannot show that the four final grants fall in one cycle
   * - 11
     - The precedence of the starvation priority was undefined. It did not say whether a
       cycle blocked by a setup write counts as a refusal, or who wins when a write block
       meets a starved cluster. Round robin alone grants a cluster after three refusals, so without write
       blocks the change does nothing.
     - minor
     - A refusal is any cycle with a request and no grant. A starved cluster beats a waiting
       write, which takes the bank in the next cycle.
     - ``make arb-eco-test``, run in the revision with starvation priority: a testbench of
       the patched arbiter against the model of that revision, with a write block that makes
       the revision grant differently from the base. Every top-level bench run on both
       revisions, where the two must not differ (row 17).
     - passes: ``make arb-eco-test`` over seeds 1 to 3 (7,434 to 7,548 grants changed by the
       priority in 200,000 cycles each), and the twelve top-level runs on both revisions
   * - 12
     - The top's own logic was estimated at 20,000 cells, but the dispatcher's arithmetic
       (five multipliers and two adders a pixel) and the crossbar suggest about 30,000.
     - minor
     - The estimate is noted, and the northwest quadrant is sized from trial synthesis.
     - Cell counts of the first synthesis of each level, recorded in runs/.
     - recorded in runs/first_synthesis.rst
   * - 13
     - Flushing a tiny result has two readings. A no-perspective component with
       a = 0x00FFFFFF and b = c = 0 at x = 0.5 has the exact product 2^-126 - 2^-150.
       Rounded on the subnormal grid first it ties up to 0x00800000 and survives, while a
       24-bit normalize flushes it to 0. Random vectors almost never meet this boundary.
     - serious
     - Already settled by the specification (section Arithmetic): tininess is judged after
       rounding to 24 bits with an unbounded exponent, for the multiply, the add and the
       reciprocal, so the product flushes to 0. The model and the RTL follow it.
     - ``tests/cases/fp_mul.txt`` holds this operand pair and its neighbours.
       ``test=modes`` first sends a = 0x00FFFFFF, 0x01000000, 0x00800001, 0x01000001 and
       their negatives through the whole block, and a smooth attribute on both rows of the
       boundary table.
     - passes, before and after the change of rows 14 to 16
   * - 14
     - ``hresetn`` in the middle of a core-domain write left the request's payload open to
       change while the core could still act on it. The next access loaded its address at
       once, and the old acknowledge could pass as the new one's, so a mixed index and value
       or stale read data were possible.
     - serious
     - The index, direction and write data of a request have no reset and load only in the
       cycle the request is raised. After ``hresetn`` the first core-domain access waits six
       ``hclk`` cycles, which covers the cut-off request and its acknowledge in both
       synchronizers, before it raises its request.
     - ``test=fabric_reset`` cuts a W1C write at every ``hclk`` edge of its handshake, at ten
       clock phase relations, and checks the first access after the reset, that the write
       took effect whole or not at all, and that no other register changed. It repeats the
       sweep with a 2.1 ns core clock, which shows the fault on the design before the change.
     - passes; the sweep at 2.1 ns failed before the change
   * - 15
     - A write raised just before a short core reset could be carried out after the reset
       and still end with ERROR, because the core side needed only to have seen the request
       low once since its reset.
     - serious
     - The core side counts a request only once its stretched reset flag has ended and it
       has then seen the request low. The ten-cycle stretch is longer than four ``hclk``
       periods, so the fabric side always sees the flag and drops the request.
     - The assertion ``stale_request_armed`` in ``viu_core_regs`` fails when the core arms a
       request that it saw low while its reset flag was set. ``test=core_reset_ahb`` starts
       a write from 20 cycles before to 10 after a core reset of 1 to 6 cycles and checks
       each response against the flag's timing. The core reset clears every bit that such a
       write could clear, so the fault is seen only by the assertion.
     - passes; the assertion failed before the change
   * - 16
     - ``quad_ready`` and ``setup_ready`` stayed high for the first cycle of a core reset,
       so a port took a transfer at the edge where the logic behind it loaded its reset
       values.
     - serious
     - The ready registers are reset from one stage earlier in the reset pipeline than the
       logic behind them and are released with it.
     - Every bench run checks the reset latency of both ports in ``clk`` edges, as the
       specification states it, and that the first transfer after a reset is taken in the
       first cycle ready is high. ``test=core_reset`` holds both valids high through 16 core
       resets of 1 to 20 cycles.
     - passes; failed before the change
   * - 17
     - With the frozen clusters the revision with starvation priority never grants
       differently from the base at the ports of ``viu_top``. A cluster drops ``req_valid``
       for at least one cycle after every grant (``viu_cluster_request``). A write reaches its fifth
       cycle of waiting only after reads were granted at its bank in each of the four cycles
       before. A cluster starved in that cycle ``t`` was refused by winners in ``t - 3`` to
       ``t - 1``, so in ``t - 3`` the pointer was on the cluster after it. It therefore won
       the read of ``t - 4``, and its request was low in ``t - 3``, a contradiction. A
       starved cluster is always the round-robin winner, no write is put off, and the case of
       row 11 cannot be built at the top.
     - serious
     - The change is delivered as ordered, because the shader core's performance model may
       change the clusters. The specification states the result and its proof. It and the
       interface say that six refusals in a row, two starved clusters on a bank and six
       cycles of ``setup_ready`` low occur only at the arbiter's own ports, and that the
       figures at the ports of ``viu_top`` stay those of the base revision.
     - ``make arb-eco-test``, run in the revision with starvation priority, with requests
       that rise again in the cycle after their grant and with setup-write blocks. Every
       top-level bench run on both revisions, unchanged. ``make arb-rule-compare-test``
       (tests/arb_rule_compare_tb.sv, in CI) runs the reference model's two rules side by
       side on one bank, with each cluster's requests under the request rule and setup
       writes arriving freely, and compares grants, pointer and write cycle every cycle: a
       search from reset that ends at depth 8 with no new state (1,516 states, 38,959
       cycles compared, 1,280 of them with a write in its fifth cycle) and 10 million random
       cycles (874,855 with a write in its fifth cycle) found no difference and never a
       starved cluster beside a fifth-cycle write. ``make arb-rule-compare-fail-test``
       drops the request rule, and the search then finds the case of row 18 in cycle 5.
       The comparison covers the models on one bank. ``make revision-compare-test``
       (tests/port_trace.sv, tests/revision_compare.mk, in ``make own-checks-eco``) runs
       the RTL of both revisions on the bench's twelve runs and compares every port of
       ``viu_top`` in every cycle of each clock: 236,152 core and 119,937 fabric cycles
       a revision, all equal. The bench starves a cluster in only 14 cycles (all in
       ``test=conflicts``, alone on its bank) and never beside a write in its fifth cycle,
       so this run shows that the revision disturbs nothing on the bench's traffic and the
       proof still rests on the rule comparison. ``make revision-compare-fail-test``
       plants a pointer that stays put after a starved win
       (tests/cases/starved_win_keeps_pointer.patch), and the comparison fails at core
       cycle 6105 of ``test=conflicts`` on ``setup_free_id``, where the bench itself
       passes.
     - passes: ``make arb-eco-test``, the twelve top-level runs on both revisions, both
       rule comparisons and the port comparison of the two revisions
   * - 18
     - The specification said that the revision differs from the base only after a cycle
       blocked by a setup write. At the arbiter's own ports a cluster that wins in cycle
       ``t - 4``, requests again in ``t - 3`` and is refused there and in the next two cycles
       is starved in ``t``. With a write in its fifth cycle of waiting in ``t`` the base
       grants nothing and takes the write, while the revision grants the starved cluster and
       puts the write off, so the revisions differ in the blocked cycle itself.
     - minor
     - The revisions first differ in a cycle in which a write is in its fifth cycle of
       waiting, or in one of the three cycles after it.
     - ``make arb-eco-test``, with this case.
     - passes (cases 1 and 4)
   * - 19
     - The arbiter could not tell a write's sixth cycle of waiting from its fifth. The base
       wait count stops at 4, because its increment needs ``!write_wait_q[2]``, and
       ``bank_block`` is high in both cycles, so a starved cluster could put the write off
       again.
     - minor
     - In the revision with starvation priority the primitive store's 3-bit wait count runs
       to 5, and the store gives the arbiter ``bank_due[3:0]``, high for the bank whose write
       is in its sixth cycle of waiting. The arbiter grants no read on that bank, starved
       clusters included. ``bank_due`` is decoded from registers, so the change adds exactly
       the eight flops of the refusal counters. The model keeps its own ``write_due`` flags
       for the same rule.
     - ``make arb-eco-test``, which drives ``bank_due`` from its own model of the waiting
       write and checks it against the model's ``write_due`` flags in every cycle.
       The store's own decode of ``bank_due`` is never reached with the frozen clusters, so it
       is covered only by the equivalence of the revision's netlist with its RTL.
     - arbiter: passes; the store's decode: not yet run (no routed netlist of the revision
       has passed sign-off)
   * - 20
     - The base loop had to keep at least 80 ps of slack (row 5), but the starvation
       priority's two gate levels take up to 84 ps, derated. A base loop that just met the
       rule would leave the revision with starvation priority 4 ps short.
     - minor
     - The base revision must close the loop with at least 100 ps of slack, the 84 ps and a
       margin of 16 ps.
     - Flat timing of the loop on the routed top, in both revisions.
     - run in the base revision, runs/viu_top_route3.rst: loop +178.6 ps flat; revision
       with starvation priority not yet run
   * - 21
     - A spare flop was said to take the clock port of the registers around it. Where those
       registers load behind ``viu_clock_gate``, that is a gated net, and a register built on
       such a flop would load only in cycles in which the other register does, so a write to
       CTRL could be lost.
     - serious
     - The specification now says that a spare flop is joined to the clock port's own net,
       ``clk`` or ``hclk``, before the tree is built, so that it is a sink of a leaf that no
       clock gate drives. flow/common/spares.tcl connects it so.
     - No check of the spare flops' clock drivers is written; the metal revision's bench
       runs write CTRL bit 1 and read it back on the RTL only.
     - not yet run on the layout
   * - 22
     - The net finder also returns nets of the complement, and the merge gate is an AND with
       the synchronizer's QN. On an inequality net it would make a bit read equal, so two
       clusters on different attributes of one primitive would be granted one read. A compare
       bit that synthesis duplicated would leave a pair merging through the ungated copy.
     - serious
     - The metal stage gates only a compare net of the equal polarity, on a bit for which
       the finder found exactly one net, and stops when a pair has none.
     - Equivalence of the metal revision's routed netlist with its patched RTL, and
       ``make arb-metal-test``; the bench's merge_disable run with one-word batches.
     - equivalence passed on a trial base (runs/release_1_1.rst)
   * - 23
     - The metal change is planned on the base revision alone. If the revision with
       starvation priority were taped out instead, the merge gate would add a level to a
       loop with 33 to 54 ps of slack, and its ID would collide with the base's metal ID.
     - serious
     - The specification delivers the metal revision on the base revision only. A metal
       change on the revision with starvation priority would be planned and timed on its
       own database, with an ID of its own.
     - Flat timing of the loop on the routed metal revision of the base.
     - base only: loop +140.1 ps by the flow on the release 1.1 metal revision
   * - 24
     - The plan named no check of the metal revision: no bench run setting CTRL bit 1, no
       model of ``merge_disable``, no equivalence with a netlist whose new registers are
       spare flops, and a bench expecting the base's ID would fail on a correct revision.
     - serious
     - The revision has its own sign-off configuration with a [frozen] table and goals of
       0 cells added and moved (signoff/viu_top_metal.toml). The model and bench take
       ``VIU_MERGE_DISABLE`` and the revision's ID and CTRL values, and the bench's
       ``test=merge_disable`` run switches the bit during traffic. The throughput with
       merging off is named in section Throughput.
     - ``make metal-bench``, ``make arb-metal-test`` and ``make arb-metal-fail-test``, and
       the revision's sign-off (bench, equivalence, frozen, goals).
     - passes on the RTL; sign-off of the release revision in runs/release_1_1.rst
   * - 25
     - Section Fabric reset alone said that no core state changes, but in the metal
       revision ``hresetn`` clears CTRL bit 1 and merging resumes, and before the first
       ``hresetn`` the bit and its synchronizer hold no defined value.
     - minor
     - Section Fabric reset alone now says both, and that the fabric must be reset before or
       with the first core reset.
     - ``make own-checks-metal`` (the four-state run of the revision's RTL and netlist).
     - see runs/release_1_1.rst
   * - 26
     - The chain lengths and the pattern length were those of a layout without spare cells,
       and the spares are stitched into the chains.
     - minor
     - The integration notes give release 1.1's chain lengths with the spare flops.
     - The scan shift check on the release 1.1 netlists.
     - passes: chains 8 to 10 of 2,943, 2,943 and 2,941 flops, chain 11 of 97
   * - 27
     - A group was said to hold 16 cells and also 15, and to serve a change of about a
       dozen gates, but the fabric side of the merge-disable change alone needs eleven
       gates, seven of them AND-type, which takes more than one group.
     - minor
     - The specification gives a group's contents by kind, a tie cell and 15 cells, and says
       that a larger change takes the groups around it.
     - The metal stage's list of the spare cells it takes (runs/release_1_1.rst).
     - 25 spare cells from six groups in the release run
