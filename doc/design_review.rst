=========================
Crayfish-SB design review
=========================

The plan of the store bridge was reviewed before any design work by working
concrete cases through it: traffic at its limits, errors and mode changes, and
the budgets for area, timing, clock and power. Each finding below has the case
that failed, its severity, the fix now in the specification, and what covers
it today. Names in code type are bench runs of ``crayfish_tb``
(``+test=NAME``), runs of ``make model``, or assertions by file and line. Run
records are named by their titles.

All twelve bench runs passed at commit 6c63559 in sign-off run doc_bench
(``signoff run signoff/crayfish_sb.toml --only bench -j 2``, 15 of 15 items).
Figures from the bench below come from that run. Figures from a layout that
rest on the PHY's abstract and timing views, which are written from its data
sheet, or on paths through the SRAMs, whose views are typical only and
derated, are estimates.

Plan review
===========

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - One channel at its top rate (header, data 0, data 1 with the token, an
       idle beat, the next header). Landing header writes had priority over
       publish reads, so the token took 8 cycles to publish, and 9 with a
       station.
     - high
     - Publish reads go first. Each landing memory has a one-entry write
       buffer. The landing pipeline model later showed that a publish must
       start only with the header buffer empty (see the protocol model rows
       below), which leaves no read to serve from a buffer.
     - ``top_rate`` (token to publish 6 cycles at most), model
       ``landing_pipeline``, and the buffer assertions at
       ``rtl/landing.sv:134`` and ``rtl/landing.sv:215`` in every bench run
   * - 2
     - A token in the beat of its own data 1, or several beats behind it. At
       full load the publish read of bank 1 met the data 1 write of the same
       row (a torn store, or 6 cycles), and four tokens in a burst gave 8
       cycles for the last.
     - high
     - Rule 4. The token goes in the beat right after data 1, and any other
       placement is a ring error.
     - ``token_atomic``, and model ``landing_pipeline``
   * - 3
     - Two config reads a beat during full load. There was no flow control
       and one response slot, and the RX side cannot be held off, so
       requests went unanswered.
     - high
     - Rule 5. One request a beat, four outstanding, every request answered
       in order from a four-entry queue, responses ahead of store flits.
     - ``config``
   * - 4
     - A reset of one side alone. The far die's half-landed store and next
       header were dropped as errors after release, the slot rings stayed
       out of step, and no store moved again.
     - high
     - Rule 6. A restart handshake after every reset, which carries
       ``SLOTS`` and discards everything received until both sides have
       seen it.
     - ``reset_local``, ``reset_far``, and models ``link_safety`` and
       ``link_live_resets``
   * - 5
     - A header that broke the spacing rule was dropped, and every later
       header of that channel named the wrong slot, so the channel stopped
       for good.
     - high
     - Ring errors set a sticky bit and start a restart, which drops the
       stores in flight and counts them.
     - ``ring_errors``, and models ``link_safety`` and
       ``link_live_stores``
   * - 6
     - Scan shift with chain data on the flops behind ``tx_valid``,
       ``mesh_out_valid`` and ``mesh_in_ready`` offered random beats to the
       PHY and stores to the mesh.
     - medium
     - The three outputs are gated low by ``scan_en``, ``rst_n`` is held
       through shift, and the link restarts afterwards.
     - ``scan`` for the gating, and the scan shift simulation
       (``make scan-sim-channel``, ``make scan-sim-sb``), which checks the
       three outputs in every shift cycle. It last passed on the fifth pass's final
       netlists of both levels (record "Top, fifth pass"). It has not run on
       the frozen partition or on a top with the grant stage.
   * - 7
     - 32 slots here and 48 on the far die. The far pool was sized by the
       local ``SLOTS``, so the 33rd store named the wrong slot on each side.
     - medium
     - The far ring length and initial credits come from the far ``SLOTS``
       in the restart beat. Ring pointers have 6 bits and counts 7.
     - ``far_slots``
   * - 8
     - No core bumps over the PHY, so its 60 mA flowed sideways through M8
       and M9. A sheet model gave 1.9% to 3.5% at its supply pins against
       2%.
     - high
     - A row of VDD and VSS bumps lines the keep-out border, and M9 over the
       PHY is nearly solid. The PHY pin drop is estimated at the first power
       grid.
     - Record "Top power grid and first static drop estimate" found 7.16% at
       the PHY pins before the bump plan, and record "Top power grid on the
       bump plan" 0.56% (VDD) and 0.72% (VSS) after it. Sign-off's drop on
       the routed fifth pass gives 0.58% and 0.74% (``make ir-phy-pins`` on
       run sb_full, record "Top, fifth pass: full sign-off"). All are
       estimates, since the PHY's current and pins come from its data sheet.
   * - 9
     - Counting the plan's units gave about 7,000 synthesized cells a
       partition against 24,000, which filled 30% of the planned outline,
       and about 20,000 top cells before 10,300 port buffers against 19,000.
     - high
     - Cells are counted at the first synthesis, ``SLOTS`` is set, and the
       planned sizes and outline are corrected from that count. The flit
       queues stay at the top, because a one-cycle grant needs their heads
       beside the arbiter.
     - Record "Trial synthesis over SLOTS" for the count, record "Channel
       partition floorplan and port budgets" for the first outline, and
       record "Channel partition on the frozen outline" for the frozen one
       (53.0% routed, sign-off run channel_combined_rec)
   * - 10
     - The PHY pin is clocked 150 ps early, so RX data may change (about
       -45 ps of hold) and TX data must hold (about -30 ps at the fast
       corner) right at the registers' edge.
     - medium
     - The PHY pin and the ``rx_beat`` and ``tx_beat`` registers share one
       branch buffer, and the PHY pin leads the hub by about 150 ps through
       delay buffers of its own. Hold cells close the rest. The first trees
       also clocked ``rx_beat`` up to 40 ps early and ``tx_beat`` up to 40 ps
       late, and the tree on the frozen outline dropped that skew to meet the
       skew limit.
     - Open. The fifth pass's sign-off (run sb_full, record "Top, fifth
       pass: full sign-off") still missed hold by 12.3 ps at the slow corner
       from ``u_phy/tx_ready`` into ``tx_beat`` and by 1.2 ps in shift from
       ``u_phy/rx_valid`` into ``rx_beat``. The tree without the skew leads
       the PHY pin by 132.6 ps at its tree stage (record "Top clock tree on
       the frozen outline") and has not been routed or signed off. These
       figures rest on the PHY's views and are estimates.
   * - 11
     - A trunk of 622 um through the band to partition 0, about 283 ps in LVT
       and 340 ps in RVT against 330 ps. With 230 ps inside a partition the
       insertion reached about 600 ps against 595.
     - medium
     - The trunk runs in the north port strip to clock pins on the
       partitions' north edges (about 430 um), the hub and PHY get their own
       branch, and clock cells are SLVT. The split is 250 plus 250 ps.
     - Record "Top clock tree, first pass" for the trunk (five SLVT buffers,
       about 380 um to each partition). Flat timing of the routed top on the
       frozen outline gives 463.1 ps of insertion at most and 77.8 ps of
       skew (``make clock-insertion``, record "Top routed on the frozen
       outline"), within 595 and 100 ps; the partition's views give 184.0
       to 238.8 ps inside it, within its 250 ps (record "Channel partition
       on the frozen outline", build clock_2). These are estimates, since
       they count the PHY's sampling point from its data sheet and the
       SRAMs' clock pins from typical views. The fifth pass had given 549.0
       and 193.6 ps.
   * - 12
     - The plan's 54% counted standard cells only, while the tools count
       macros too. The same outline read 54% one way and 77% the other.
     - medium
     - Utilization is standard-cell area over the core less SRAM footprints
       and halos, on the routed partition, computed by our own script.
     - ``scripts/partition_utilization.py`` computes it. On the routed
       partition it gives 57.7% on the first outline (record "Channel
       partition: clock tree, routing and GDS") and 53.0% on the frozen one
       (``make partition-utilization-final``, record "Channel partition on
       the frozen outline"). In CI, ``scripts/check_targets.py`` holds the
       placed partition and its setting to 54%.

These were worked through and held: 0.625 stores per cycle at full load with
both lanes filled, four-entry hub queues, the 3-cycle credit path, the band's
routing capacity (about 1,300 wires against 3,000 tracks), the pin counts on
every edge, about 480 um of repeated wire in one cycle at the slow corner, and
the SRAM read paths with their 10% derate.

Three of these have moved since. The grant stage made the credit path 4 cycles
at worst and the queues' credit loop 5 cycles (rows 1 and 3 of the grant stage
review). The crossing of about 480 um in one cycle has not closed in layout
yet. Flat timing of the fourth ``make signoff`` run (commit 0c2e648,
first-pass outlines) had the outer partitions' link inputs use up to 725.7 ps
against their 500 ps budget (record "Flat timing in shift, and the partition
port budgets"), and on the frozen outline's tree run the flits from
``rx_beat`` to partitions 0 and 7 missed setup by about 150 ps at global route
(record "Top clock tree on the frozen outline").

Second review
=============

The details settled for the build were reviewed again, and five more cases
were found.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - no.
     - failing case
     - severity
     - decided
     - covered by
   * - 1
     - Restart waiting forever. A side resumed as soon as it received a
       restart beat with bit 29 set, before its own bit 29 beat had left.
       With the PHY holding that beat back the far side never saw bit 29 and
       stayed in restart, and a stale bit 29 beat of an earlier restart could
       end a later one.
     - high
     - A side resumes only when it has received a counted bit 29 beat and
       the PHY has taken one of its own. Restart beats carry an epoch and
       an echo, so beats of an earlier restart are ignored.
     - ``reset_far`` (23 restarts timed), and models ``link_safety`` and
       ``link_live_resets``
   * - 2
     - Restart with committed stores waiting. A side sent bit 29 while its
       landing still held committed stores, the far side resumed, and its
       next header named slot 0 before the landing ring pointers were back
       at 0.
     - high
     - Bit 29 waits until every partition shows ``rx_empty``. Committed
       stores are still published during a restart. A mesh stop that holds
       ``mesh_out_ready`` low therefore holds the restart, and this is
       intended.
     - ``backpressure`` (far restarts with every channel held), and
       ``reset_far`` (two far resets while channel 3 holds committed stores)
   * - 3
     - Idle beats and RX gaps. The rules counted beats without saying which.
       After a PHY stall a sender counting cycles and a receiver counting
       beats disagreed, so a legal header looked like a spacing error and a
       token looked misplaced.
     - medium
     - The TX side offers a beat every cycle, empty if nothing waits. Rules
       2 and 4 count the beats the PHY takes on TX and the beats marked by
       ``rx_valid`` on RX. The partition gets ``link_rx_valid``.
     - ``disable``, and ``workload`` with PHY stalls
   * - 4
     - Top IR drop without partition currents. The top's analysis saw only
       its own cells and the PHY, while the partitions draw their current
       through the top's M7 straps, so the top drop was understated.
     - medium
     - The eight partitions are entered at the top as macros whose power is
       drawn at their M6 pins, each with its own run's power.
     - Record "Top power grid and first static drop estimate" entered the
       partitions this way first. Sign-off's ``ir`` check on the routed fifth
       pass gives 1.66% (VDD) and 1.11% (VSS) against the top's 2% (run
       sb_full, record "Top, fifth pass: full sign-off"). Both are estimates,
       since the PHY's current comes from its data sheet.
   * - 5
     - Config requests outstanding at a restart. A request discarded in the
       restart, or a response still queued, left the requester waiting, or
       a stale response arrived after the restart.
     - medium
     - A restart cancels every outstanding request at both ends. The
       response queue and the outstanding count are cleared on entry, the
       requester reissues, and a cancelled write may have taken effect.
     - ``ring_errors``, which has config requests outstanding at a restart

Protocol models
===============

The Murphi models of the link and of the landing pipeline found three more
cases after the first RTL. Each changed a rule, and each is kept as a model
run that must fail with the rule taken out (the Crayfish-SB specification,
section Protocol models).

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Stale echo after a reset. Side A resumed after its bit 29 beat with
       echo 1. Side B was then reset and its epoch returned to the same
       value, so B counted A's stale bit 29 beat and resumed without sending
       a clear beat. A never restarted, and the slot rings stayed out of
       step.
     - high
     - A quiet window after reset release, in which every received beat is
       ignored, restart beats included. The window rests on a stated bound
       on the PHY's round trip and the far side's turnaround.
     - models ``link_no_quiet`` (fails as expected) and ``link_safety``;
       bench ``reset_far``
   * - 2
     - Double reset. Side A was reset twice while B waited for its landing
       to drain. B kept the counted bit 29 beat of A's first restart and
       resumed on it.
     - high
     - In RESTART, a clear restart beat that arrives after a counted bit 29
       beat makes the side restart again, ahead of any resume in the same
       cycle.
     - models ``link_no_again`` (fails as expected), ``link_safety`` and
       ``link_live_resets``; bench ``reset_far``
   * - 3
     - Header write buffer overflow. With the egress register full, a
       publish waited with one committed store and one buffered header word.
       The egress register emptied, and the publish started in the cycle
       that the next header arrived with the previous store's token, so the
       buffer had to take a second header.
     - high
     - A publish starts only when the header write buffer is empty. This
       costs one cycle, so the worst token to publish is 6 cycles against the
       limit of 7. No publish read is then served from a buffer, and the
       header read-through of plan finding 1 was removed.
     - models ``landing_planned`` (fails as expected), ``landing_pipeline``
       and ``landing_latency`` (finds the 6-cycle case); bench
       ``backpressure`` with the assertion at ``rtl/landing.sv:134`` for the
       overflow. Every bench run holds token to publish to the limit, and
       ``workload``, ``top_rate`` and ``backpressure`` reach the 6-cycle
       case.

Grant stage and copies
======================

Two later changes to the hub were reviewed against the specification in the
same way: the grant stage, in which the beat is built a cycle after the grant
and the queues pop then, and the copies of the select registers and of the
receive valid (the Crayfish-SB specification, section RTL freeze). No
functional fault was found, and every copy holds its original's value after
reset, restart, clear and scan. The review counted free to credit from the
cycle in which the publisher decides to free a slot, one cycle before the
interface document's count, so its figures were one higher (5 cycles for row
1). The rows below use the interface's count, as the testbench does. Runs are
bench runs as above. They first passed in sign-off run tb_review and again in
run doc_bench, and the figures are those of run doc_bench.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Two PHY ready drops 3 cycles apart, the first in the cycle before a
       free. The first drop fills the TX buffer, so the stage has no beat in
       the cycle the credit is collected, and the next beat waits behind a
       spare during the second drop. Free to credit is 4 cycles, against 3
       before the stage. A station on the outer partitions' ``slot_free``
       path would make it 5, the limit.
     - medium
     - None in the RTL. The specification gives 4 cycles as the worst case
       and says that a station on the ``slot_free`` path leaves no cycle in
       hand. Merging a waiting credit into a beat as it moves from a spare to
       the head would remove the cycle.
     - ``backpressure``, which places one drop and two drops 1 to 4 cycles
       apart at every offset around a free (``FIGURE
       free_to_credit_two_drops_cycles`` 4), and ``workload`` (4)
   * - 2
     - The credit loop of the specification counted one cycle from a grant
       to the TX pins, which is now two. The loop is 2\ *L* + 13 cycles, so
       32 slots cover a one-way latency of 73 cycles, not 74, and 48 slots
       113, not 114.
     - low
     - Figures corrected. The loop's parts are also corrected to two cycles
       from the free to the credit and two to register the credit and count
       it, which were three and one.
     - derivation only
   * - 3
     - The flit queue was described as deep as its credit round trip, which
       the pop in the cycle after the grant lengthens from 4 to 5 cycles.
       Four entries then carry 0.8 flits a cycle for a channel.
     - low
     - Described as it is. The per-channel limits list the queue at 0.27
       stores a cycle, above a channel's 0.2 under rule 2.
     - ``top_rate``, which checks a header every fifth beat for each channel
       alone, and ``workload``
   * - 4
     - The specification explained the rise of free to credit from 3 to 4
       cycles by beats held after a stall. One drop gives 3 cycles with and
       without the stage, and the rise comes from the case of row 1.
     - low
     - Explanation rewritten, with the table of drops and offsets.
     - ``backpressure``; the same phase on the RTL before the change gives 3
       for drops 3 apart and 4 for drops 1 or 2 apart
   * - 5
     - The receive valid copies in ``rx_beat`` stay in the hub region, so
       each partition's ``link_rx_valid`` still starts at the hub and crosses
       about 480 um to partition 0 with the same clock offset. If it does
       not close, a station on the broadcast spends the only spare cycle of
       token to publish.
     - high
     - None yet. The branch is to be routed and its slack read on
       ``u_channel_0/link_rx_valid``.
     - Open. No top with the copies has been routed. Before the copies,
       sign-off's slack on the routed branch missed setup by 174.4 ps on this
       path (run sb_branch_slack, record "Top, grant stage trial"). On the
       frozen outline's tree run, with the copies, the worst functional setup
       paths at global route were flits from ``rx_beat`` to partitions 0 and
       7 (-150 ps, record "Top clock tree on the frozen outline"), and the
       slack of ``link_rx_valid`` was not read.
   * - 6
     - The copy assertions in ``tx_beat`` and ``flit_queue`` had not been
       seen to fail, and the four-state check and the scan shift simulation
       had not been run with the copies.
     - medium
     - A copy of ``from_spare`` loaded from the present spare count, and a
       queue select copy that ignores the clear, were each planted in a
       scratch copy of the RTL, and each assertion fired. The head's select
       between the spares in ``tx_beat`` is now written as an if-else, which
       Icarus builds, and the copy assertions wait for a first reset, so
       that gate-level runs from random start values pass.
     - The assertions at ``rtl/tx_beat.sv:332``, ``rtl/flit_queue.sv:162``,
       ``rtl/link_restart.sv:205`` and ``rtl/rx_beat.sv:105`` in every bench
       run, and the planted copies of record "Top, grant stage trial" (runs
       sb_bad_copy and sb_bad_copy2). The four-state check
       (``scripts/xcheck.sh``, in ``make test``) passes with 404 cycles in
       which every control output is known. The partition's gate-level runs
       pass in sign-off run channel_combined_rec. Still open: the scan shift
       simulation has not run on a netlist with the copies, since no such
       top has been routed.
   * - 7
     - Stale figures: the README's free to credit, the band wire count (one
       receive valid per partition now, 535 and 1,336 in all), the
       ``rx_beat`` row, and the top's cell counts, which predate the change
       by about 900 flops.
     - low
     - Corrected. The cell counts are marked as made before the change.
     - documentation only
   * - 8
     - The block's own turnaround grew by one cycle, since the stage and the
       third buffer entry hold one more beat. Two Crayfish-SB dies fit a
       shorter PHY latency in the quiet window after reset.
     - low
     - The interface document states the turnaround (4 cycles with every
       beat taken, bounded by beats taken under stalls) and the PHY latency
       it allows with another Crayfish-SB (58 cycles both ways).
     - ``reset_far``, which times 23 restarts against the bound (4 to 5
       cycles, ``FIGURE restart_turnaround_cycles`` 5 with framing drops)
   * - 9
     - The testbench left free to credit unchecked while the PHY held the
       TX buffer full, had no case for row 1, and none for a restart that
       begins in the cycle right after a grant, when the stage still builds
       a normal beat with that cycle's credits.
     - medium
     - Free to credit is held in every run to the interface's bound on beats
       taken, and to the limit of 5 under framing drops. The far die restarts
       16 times at full load, and the bench checks that the last normal
       beats carried granted flits, credits and data 1 flits.
     - ``token_atomic``, ``config`` and ``reset_far`` for the bound under
       stalls (648, 41 and 18 credits, up to 40 cycles), ``backpressure``
       for row 1, ``reset_far`` for the restarts (16 of 16 after a grant, 6
       with a credit, 6 with a data 1)

Reset copies
============

The hub's synchronous reset came from one register in ``reset_sync``, and on
the top's global routes on the frozen outline the twelve worst setup paths
started there, down to -109.6 ps at the slow corner (run record "Top routed
on the frozen outline"). Each group of hub registers now takes its reset from
a register copy of its own, and every copy loads ``stage_rst_n`` in the same
cycle (the Crayfish-SB specification, sections Reset and scan and RTL
freeze). The change was reviewed against the reset sections of the
specification and the interface document. No cycle of the reset changes, and
the findings below concern how the copies are checked, kept off the scan
chains and placed. The bench runs and the planted copies are from sign-off
run reset_function and from Verilator builds of the bench on a scratch copy
of the RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A copy loaded from another stage releases its group a cycle early or
       late while the rest of the block keeps its cycle. With queue 5's copy
       loaded from the synchronizer's output, that queue leaves reset one
       cycle before the partitions and the arbiter. The bench sees the
       release only at the ports, so ``reset_local`` and ``scan`` still pass
       with that copy.
     - medium
     - Every copy loads ``stage_rst_n``. An assertion holds each copy to the
       shared register in every cycle after the first reset, and like the
       other copy assertions it waits for a reset, so that runs from random
       start values pass.
     - The assertion at ``rtl/reset_sync.sv:55`` in every bench run. With
       the planted early copy it stopped ``reset_local`` at 13 ns and fired
       in the four-state run. Without the assertion, the same copy passed
       ``reset_local`` and ``scan``. The port cycles of the reset are
       checked by ``reset_local`` and ``scan``.
   * - 2
     - A copy on a scan chain. Built from ``select_copy`` with its reset
       tied high, a copy keeps an AND2 in front of its data pin in the
       synthesized netlist. The stitch script's walk from ``rst_n`` passes
       only buffers, inverters and flop data pins, so every such copy would
       go on a chain. When ``scan_en`` falls it holds shifted data for a
       cycle, and ``tx_beat``'s copy gates ``tx_valid`` directly, so
       ``tx_valid`` could rise while ``rst_n`` is low. The partition's gate
       run failed this way with its edge register on a chain. A copy behind
       more than 16 nets of buffers would also be missed, without a word.
     - high
     - The copies are ``reset_copy``, a module without a reset, whose data
       pin is ``stage_rst_n``. The stitch script stops with an error when a
       flop of a ``reset_copy`` instance is not on the reset path.
     - A probe ran ``scripts/scan_swap.py`` and ``scripts/scan_stitch.py`` on
       the synthesized top with made-up locations. 12,361 flops were
       swapped, and the stitch kept 16 off the chains (the synchronizer's
       two, ``stage_rst_n`` and the 13 copies, each 6 nets from ``rst_n``).
       With copy 4's data pin moved to ``scan_en`` it stopped with ``ERROR
       reset copy u_reset_sync/u_copy: ... is not on the reset path``. Still
       open: no stitched top with the copies exists, so the scan shift
       simulation has not run on one.
   * - 3
     - The stitch script reads the RTL hierarchy to find synchronizers, and
       it skipped every instance with a parameter list. With
       ``reset_sync #(.COPIES(...)) u_reset_sync`` it lost ``u_reset_sync``
       and its synchronizer without a word. That synchronizer is on the
       reset path and off the chains anyway, but one below any instance
       with parameters would be stitched as two unrelated flops.
     - medium
     - The script reads an instance's parameter list.
     - The same probe names ``synchronizer u_reset_sync/u_sync: on the reset
       path, off the chains``, which its run with the old reading did not
       print.
   * - 4
     - The copies are cells of ``u_reset_sync``, which is not one of the hub
       region's units (the flow takes cells of ``g_queue``,
       ``u_tx_arbiter``, ``u_tx_beat`` and ``u_rx_beat`` into the region by
       name), so global placement keeps them out of the region. The copies
       of ``tx_beat``, ``rx_beat`` and ``tx_arbiter`` then sit north of the
       region's edge at y 140 um, about 30 um or more from their registers,
       which lay between y 80 and 111 um at the global placement of the
       record above. The queues lay up to the edge, so their copies stay
       near.
     - low
     - None in the RTL. If those paths miss on the next top, the flow's hub
       units can take these three copies by name.
     - Open. No top with the copies has been placed.
   * - 5
     - ``config_regs`` holds 698 of the hub's 1,011 reset loads, and its
       copy drives them all. Its registers were among the shared chain's
       endpoints down to about -40 ps.
     - medium
     - None yet. Its tree now stays within its own registers, which lay in
       about 80 by 17 um. If it still misses, ``config_regs`` can take a
       copy for each group of its registers.
     - Open. No top with the copies has been placed.
   * - 6
     - A copy stuck at 1 for one flit queue (mutant 19 of run
       reset_function, queue 6) passes every bench run. Every queue
       register also clears on ``link_clear``, which rises in the cycle
       after the hub enters reset and stays high until the restart
       completes. In the one cycle between, all that the queue drives is in
       reset too. ``tx_arbiter`` clears the same way, so a stuck copy there
       would pass as well.
     - low
     - None. The queue keeps its own reset, and the bench stays a test of
       the ports.
     - None. We found no test at the ports that can see it, by reasoning
       that was not proved, so it stays listed as a survivor. The run caught
       28 of 30 mutants and 20 of 20 in control logic.

These were worked through and held. Every copy loads ``stage_rst_n`` as the
shared register did, so the hub leaves reset at edge *R*\ +3 with the
partitions' edge registers, and the cycles of the interface document's
Reset section are unchanged (``reset_local`` and ``scan``). No copy is a
synchronizer stage, since ``stage_rst_n`` is one flop after the
synchronizer's second stage. The reset gate on ``tx_valid`` and the
``!rst_n`` enables of ``config_regs``' clock gates take their own group's
copy in the same cycle. ``link_restart``'s quiet window counts from its own
copy, which is released with the others. The four-state check passes with
the copies, with every control output known in 404 cycles.
