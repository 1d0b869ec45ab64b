Top, grant stage trial
======================

Sign-off of the fifth top pass (record "Top, fifth pass", run sb_fifth) failed setup by
162.0 ps at the slow corner on 1,023 endpoints, all on one path shape::

  g_queue[5].u_queue/_1932_/CLK      0.5087   launch, behind nine delay buffers of the register tree
  u_tx_arbiter/_1758_/Y (AND2x6)     1.0087   nine levels of the arbiter's search
  u_tx_beat/load_slew10390/Y         1.2681   three BUFx16f in series, 44, 37 and 62 loads
  u_tx_beat/_8676_/D                 1.5055   AO222, OR3, AO21 of the lane select
  slack                             -0.1620

The grant leaves the arbiter 500 ps into the cycle and still has to fan out to every lane select
of ``tx_beat``. The capture flop's clock (behind the beat's clock gate) also arrives 73.6 ps
before the launching queue flop's in this report, early against late with the 5% derates.

RTL change, kept on a branch
----------------------------

The change that the earlier records called for is on branch ``grant-pop`` (commit fd44717), not
on ``main``:

* ``tx_beat`` registers the lane grants, the response grant and flit, the ring pointers, the
  token mask and the restart fields in the grant cycle, and builds the beat from them in the
  next cycle. Credits join the beat when it is built, so free to credit gains no cycle.
* ``flit_queue`` registers its grant and pops in the next cycle, when ``tx_beat`` reads the head.
  Meanwhile it offers the arbiter the entry behind the head, whose valid bit and kind it keeps in
  flops, so one channel can still be granted in consecutive cycles.
* The TX buffer has a third entry for the beat in the stage, and in reset the stage holds the
  first restart beat, so ``tx_valid`` still rises with it in the first cycle after reset.

What it was checked with, on the branch:

============================================ ===========================================
check                                        result
============================================ ===========================================
testbench (12 runs, 15 items)                pass; transmit 0.624 and receive 0.624
                                             stores per cycle, token to publish 6,
                                             free to credit 4 cycles (was 3, limit 5)
coverage                                     pass
mutants                                      29 of 30 (96.7%), control logic 20 of 20
four-state check, SLOTS 32 and 64 runs       pass
``.ci/run`` on a clean clone of the branch   11 passed, 0 failed
============================================ ===========================================

The first version failed the testbench twice: ``tx_valid`` came one cycle late after reset, and a
one-cycle reset of the hub left a normal beat in the stage. The stage now resets to the first
restart beat. Free to credit first read 5 cycles, because the credits were taken in the grant
cycle and then waited in the deeper buffer; they now join the beat when it is built.

Placement with the change
-------------------------

The top was rebuilt on the branch from synthesis (12,187 flops against 11,443) through placement.
Global placement looked like the fifth pass, but the legalizer after ``repair_design`` did not::

                          fifth pass     grant stage
  average displacement    0.4 um         18.7 um
  max displacement        10.4 um        143.3 um
  delta HPWL              2 %            76 %

The picture (``top_place_grant_trial.png``) shows the hub region's cells packed into two wedges
at its ends and its middle above the PHY nearly empty. That is the legalizer's fallback for a
region whose first pass fails on some cell: it places the whole group again from the region's
corners. Timing repair then ran from -218.3 ps on 110 endpoints to -655.6 ps on 2,047, worst on
``u_tx_arbiter``, whose cells now lie up to 140 um apart.

What was tried, each on the database just before that legalization:

* The same steps on the fifth pass's netlist legalize with 0.4 um average displacement, and
  with a 100 um limit. On the grant stage netlist the 100 um limit stops at
  ``g_queue[4].u_queue/_2294_`` (DPL-0017), a flop at the region's north edge.
* Cell masters, row occupancy and local overlap in the region match the fifth pass within a
  few percent. Both have cells piled on the region's north rows (up to 195% in one row),
  which global placement leaves at the region edge nearest the partitions.
* A placement density of 0.45 in place of 0.55 spreads the hub more evenly, but legalization
  still displaced 18.5 um on average (+73% HPWL).
* The region 5 um taller stops at another flop, on its west edge (DPL-0016). With the region
  10 um larger all round, or with the group taken away for legalization, the legalizer had not
  finished after 10 and 47 minutes and was stopped.

The cause was not found then; the next section has it.

The cause: the hub group in the legalizer
-----------------------------------------

Three more trials followed, on 4 threads each. The first and the third legalized the same
database (``exp_predpl.odb``, the state just before the place stage's first
``detailed_placement``); the second ran the place stage again from the scan database:

=============================================== ==============================================
trial                                           result
=============================================== ==============================================
region edges moved onto the row and site grid   stops at ``g_queue[2].u_queue/_2422_`` (DPL-0017,
(80.19 to 139.86 um, 290.088 to 590.058 um)     cannot place instance), a flop at the region's
                                                north-west corner
region 5 um smaller on each side for global     the same error on the same flop
placement only, whole for legalization
region and group removed after global           12 s; average 0.4 um, largest 10.4 um, HPWL
placement                                       +2%, as in the fifth pass
=============================================== ==============================================

The region is 34% full (6,096 of 18,000 um\ :sup:`2`) and the failing flops lie where their
10 by 5 um neighbourhood is 28% and 43% full, so the region has room. What fails is the
legalizer's pass for the group itself, which then packs the group from its corners or stops.
Without the region every cell is legalized near where global placement put it, and global
placement had already kept the hub's cells inside the region. The earlier attempt "with the group
taken away" had kept the region, so that every cell inside it had to move out.

The fix, on branch ``grant-pop`` (commits 93606c4 and 2b6b934): the place stage releases the region after
global placement (``hub_release`` in ``flow/top/hub_group.tcl``), and ``hub_adopt`` has no group
to fill from then on. The branch's top was then built again from placement (12 threads):

=============================== =================== ===================
placement                       fifth pass          grant stage, region
                                (``main``)          released
=============================== =================== ===================
legalizer after repair_design   0.4 / 10.4 um, +2%  0.4 / 10.4 um, +2%
(average / largest move, HPWL)
setup at SS, placement          -80.4 ps            -79.9 ps
worst path                      ``scan_in[3]`` of   ``scan_in[19]`` into
                                a partition, before a partition, before
                                stitching           stitching
=============================== =================== ===================

The legalized placement is in ``top_place_grant_released.png`` (drawn by ``flow/top/shapes.tcl``
and ``flow/top/picture.py`` from the branch's ``place.odb``): the hub's cells fill the region's
rectangle above the PHY, drawn grey since they no longer belong to a group, with a column of
cells between the region and the partitions above its middle; there are no wedges at its ends.

The tree and the global route on the branch (12 threads), against the fifth pass:

=============================== =================== ===================
stage, setup / TNS / hold       fifth pass          grant stage, region
                                                    released
=============================== =================== ===================
tree, placement parasitics      -192.8 / -1,315.1   -183.7 / -1,075.7
                                / +4.9 ps           / +2.3 ps
global route, before repair     -144.7 / -31,757.1  -184.7 / -15,514.0
                                / -13.1 ps          / -5.5 ps
global route overflow           0                   2 (one on M3, one on M4)
global route, after slew        -144.7 / -29,469.6  -184.7 / -14,139.8
repair                          / -13.1 ps          / -5.5 ps
                                (1,199 buffers)     (1,038 buffers)
=============================== =================== ===================

After the tree the worst setup path is a partition scan input after stitching in both passes
(``u_channel_4/scan_in[3]``, 21 and 24 endpoints missing, from the tree stage's repair table).
The worst path on the branch's global routes was not read, so it is not known yet whether the
-184.7 ps there is that scan input or the hub; the setup TNS on the global routes is half the
fifth pass's. The hub's own paths on the two tree databases, at SS with placement parasitics
(``report_checks -to`` the D pins of ``u_tx_beat`` and of the queues, script in ``/tmp``, not
committed)::

                             fifth pass                       grant stage
  worst into tx_beat         +0.0 ps, from g_queue[1] head    +24.1 ps, from u_tx_beat/_13395_
  worst into the queues      +0.3 ps                          +72.2 ps

In the fifth pass the grant-to-beat path lost about 145 ps between the tree (0.0 ps) and the
routed database (-162.0 ps at sign-off); the branch's 24 ps at the tree is not enough to meet
it after routing if it loses as much. The branch's worst path into ``tx_beat``, in the
report's own lines (shortened)::

  531.5   clock network delay (propagated)
      9  117.1  648.6 ^ u_tx_beat/_13395_/QN (SDFHx1_ASAP7_75t_L)
     11   43.9  692.5 ^ u_tx_beat/load_slew16319/Y (BUFx6f_ASAP7_75t_L)
     ...  (16 more buffers in series, 7 to 13 loads each)
     13   33.3 1243.0 ^ u_tx_beat/load_slew16240/Y (BUFx6f_ASAP7_75t_L)
      1   11.6 1254.7 v u_tx_beat/_11225_/Y (NAND2x1_ASAP7_75t_L)
      1   45.0 1299.7 v u_tx_beat/_11226_/Y (OA211x2_ASAP7_75t_L)
      1   35.4 1335.2 v u_tx_beat/_11227_/Y (AO21x1_ASAP7_75t_L)
  943.0  clock core_clk (rise edge)
  437.6  1380.6   clock network delay (propagated)

One register of the stage drives about 190 loads through a chain of 18 buffers in series, which
repair built, 594 ps from its output to the last one; and the capturing flop's clock arrives
94 ps before the launching one's. The next steps are a copy of that register for each group of
lanes, so that no copy drives more than a few dozen loads, and the capture clock's branch. The route stage's first attempt on the branch stopped at ``hub_adopt``, since the
stage reads the tree's DEF, which carries no database property; it now marks the release again
when the DEF has neither the hub region nor its group, and was started again.

Copies of the head selects
--------------------------

The register in that path is the TX buffer's read pointer: its inverted output went to 1,085
select inputs of the head (541 NAND2 and 541 OA211 of the 542 bits). ``tx_beat`` now takes the
head's two selects for each 64 bits from a copy of its own (``rtl/select_copy.sv``, nine
instances; synthesis merges equal registers within a module, and the hierarchy keeps the copies
apart), with an assertion that every copy equals the spare count and the read pointer in each
cycle. The function checks pass on the branch (run sb_function_rep: testbench 15 of 15, coverage,
mutants 29 of 30 with the same survivor). The branch's top was built again from synthesis to the
tree on 3 threads, with ``main`` merged (placement releases the hub region as before)::

  slow and fast corners, placement parasitics
  worst slack max -189.4
  worst slack min 3.6
  tns max -1200.9
  u_channel_4/scan_in[3] (crayfish_channel) 1053.1 1242.5 -189.4 (VIOLATED)

=============================== =========== ============= ==================
hub path at the tree (SS)       no copies   TX buffer's   and the queues'
=============================== =========== ============= ==================
worst into ``tx_beat``          +24.1 ps    +38.8 ps      +63.5 ps
worst into the queues           +72.2 ps    +30.5 ps      +55.5 ps
=============================== =========== ============= ==================

The worst path into ``tx_beat`` now starts at a queue's read pointer (``g_queue[0].u_queue/_2004_``),
which drives its head's selects through ten buffers in series (343 ps from its output to the
last one) before the lane select in ``tx_beat``; the capture clock arrives 48.5 ps before the
launch clock. The queue heads have the same fanout as the TX buffer had, so each 64 bits of a
queue head now take the one-hot read select from a copy of their own too (four copies a queue,
checked by an assertion; run sb_function_rep2: testbench 15 of 15, coverage, mutants 29 of 30).
At the tree, again from synthesis on 3 threads, the hub's worst paths read +63.5 ps into
``tx_beat`` (now the reset synchroniser's output into the select copies) and +55.5 ps into the
queues, and the design's worst stays a partition scan input (-194.2 ps, TNS -1,355.8 ps; hold
+3.8 ps). The tree also shows a path-delay miss of 1.4 ps into the reset synchroniser
(``u_reset_sync/u_sync/_5_/D``). Routed with the copies
~~~~~~~~~~~~~~~~~~~~~~

The branch's route and final stages ran on 10 threads from its tree (``make top-route
top-final``, 20:08 to 21:41 UTC), with ``main``'s new fill. The global route read setup
-193.7 ps, TNS -15,218.2 ps and hold -4.3 ps after its repair, with an overflow of 2 (fifth
pass: -144.7 ps, -29,469.6 ps, -13.1 ps, 0). Detailed routing reached 0 violations in 15 rounds
and 72 minutes (fifth pass: 6 left after 21 rounds)::

  31,896  5,394  4,052  273  57  23  23  6  11  1  1  1  1  1  0

The router reported a peak of 45.6 GB, against 26.3 GB for the fifth pass on 12 threads, so
that no other large run can share the machine with it. The fill placed 464,163 fillers.

The final stage's report (flow mode, ``scan_en`` free)::

  slow setup worst slack -218.3 ps
  slow hold worst slack -26.1 ps
  fast setup worst slack 45.3 ps
  fast hold worst slack -32.5 ps
  u_channel_4/scan_in[3] (crayfish_channel) 1012.2 1230.5 -218.3 (VIOLATED)

Its ten worst setup endpoints are partition scan inputs and mesh inputs, as in the fifth pass's
final report (-171.2 ps on the same scan input); neither lists a path of the hub. That report's
SPEF reading misses the instance pins whose names are escaped (STA-1648, over a thousand in
either pass), so its figures leave those wires out, and sign-off's slack, from its own
extraction, is the figure that decides the merge. Sign-off's slack check on the branch's routed
top (run sb_branch_slack, ``signoff run signoff/crayfish_sb.toml --only slack -j 8``, 371 s)::

  OPEN  slack        27 of 30 items passed, 371 s
        fail setup/func/SS: -0.1744 ns (at least 0), u_link_restart/_801_/QN to u_channel_0/link_rx_valid; 387 of 34678 endpoints miss, by 11.37 ns in all
        fail hold/func/FF: -0.007747 ns (at least 0), u_rx_beat/_1553_/QN to g_queue[6].u_queue/_4060_/SI; 40 of 34677 endpoints miss, by 0.05001 ns in all
        fail hold/shift/FF: -0.007747 ns (at least 0), u_rx_beat/_1553_/QN to g_queue[6].u_queue/_4060_/SI; 40 of 34716 endpoints miss, by 0.05001 ns in all

=============================== =========================== ===========================
slack, sign-off                 fifth pass (run sb_full)    branch (run sb_branch_slack)
=============================== =========================== ===========================
setup, func SS                  -162.0 ps, 1,023 endpoints, -174.4 ps, 387 endpoints,
                                54.28 ns in all             11.37 ns in all
worst setup path                queue head through the      link_restart's state through
                                grant's select fanout into  rx_beat's valid to partition
                                ``tx_beat``                 0's ``link_rx_valid``
hold                            -12.3 ps (SS func), -12.1   -7.7 ps (FF), 40 endpoints
                                ps (FF, 243 endpoints)
=============================== =========================== ===========================

No path of the grant stage or of the queues is among the branch's misses now. Its worst path
carries the receive valid, gated by the restart state, from the hub to partition 0 at the west
end: the launch flop's clock arrives at 489 ps and partition 0's clock pin at 190 ps (the
partition's own insertion lies in its view's setup figure, -69 ps), and on the way three
buffers on long wires take 136, 91 and 74 ps.
The branch stays unmerged: its worst setup is 12.4 ps worse than ``main``'s, although the
misses add up to a fifth. The broadcast of ``link_rx_valid`` to the far partitions is the next
path to take up, by a register stage near the partitions or by the tree's lead.

Copies of the receive valid
---------------------------

The branch then took up that path in the RTL (specification, "Changes after the freeze"). Each
partition's ``link_rx_valid`` now comes from registers of its own: eight copies of ``running``
in ``link_restart``, loaded from its next state, and eight copies of the received valid with
the restart bit in ``rx_beat``, each ANDed with its own copy of ``running``. Assertions check in
every cycle that each copy of ``running`` holds what ``running`` holds and that each partition's
valid equals the processed valid that the broadcast carried.

* Function checks on the branch (run sb_function_rx): design 14 of 14, coverage, testbench 15
  of 15, mutants 29 of 30 with the same survivor as before.
* Each assertion was seen to fail on a faulty copy: copy 5 of the valid without the restart bit
  (run sb_bad_copy) and copy 2 of ``running`` loaded from ``running`` instead of its next state
  (run sb_bad_copy2) failed every bench run with the assertion's message.

Not run: the top's layout with this change. The setup figure it gains is therefore not known;
the next routed pass of the branch is to show it.

Tests added on ``main``
-----------------------

The testbench changes of the branch are on ``main`` too, since they follow the interface
document and do not depend on the change: the ``config`` run writes and reads mapped addresses
with one high address bit added and nine wider unmapped addresses, and checks each whole
response, and the ``backpressure`` run restarts the far die eight times with every egress held
and at least eight committed stores on each channel, after each channel has landed more than 32
stores, releasing the channels one at a time. Each was seen to fail on a faulty copy of the RTL
that the old bench passes (response address bit 9 dropped, address decode ignoring bit 9,
channel 4's ``rx_empty`` forced high). On ``main`` the function checks pass with them (run
sb_function_tb): testbench 15 of 15, mutants 29 of 30 (96.7%).

Mutant survivors that no test can catch, on either RTL:

* ``landing.sv``: bit 5 of the next slot inverted in channel 4's commit pointer. The pointer is
  read only while ``link_clear`` is high, and the ring is reset before the link resumes, so only
  the idle header memory's address differs. The prover timed out on it.
* ``tx_arbiter.sv``: ``credit_above_one`` stuck at 1 matters only in a header grant cycle, where
  the spacing wait clears the header-ready flag anyway (proved equivalent).
* ``tx_beat.sv`` on the branch: lane 0's store flit stuck at 0 where the response is ORed in; the
  arbiter never grants a response and a store to lane 0 together (proved equivalent).

Hold ECO on the fifth pass
--------------------------

The ECO stage (``make build/top/eco.odb``, 8 threads) ran alone this time. Repair took hold from
-49.6 to -22.4 ps on its own extraction with 1,960 cells new, resized or moved and 3,973 nets to
route. Its first routing attempt stopped after round 1 at a pin without access
(``g_queue[4].u_queue/_2932_/SI``); the second ran the 8 allowed rounds::

  round        0       1      2      3      4      5      6      7      8
  violations   11,634  2,470  2,138  1,176  1,111  1,103  1,094  1,093  1,097

The stage was stopped after the last allowed round, about two hours after it started (24.7 GB
at the peak), before it wrote its database, since a database with 1,097 violations is of no use. ``TOP_ECO`` stays 0. An ECO this size is a
re-route of the hub, and hold is better taken up in the route stage's own repair.

Not done
--------

The grant stage was not routed to its end or signed off; its route stage was still running when
this record was committed, and the branch stays unmerged until a routed pass shows the setup
path gained. The fifth pass's figures in the README stay those of ``main``.
