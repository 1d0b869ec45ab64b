Status history
==============

This record keeps the longer notes behind the README's table of targets: how both levels reached
their present state, the figures of earlier passes, and the mutants that survive. The runs
themselves are described in their own records, listed in ``README.rst``.

RTL
---

The RTL is frozen (Crayfish-SB specification, "RTL freeze"), and every later change has a reason
from a report, a review or a failing test. After the freeze the beat is built a cycle after the
grant (the grant stage), with register copies of the select registers and of each partition's
receive valid. These were reviewed row by row in the Crayfish-SB design review, section "Grant
stage and copies".

Register copies of the hub's released reset, one for each hub group, were added later against the
top's reset chain (design review, section "Reset copies"). The routed top on the frozen outline
below was built from the RTL and flow of commit a044dd3, before them; the top was then rebuilt
with them (record "Top, reset copies").

Channel partition on the frozen outline
---------------------------------------

The partition's frozen outline is 101.142 x 127.440 um. On it the partition signs off with
SIGNOFF PASS and 27 passing checks, with ``--record`` (``signoff run
signoff/crayfish_channel.toml``, run channel_clock_rec, record "Channel partition on the frozen
outline").

Its SRAM clocks lead its registers by 40 ps at most, and its scan chains follow the clock leaves.
Its own clock spread is therefore 55 ps, and its views give 184.0 to 238.8 ps of insertion at the
slow corner, within the partition's 250 ps budget.

================================== ======================================= =====================
figure                             value                                   source
================================== ======================================= =====================
setup slack, routed and extracted  +18.9 ps (SS)                           run channel_clock_rec
hold slack, routed and extracted   +4.4 ps (FF)                            run channel_clock_rec
utilization (specification's)      53.8%, 2,458.4 um² of cells             ``scripts/partition_utilization.py``
                                                                           on the final database
                                                                           of build clock_2
================================== ======================================= =====================

Top on the frozen outline
-------------------------

The top was built and routed on its frozen outline (899.136 x 307.530 um) with that partition, the
reshaped grid and a clock tree without deliberate skew (record "Top routed on the frozen
outline"). Flat timing of the routed block gives 463.1 ps of insertion and 77.8 ps of skew, within
595 and 100 ps, and the PHY's clock pin arrives 159.8 ps ahead of the register mean
(``scripts/clock_insertion.py`` on the flat run in ``func`` at SS).

The top still misses setup by 122.6 ps at SS on the hub's synchronous reset, which one register
drives through a chain of ten buffers. It misses hold by 5.6 ps at FF on five scan inputs in its
own sign-off, and by 24.9 ps in flat timing at the partitions' mesh inputs.

Global routing left 2 overflowing gcells (1 vertical), from the route stage's log. The route
stage's detailed rounds 0 to 7 left 43 M3 shorts, and the route repair stage left 7, each between
a signal wire and the M3 bar of one of the grid's stacks.

The top was signed off for timing and routing only, because a whole top run took 4 hours 9 minutes
in the fifth pass (run sb_full of record "Top routed on the frozen outline")::

  setup    -122.6 ps (SS, 218 endpoints)
  hold     -5.6 ps (FF, 5 scan inputs)
  pass     clocks, sdc, constrained, exceptions, corners, electrical, parasitics
  open     routing, on the same 7 M3 shorts
  SIGNOFF PARTIAL, 7 passed

Flat timing across both levels (``scripts/flat_timing.py`` on both routed levels of the frozen
outline):

============ ====================================== ========================
mode         setup                                  hold
============ ====================================== ========================
func         -122.6 ps (SS, the hub's reset chain)  -8.9 ps (SS),
                                                    -24.9 ps (FF, mesh inputs)
shift        +6,264.9 ps (SS)                       +4.4 ps (SS), -14.4 ps (FF)
============ ====================================== ========================

The project's own checks on the same database gave the following.

================================== ================================================ ===========================
check                              result                                           command
================================== ================================================ ===========================
channels between partitions        widest 10.03 um, north edge 8.10 um              ``scripts/partition_channels.py``
SLVT share                         top 2.7%, partition 4.7%, block 4.0%             ``scripts/slvt_share.py`` on the
                                                                                    final netlists
scan shift                         40 chains pass on the final netlists of both     ``make scan-sim-channel
                                   levels, the partition's ordered by clock leaf    scan-sim-sb``
================================== ================================================ ===========================

Before the route stage stopped after round 7, the top's detailed routing on the frozen outline ran
out of memory in round 8 twice (record "Top clock tree on the frozen outline"). At that commit
``make signoff`` could therefore not reach the top's sign-off.

Top with the reset copies and its ECO
-------------------------------------

Rebuilt from synthesis with the reset copies, the routed top missed setup by 57.2 ps at SS on 10
link inputs of the outer channels, hold by 15.1 ps at SS on 306 paths from the PHY into
``u_rx_beat``, and the slew limit on three pins (run sb_full, record "Top, reset copies"). The
hub's register tree had routed 38 to 48 ps later than the tree stage estimated it, which cost
both the PHY's hold into ``rx_beat`` and the link setup out of it.

Three ECO stages on the routed database closed it (record "Top ECO on the PHY clock"): two delay
buffers before the PHY's clock pin with setup and slew repair (51 cells, routed clean), threshold
swaps on the last setup paths (21 cells), and threshold swaps on the 36 link inputs of
``u_channel_0`` that flat timing found 60.4 ps short while the views read them met (269 cells).
The top then signed off with SIGNOFF PASS (runs sb_full before the last swaps and sb_flat after
them), and flat timing passed in both modes at SS and FF.

Top on the partition of the flat budgets
----------------------------------------

The partition was then rebuilt with late selects and signed off alone against budgets from those
flat figures, 55.8 ps short behind its late inputs (record "Channel partition on the flat
budgets"). The top rebuilt on it routed clean, and its ECO changed nine cells and needed a
route repair stage of its own after the router held 165 markers. Its sign-off passes every check
of the top and is OPEN only on the partition's verdict (run sb_full, record "Top on the partition
of the flat budgets"). Flat timing of that build keeps every setup budget but shows the top
delivering inputs earlier than the partition's hold budgets at FF, using more than the shift
budgets, and one SRAM address path 4.9 ps short in each copy. A trial on the late inputs (record
"Channel partition late inputs (trial)") took the partition from -46.8 to -29.9 ps at global
route and is kept as a patch, not in the build.

Earlier passes
--------------

The placed top of the third pass (``top_place.png``, record "Top, third pass") shows the eight
channel partitions in a row along the north edge, the hub region (blue) above the PHY, and the PHY
with its keep-out (red) at the centre of the south edge, which is the die edge. The routed
partition on its frozen outline is in ``partition_route.png``.

The fifth pass, on the earlier outlines, had a tree that led the partitions on purpose. Against
the frozen outline it compares as follows.

=============================== ============================== =====================
figure                          fifth pass                     frozen outline
=============================== ============================== =====================
insertion delay                 549.0 ps                       463.1 ps
skew across both levels         193.6 ps                       77.8 ps
overflowing gcells, top         0                              2
=============================== ============================== =====================

Static IR drop was last measured by sign-off's ir check in run sb_full of the seventh run of
``make signoff`` (record "``make signoff`` from a clean checkout"): 1.08% on ``VDD`` and 1.17% on
``VSS`` over the top. ``make ir-phy-pins`` on the same run's drop gives 0.65% on ``VDD`` and 0.96%
on ``VSS`` at the PHY's supply pins, and the partition's own drop is 0.53% (run channel_full of
the same run). In the fourth pass ``VSS`` had read 2.18% inside partition 2, from the model of a
supply pin as one whole strap.

``make signoff`` from a clean checkout
--------------------------------------

The fifth run, from commit c6443cf, built both levels from an empty build folder. The sixth, at
commit d3bd768, ran every part to its end on that build, whose stages its stamps kept, and the
seventh, at commit 65731b5, did the same after seven threshold swaps on the routed top, chosen on
the westmost copy's link input budget (record "``make signoff`` from a clean checkout"). Ten of its
18 parts passed. The eight that failed are the partition's sign-off (SIGNOFF OPEN on its slack and
constrained rows), the top's (SIGNOFF OPEN on ``levels`` alone) and the six flat timing runs, each
on a listed miss.

===================== =========== ======================
part                  time (s)    run
===================== =========== ======================
partition             2,613       fifth, empty folder
top                   11,669      fifth
top, threshold swaps  228         seventh
partition sign-off    447         seventh
top sign-off          4,683       seventh
whole seventh run     5,518       seventh
===================== =========== ======================

The fourth run, from commit 0c2e648 on the first-pass outlines, had run through in 18,877 s.

Bench figures
-------------

Throughput and the commit token to publish latency come from bench run ``test=workload`` in
sign-off run channel_full, at commit 65d10a1. They are 0.625 stores per cycle on transmit, 0.624 on
receive, and 6 cycles from token to publish, the worst over all runs. With ``SLOTS`` at 32 and 64
the bench gives 0.625 and 0.624, and 0.625 and 0.625 (``scripts/bench_slots.sh`` in ``make test``,
commit b3eb468).

A freed slot reaches its credit in 4 cycles at worst over all runs (bench runs ``test=workload``
and ``test=backpressure``, sign-off run tb_review on the grant stage). It takes 2 cycles when the
PHY takes every beat, and 4 when the PHY drops ready twice, 1 to 3 cycles apart.

Line and branch coverage are 100% and 100% at both levels (``signoff --only coverage``). They have
run in CI (``make test``) since commit 137eb54.

Mutants
-------

Mutant figures come from ``signoff --only mutants``. With the reset copies the top catches 28 of 30
mutants, and 20 of 20 in control logic (run reset_function). Before them it caught 29 of 30, at
commit 97ce733 and again at 22acdc2 (run sb_function). With the late selects the partition
catches 30 of 30, and 18 of 20 in control logic (run channel_full of record "Channel partition on
the flat budgets"; before them 19 of 20).

The partition's new survivor inverts bit 1 of the reset value that ``tx_stream`` puts on the
credit select's "credit returned" input (``rtl/tx_stream.sv``, ``credits_returned``). That input
is chosen during the partition's reset only if ``link_tx_credit`` is high then, and the hub's
queue, reset with it, returns no credit in reset. The bench reaches the partition only through the
top, so no test at the block's ports can raise the credit in that cycle. It stays listed as a
survivor. The other survivor holds bit 3 of the landing's commit pointer increment at 0
(``rtl/landing.sv``), and the reasoning given for the top's first survivor below covers it too,
unproved as there.

The top's first survivor inverts bit 5 of the landing's commit pointer increment
(``rtl/landing.sv``, ``next_slot``). We found no test that can catch it, by reasoning that was not
proved. The commit pointer is read only while ``clear`` is high, and a restart holds ``clear``
until every landing is empty, so the ring reset sets all three pointers to zero before any new
store lands. It stays listed as a survivor.

Since each hub unit takes its reset from a copy of its own, a second mutant survives, which holds
one flit queue's copy at 1 (run reset_function). Every queue register also clears on
``link_clear``, which rises in the cycle after the hub enters reset, and everything that the queue
drives is then in reset. We found no test at the ports that sees it, and it is listed too
(Crayfish-SB design review, section "Reset copies").

Commands in detail
------------------

``make test`` runs the CI checks: sign-off of sources, bench, coverage and mutants at both levels,
the reference model's tests, the partition flow through placement, early sign-off of both levels,
the floorplan and scan target check, the four-state check and the ``SLOTS`` sweep. ``make model``
takes about two minutes. ``make partition-final`` runs scan stitching, clock tree, routing, the
repair stage (a guard that acts only on routed misses) and GDS, in about an hour on six threads.
``make top-clock-probe`` reads each partition's clock pin arrival and the worst mesh input hold at
FF of a tree database, on placement or global-route parasitics. It is a diagnostic, not a check.

``TOP_ECO=1`` puts the hold ECO (``make top-eco``) between the top's routing and its final stage.
``TOP_TRUNK_IN_STRIP`` and ``TOP_SINKS_ON_LEAVES``, the tree fixes of the fifth pass, are 1 by
default, and 0 gives the fourth pass's tree.
