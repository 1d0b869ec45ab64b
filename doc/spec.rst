=========================
Crayfish-SB specification
=========================

Crayfish-SB is the atomic 64-byte store bridge between eight mesh stops of the
compute die and the die-to-die PHY. Each channel keeps an outgoing store in
staging SRAM until it has left as a header flit and two data flits, and keeps
an incoming store in landing SRAM until its commit token arrives. The far mesh
therefore sees a store whole or not at all. The block is built in ASAP7 at
1.06 GHz as one hardened channel partition placed eight times and a top level
that holds the link hub and the PHY.

What is seen at the ports and registers, with every rule that verification
needs, is given in the Crayfish-SB interface document. This document gives
the structure, the sizes and the budgets, and derives them.

Normal operation
================

We follow one store through the block. A mesh stop offers it on
``mesh_in`` of channel 2. The partition takes it into a two-entry skid
register and writes it into staging, one row in each 64x256 data bank and two
64-bit header words in the 128x64 header memory. ``tx_stream`` reads the
oldest staged store back and pushes a header flit, data 0 and data 1 into the
channel's queue in the hub, spending one flit credit on each.

In the hub, ``tx_arbiter`` fills the two lanes of each beat from the eight
queue heads and the config response queue. It grants the header only when
channel 2 is enabled, has a far credit, and sent its last header at least five
beats earlier. In the same cycle it takes the credit, advances the channel's
far ring pointer and writes the slot number into the header. The data flits
follow in later beats, and the token bit goes in the beat right after data 1.
The beat is built in the next cycle from a registered copy of the grants, and
the granted queue heads leave their queues in that cycle. ``tx_beat`` holds
the beat in a three-entry buffer in front of the PHY.

On the far die the beat arrives in ``rx_beat`` and is broadcast to all eight
partitions. Partition 2 takes its lane, writes the header words and the data
rows into the slot named in the header, and counts the store as committed when
the token arrives. ``publisher`` then reads the slot (header word 0 with both
data banks, then header word 1), loads the egress register, and presents the
store on ``mesh_out``. Once the slot's contents are out of SRAM it pulses
``slot_free``, and the hub returns a credit bit to the sending die.

Every beat also carries token and credit masks, so tokens and credits cost no
lane. Configuration requests from the far die travel in config lanes to the
top's registers, and their responses go back the same way.

Levels and sizes
================

============== ==================== ============================ =============
level          module               instances                    SRAMs
============== ==================== ============================ =============
top            ``crayfish_sb``      1                            none
partition      ``crayfish_channel`` 8, ``u_channel_0`` to        4 x 64x256,
                                    ``u_channel_7``              2 x 128x64
PHY            ``d2d_phy``          1, ``u_phy``, black box
============== ==================== ============================ =============

The SRAMs are ``fakeram7_64x256`` and ``fakeram7_128x64``, 48 in all, each
behind a wrapper (``sram_64x256``, ``sram_128x64``). Clock gates and
synchronizers are also behind wrappers (``clock_gate``, ``sync_2ff``). The RTL
uses synchronous resets only, because no ASAP7 scan flop has an asynchronous
reset. Wide registers that load on one enable (mesh stores, flits, SRAM read
holding registers) are clock gated, with the gate's test enable on
``scan_en``. No gate's enable comes from a partition input, because the
inputs arrive late in the cycle and a gate's clock leads the registers'. So
the ingress skid loads whenever it could take a store, the transmit flit
register whenever it could push, and the receive flit pair in every cycle.

Slots per channel
-----------------

``SLOTS`` is 48 and may be set from 32 to 64 in the package, never at an
instance. The upper bound is the memories' depth. A data bank has 64 rows,
one a slot, and the header memory has 128 words, two a slot. Ring pointers
have 6 bits and counts 7 bits over the whole range, so ``SLOTS`` changes the
cell count very little. The lower bound keeps the credit loop covered (see
`Throughput`_). Nothing is added to reach a size.

The trial synthesis (run record "Trial synthesis over SLOTS") confirmed this.
From 32 to 64 slots the partition moves from 10,016 to 10,084 cells, under
1%, and the memories are the same at every value, so no value of ``SLOTS``
brings the partition near its planned size and the choice comes down to
throughput and area. The workload run of the testbench, repeated at other
values by ``scripts/bench_slots.sh``, gives 0.624 stores per cycle in each
direction at 32 slots, and 0.624 sent and 0.625 received at 64 (run at commit
6c63559), so throughput does not choose either. We keep 48, the plan's value.
It costs 9 cells more than 32, and it lets one channel at its rule 2 limit
cover a one-way PHY latency of up to 113 cycles instead of 73. Both are far
beyond the latency that the reset handshake allows (see `Throughput`_), so
the extra slots are room in the loop that the far die sizes its slot pools
to.

Cell counts
-----------

The planned counts came from the requirements, and they were wrong for this
design. The partition synthesizes to about 10,000 cells, not 24,000, and the
top's own logic maps to about 26,000, not 19,000. The planned sizes are
corrected to the counts below, and the partition outline was sized from them.
Partition counts are from the run record "Trial synthesis over SLOTS", at
``SLOTS`` = 48. The top count is from mapping the hub RTL on its own, with
the partitions and the PHY as black boxes, and the same record lists 32,124
for the top from the flow's synthesis.

.. list-table::
   :header-rows: 1
   :widths: 28 18 26 28

   * - level
     - planned
     - from the plan's units
     - synthesized
   * - partition, each
     - 24,000
     - about 7,000
     - 10,025 (1,558.8 um², 3,596 flops)
   * - top, own cells
     - 19,000
     - about 20,000
     - 25,989 (4,990 um²)
   * - block
     - about 211,000
     - about 86,000 with the port buffers
     - about 106,000, and about 133,000 with port buffers

These counts were made before the grant stage and the select and receive
valid copies (see `RTL freeze`_), and they have not been made again. The
changes add about 900 flops to the top. The flow's synthesis counted 12,187
flops with the grant stage against 11,443 before it (run record "Top, grant
stage trial"), and the copies add 162 more. The copies of the released reset
add 12, and ``make synth LEVEL=top`` gives 12,361 flops and 36,954 cells with
them against 12,349 and 36,940 without. The partition's netlist did not
change (run record "Channel partition on the frozen outline").

The block figure adds the eight partitions to the top. Port buffers are
about 10,300 at the top's mesh ports and about 2,100 in each partition, one
at every partition port bit, and scan and repair come on top of these. The
block therefore stays well below the 211,000 cells of the requirements,
because nothing is added to reach a size. The largest parts of the top are
the flit queues (eight channels of four 258-bit entries) and the 544-bit beat
registers.

Channel partition
=================

============== ==============================================================
unit           job
============== ==============================================================
``ingress``    Registers the mesh ingress port in a two-entry skid, so
               ``mesh_in_ready`` comes from a flop, and writes each store
               into staging.
``staging``    Staging memories and the FIFO pointers over the staged stores.
``tx_stream``  Reads the oldest staged store and pushes its three flits to the
               hub queue on flit credits.
``rx_lanes``   Registers the broadcast beat at the partition edge, takes this
               channel's lane, tracks the header, data 0, data 1 and token
               sequence, and checks the ring rules.
``landing``    Landing memories and the count of committed stores, with a
               one-entry write buffer in front of each memory.
``publisher``  Reads the committed slot, loads the egress register and
               pulses ``slot_free``.
============== ==============================================================

Publish reads have priority over landing writes in every landing memory. A
write that loses goes into the memory's write buffer and is written in the
next free cycle. The header buffer holds a whole header, one pending bit a
word. A publish starts only when the header buffer is empty, so it can never
overflow, and a data write that had to wait always drains in the next cycle.
No publish read therefore needs a word that is still in a buffer, and the
memories have no read-through. Rules 2 and 4 keep the landing header memory
at most 80% busy and keep the token one beat behind data 1, so a publish read
never waits for a data write. The empty-buffer rule costs one cycle of token
to publish in its worst case (see `Latency`_), and it replaces the planned
rule, which the landing pipeline model showed to overflow (see `Protocol
models`_).

Top
===

================ ============================================================
unit             job
================ ============================================================
``reset_sync``   Synchronizes ``rst_n`` and releases the hub and every
                 partition on the same cycle through equal stages. Each
                 hub unit, and each flit queue, takes its reset from a
                 register copy of its own.
``link_restart`` Runs the restart handshake and holds ``link_clear`` high
                 until it completes.
``flit_queue``   One four-entry queue a channel beside the arbiter, filled by
                 the partition on flit credits. A granted head leaves in the
                 next cycle, and meanwhile the arbiter is offered the entry
                 behind it.
``tx_arbiter``   Grants up to two lanes a beat among the queue heads and the
                 config response, keeps each channel's far credit count and
                 ring pointer, and enforces rule 2 and the channel enables.
``tx_beat``      Registers the grants, builds the beat from them in the next
                 cycle with its token and credit masks, and holds it in a
                 three-entry buffer, so ``tx_ready`` reaches only local
                 flops.
``rx_beat``      Registers the PHY's RX beat, passes received credits to the
                 arbiter's counts and config lanes to ``config_regs``, and
                 broadcasts the lanes and the token mask to the partitions.
                 Each partition takes its receive valid from registers of
                 its own.
``config_regs``  The registers, with a four-entry response queue.
================ ============================================================

The queue heads sit beside the arbiter because the grant and the credit
count update must happen in one cycle. Moving the queues into the partitions
would put 480 um of wire inside that cycle.

Each lane grant drives a 256-bit select over the eight queue heads, through a
buffer tree of several hundred loads. The beat is therefore built one cycle
after the grant, from a registered copy of the grants and of the beat's other
fields, while the arbiter's search and count updates stay in the grant cycle.
A granted head stays in its queue until that next cycle, when ``tx_beat``
reads it and the queue pops. Each queue keeps the valid bit and kind of the
entry behind its head in flops, and offers that entry to the arbiter while the
head is leaving, so one channel can still be granted in consecutive cycles.
The beat in the stage is one more in flight, so the TX buffer has a third
entry, and the PHY's full rate is kept. In reset the stage holds the first
restart beat, which the buffer shows in the first cycle after reset.

A flit takes 5 cycles to return its credit to the partition: the push, the
queue write, the grant, the pop in the cycle after the grant, and the credit
flop. Before the grant stage it took 4, and the four entries then covered the
whole loop. They now carry at most 0.8 flits a cycle for a channel, which is
still more than a channel can use (0.6 under rule 2, and 0.75 from
``tx_stream``), so the queue depth costs no throughput.

Throughput
==========

A beat carries two flits and a store needs three, and the PHY takes about 15
beats in 16. The link limit in each direction is therefore 2/3 x 15/16 =
0.625 stores per cycle.

The target of 0.55 stores per cycle is 88% of that limit. The remaining 12%
covers config responses and beats in which a lane stays empty because every
waiting head is a header held back by rule 2 or by credits. The testbench's
workload run measures 0.624 stores per cycle in each direction (sign-off run
doc_bench).

No other resource limits the sum over channels. Rule 2 lets one channel send
one store every five beats, so eight channels could offer 1.6 stores a beat,
and the link stays the bottleneck at full load. At the target each channel
carries about 0.069 stores per cycle, a third of its own limit. The per-channel
limits are as follows.

====================== ============================= ===================
resource               accesses per store            stores per cycle
====================== ============================= ===================
rule 2 header spacing  one header in five beats      0.2
staging header memory  2 writes, 2 reads             0.25
landing header memory  2 writes, 2 reads             0.25 (80% busy at
                                                     0.2)
each data bank         1 write, 1 read               0.5
publisher              2 cycles a store              0.5
hub flit queue         3 flits, 4 entries on a       0.27
                       5-cycle credit loop
====================== ============================= ===================

The credit loop sets the least number of slots. Let *L* be the PHY pair's
one-way latency in cycles. From a header grant to the first grant that can
use the credit returning its slot there are about 2\ *L* + 13 cycles.
Besides the two trips over the link, that is two cycles to the TX pins, three
from header to token, four from the token to the freed slot, two to the
credit, and two to register the credit and add it to the count. A channel at
its rule 2 limit of 0.2 stores per cycle then needs 0.2 (2\ *L* + 13) slots,
so 32 slots cover a one-way latency of up to 73 cycles. That is more than
the link may have. The quiet window after reset holds only while the PHY pair's
latency in both directions together is at most 62 cycles less the far side's
turnaround (Crayfish-SB interface, section "Reset"), and a loop of 62 + 13
cycles needs 15 slots, so every value of ``SLOTS`` covers more than that
bound. At full load a channel needs less still, because its share of the link
is about 0.078 stores per cycle. Throughput therefore holds over the whole
range of ``SLOTS`` and for far dies with 32 to 64 slots.

Latency
=======

The limits are 7 cycles from a commit token at the PHY RX pins to the publish
beat, and 5 cycles from a freed slot to its credit at the PHY TX pins. Token
to publish takes 5 cycles in the usual case and 6 at worst. Freed slot to
credit takes 2 cycles when the PHY takes every beat and 4 at worst with the
PHY's framing drops. The largest figures in the testbench's runs are 6 and 4
(sign-off run doc_bench). The 6-cycle case was first found by the landing
pipeline model. The usual paths are below.

========= ================================== ====== ==============================
token to publish                             freed slot to credit
-------------------------------------------- -------------------------------------
edge      event                              edge   event
========= ================================== ====== ==============================
0         token at the PHY RX pins           0      ``slot_free`` raised by the
                                                    publisher's register, at the
                                                    partition output
1         ``rx_beat`` register               1      hub collection register, the
                                                    beat is built
2         partition input register           2      ``tx_beat`` head register, at
                                                    the PHY TX pins
3         header word 0 and data read
4         header word 1 read
5         egress register,
          ``mesh_out_valid``
========= ================================== ====== ==============================

``slot_free`` is high in the cycle that loads the egress register, which is
the cycle before the store is presented, so the partition needs no register
of its own for it.

The worst case of token to publish comes from the rule that a publish starts
only when the landing header buffer is empty. When a store's header shares
its beat with the previous store's token while that store's publish read
starts, the header has to wait in the buffer, and the publish of its own store
starts one cycle late. The one cycle left under the limit pays for a pipeline
station on the broadcast to the outer partitions if placement needs one, and
nothing is left in hand after that.

Credits join a beat when it is built, after the grant stage, so the stage adds
no cycle to free to credit while the PHY takes every beat. A ready drop holds
the head beat, and the beats behind it wait in the buffer. One drop from the
cycle before the free to the cycle after it gives 3 cycles. Two drops 1 to 3
cycles apart give up to 4, which is the worst case while the PHY drops ready
about once in 16 cycles. For drops 3 cycles apart the fourth cycle comes from
the grant stage. When the first drop falls in the cycle before the free, the
buffer fills, so the stage has no beat in the cycle the credit is collected.
The credit waits for the next beat, and the second drop holds that beat behind
a spare. Drops 4 or more cycles apart give 3 cycles. The testbench's
backpressure run places one and two drops at every offset around a free and
prints the table (sign-off run doc_bench).

Free to credit can therefore reach 4 cycles. A station on the outer
partitions' ``slot_free`` path would make that 5, which is the limit, and
leave no cycle in hand. Token to publish is counted with
``mesh_out_ready`` high, since mesh backpressure is outside the block. The
interface document defines both figures and the condition on
``mesh_out_ready`` under which the limit holds, and it bounds free to credit
under longer stalls. The bench times a wider set, every store whose channel
had ``mesh_out_ready`` high from 2 x ``SLOTS`` + 8 cycles before its token.

Clocking
========

There is one clock, ``clk`` (SDC clock ``core_clk``), with a period of 943 ps
in mode ``func`` and 10 ns in mode ``shift``. There are no other clocks and no
other modes.

The clock enters at ``clk`` on the north edge in the channel between
partitions 3 and 4. A placed trunk runs east and west in the port strip to
each partition's clock pin, at the centre of its north edge, through five
buffers and about 380 um to each (run record "Top clock tree, first pass"). A
branch runs south down the centre channel to the hub and the PHY. Clock cells
are SLVT. Inside a partition each SRAM is clocked by a twin of its nearest
leaf buffer, fed from the level of that branch at which the SRAM's input hold
is met, but no higher than the level that clocks it 40 ps before the
registers' mean arrival. The tree builder's delay chain above the ungated
registers is tapped where their mean arrival meets the gated registers', and
the scan chains are ordered by clock leaf after the tree. The partition's own
spread, SRAMs included, is then 55 ps at the slow corner (run record "Channel
partition on the frozen outline", build clock_2).

======================================== ===============================
segment (slow corner)                    budget
======================================== ===============================
``clk`` port to a partition clock pin    250 ps
partition clock pin to its sinks         250 ps
any flop, SRAM or PHY sampling point     at most 595 ps
skew across the hierarchy                at most 100 ps
======================================== ===============================

The 250 plus 250 ps split leaves 95 ps of the insertion limit for the clock
pin's placement and for repair. An earlier trunk through the band to partition
0 was about 622 um long and needed about 283 ps in LVT, which with 230 ps
inside a partition came to about 600 ps. That is why the trunk runs in the
port strip.

The budgets hold on the routed top. Flat timing of the top rebuilt with the
reset copies, after its ECO, gives 466.2 ps of insertion at most and 72.9 ps
of skew at the slow corner (run record "Top ECO on the PHY clock"), from a tree
without deliberate skew. The fifth pass, whose tree clocked the partitions 60 ps ahead of the hub
and ``tx_beat`` behind it on purpose, had given 549.0 ps and 193.6 ps (run
record "Top, fifth pass"). The frozen partition's views give 184.0 to 238.8 ps
from its clock pin at the slow corner, within its 250 ps. These figures count
the PHY's sampling point from its data sheet and the SRAMs' clock pins from
their typical views, so they are estimates.

The PHY samples its TX pins and launches its RX pins 150 ps after its clock
pin, so its pin is clocked about 150 ps before the registers. Both sides of the
PHY interface then race for hold, because RX data may change and TX data must
hold right at the registers' edge. The PHY pin and the ``rx_beat`` and
``tx_beat`` registers branch from one buffer, and the PHY pin takes delay
buffers of its own to lead the hub by 150 ps. ``rx_beat`` and ``tx_beat`` are
balanced with the other hub registers, and hold cells close the race. Before
this arrangement the review estimated about 45 ps of hold missing on RX and
about 30 ps on TX at the fast corner. The flow reports how many hold cells it
adds. The last sign-off of the top, on a tree that still clocked ``tx_beat``
late, missed hold by 12.3 ps at the slow corner from ``u_phy/tx_ready`` into
``tx_beat`` (run sb_full, run record "Top, fifth pass: full sign-off"). Both
figures rest on the PHY's views and are estimates.

Partition timing views are written one corner a session, from an SDC without
a driving cell on ``clk``.

Reset and scan
==============

``rst_n`` is asynchronous at the port. ``reset_sync`` passes it through
``sync_2ff`` and two more stages and releases the hub and all partitions on
the same cycle. During reset every ready and valid output is low, received
beats are discarded, and staged and landed stores are lost. After release
the link restarts whether or not the far die was reset. The interface
document gives the exact cycles.

The partitions take the first of the two stages (``stage_rst_n``) and
register it at their own edge. The second stage, which releases the hub, is a
set of register copies, one for each group of hub registers, and every copy
loads ``stage_rst_n`` in the same cycle. The hub is therefore released in
the same cycle as the partitions, as it was with one register.

======== ============================================ ==============
copy     group                                        reset loads
======== ============================================ ==============
0 to 7   flit queue of channel 0 to 7 (``g_queue``)   20 each
8        ``link_restart``, with its copies of running 72
9        ``tx_arbiter``                               6
10       ``tx_beat``, with the reset gate on          66
         ``tx_valid``
11       ``rx_beat``                                  9
12       ``config_regs``                              698
======== ============================================ ==============

The reset loads are the gate inputs behind each copy, counted through
buffers and inverters in the synthesized top (``make synth LEVEL=top``),
1,011 in all. With one register, all of them hung on one net. The flow built
it as a chain of ten BUFx16f across the hub, and on the top's global routes
on the frozen outline the twelve worst setup paths started at that register,
down to -109.6 ps at the slow corner (run record "Top routed on the frozen
outline"). Each copy now drives only the tree of its own group.

The groups follow the hub's units. The eight queues spread over the whole
width of the hub and the worst paths ended in them, so each queue has a copy
of its own. ``config_regs`` keeps one copy for its 698 loads, because its
registers lie together just north of the hub region (80 by 17 um for the
middle 80% of them in each direction, at the global placement of the same
record). The shared register stays in the RTL as the reference for an
assertion (``rtl/reset_sync.sv:55``), which checks in every cycle after the
first reset that each copy holds what it holds. Nothing else reads it, and
synthesis removes it.

The block has one clock domain and one reset. The far die's reset reaches it
only as a restart beat, and the block's mesh ports stay in service through
the restart that follows. The hub and the partitions leave reset in the same
cycle, so no port between them sees one side in reset while the other runs.
That follows from ``reset_sync``. The copy assertion holds every hub copy to
the shared register, but the partitions' edge registers are not checked
against the hub on their own.

The testbench covers the two resets as follows. Every bench run passed at
commit 6c63559 in sign-off run doc_bench, and ``reset_local``, ``reset_far``
and ``scan`` passed again on their own (Verilator with ``--assert``, 2
threads, ``+test=NAME +period_ns=0.943``).

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - case
     - bench run
     - what the bench checks
   * - block reset alone, in mid-traffic
     - ``reset_local``
     - Seven resets of the block with the far die running and load in both
       directions. Before the first, every egress register is full and
       stores wait on ``mesh_in``. Two resets follow each other right after
       a resume, and three last one cycle and reach the logic in the cycle
       a publish read starts, one cycle before it, or one after it.
   * - far die reset alone, in mid-traffic
     - ``reset_far``
     - 30 far resets while the block runs. Among them are 16 at full load
       right after a grant, resets during a handshake, right after a resume
       and while channel 3 holds committed stores, and seven as a store
       enters the hub queue.
   * - reset through scan shift
     - ``scan``
     - A reset of 60 cycles with ``scan_en`` high and random ``scan_in``,
       in mid-traffic.
   * - no transfer while in reset
     - every run with a reset
     - From the third cycle after ``rst_n`` is first sampled low to the
       third after it is sampled high, every ``mesh_in_ready``,
       ``mesh_out_valid`` and ``tx_valid`` must be low in every cycle. A far
       store whose token reached the pins before or during the reset, or
       before the restart completes, must not be published after it.
   * - access in the first cycle after reset
     - ``reset_local``, ``scan``
     - In the first cycle after reset, ``mesh_in_ready`` must be high on
       every channel, ``mesh_out_valid`` low and ``tx_valid`` high with a
       restart beat. A store taken in that cycle must reach the far die
       unless a later reset discards it. Far beats keep arriving in that
       cycle and must be ignored, stale restart beats included.
   * - first beats after a far reset
     - ``reset_far``
     - The far die sends restart beats as soon as it leaves reset, and the
       block must restart on them. A config read that waits for the far
       die's first normal beat must be answered.

The bench does not check that a store is offered in the first cycle after
reset. A probe in a scratch copy of the bench showed that in each of the
seven resets of ``reset_local`` and the one of ``scan``, every channel offers
a store in that cycle and it is taken. No run sends a config request from the
far die into the quiet window after the block's reset.

Scan shift runs at 100 MHz on ``clk`` with ``scan_en`` high and ``rst_n`` held
low, and the link restarts afterwards. ``tx_valid``, ``mesh_out_valid`` and
``mesh_in_ready`` are gated low while ``scan_en`` is high. Flops are swapped
to ``SDFHx1`` and stitched by location with our own OpenDB script, because
``scan_replace`` fails on ASAP7. The top's tree stage then reorders each of
its chains by clock leaf, so that most hops stay on one leaf and need no hold
cell (run record "Top clock tree on the frozen outline"). Each partition has
four chains and the top eight of its own, 40 in all. The chains snake across
the long side of each level's flop area, their lengths differ by one or two
flops, and each ``scan_in`` port has a buffer. ``SDFHx1`` has only QN, so a
chain of odd length inverts.

The flops that carry ``rst_n`` to the reset (in ``reset_sync`` the
synchronizer's two, ``stage_rst_n`` and the thirteen copies, and each
partition's edge register) stay plain flops off the chains. They keep
sampling ``rst_n`` during shift. The interface requires ``scan_en`` to stay
high until at least four edges have sampled ``rst_n`` low, so the block is
in reset when ``scan_en`` falls, and no shifted value can lift the gates on
the ports. The partition gate simulation failed in the bench's scan run while
its edge register was on a chain. The stitch script finds these flops by
following ``rst_n`` through buffers, inverters and flop data pins, and it
stops with an error when a copy of the released reset is not among them. The
scan shift simulation (``make scan-sim-channel`` and ``make scan-sim-sb``)
shifts a pattern through every chain and checks the gated outputs in every
shift cycle. It passes on the final netlists of both levels, 40 chains in
4,084 cycles (run record "Top on the partition of the flat budgets").

Floorplan
=========

The block is a wide rectangle whose south edge is the die edge. The PHY sits
at the centre of that edge under its bumps, the hub above it, and the eight
partitions in a row along the north edge, where the mesh stops are. The first
cut is below, in um from the south-west corner. It was sized for the planned
24,000 cells a partition. The partitions were then resized from the
synthesized netlist (see `Utilization`_), so their width and the positions in
the row differ from it.

======================================== ============== ==========
region                                   x              y
======================================== ============== ==========
die                                      0 to 970       0 to 310
PHY (R0), 10 um keep-out                 395 to 575     0 to 70
hub (queues, arbiter, beat registers)    335 to 635     80 to 140
band (buses, repeaters, top chains)      0 to 970       80 to 172
partitions 0 to 7, 110 x 130 each        10 + 120 p     172 to 302
                                         to 120 + 120 p
port buffer strip                        0 to 970       302 to 310
======================================== ============== ==========

At the first placement the flow sized the partition from its synthesized
netlist (see `Utilization`_) to a die of 98.766 x 127.440 um, with a 6 um pin
strip along the north edge above the SRAM columns to keep M3 free under the
mesh pins. The block's die follows from that partition outline, the 10 um
channels, the 92 um band and the 8 um port strip, and is 880.128 x 307.530 um.
These figures come from the run records "Channel partition floorplan and
port budgets" and "First top placement". The outlines frozen with the RTL are
given in `RTL freeze`_.

Partitions are 10 um apart, inside the 12 um limit. The widest channel on the
routed fifth pass is 10.10 um (``make partition-channels``, run record "Top,
fifth pass"). Mesh ports sit on the north edge over their partition's mesh
pins, which use M3 and M5 (1,284 mesh pins on the frozen partition's 101.1 um,
against about 2,800 M3 tracks and 2,100 M5 tracks). The port strip holds one
buffer for each mesh port bit, about 10,300. Link-side partition pins are on
the south edge. Scan ports are on the west and east edges in the band.

Inside a partition the staging memories form the west column, mirrored so
that their pins face east, and the landing memories the east column. Each
column holds data bank 0, the header memory and data bank 1 from south to
north. A 64x256 bank is 33.25 x 46.8 um and the 128x64 header memory
16.72 x 21.6 um, so a column is 115.2 um tall in the frozen core's 125.28 um
height. The two columns take 66.5 um of the core's 98.982 um width, and the
logic sits between them.

Band wiring
-----------

The busiest cut of the band is beside the hub, where the buses of the three
partitions beyond each end of the hub pass.

===================================================== =========
wires at the hub's east edge                          count
===================================================== =========
flit push, three partitions x (256 + 1 + 2)           777
credit, slot free, empty, errors and clear,           24
three partitions x (1 + 1 + 1 + 4 + 1)
broadcast lanes and token mask (512 + 12 + 8)         532
receive valid, three partitions x 1                   3
total                                                 1,336
===================================================== =========

The band is 92 um tall. M4 (48 nm pitch) gives 1,916 horizontal tracks and M6
(64 nm pitch) 1,437, about 3,000 after the power straps. The buses use less
than half, and the band was kept at 92 um (``TOP_BAND`` in ``mk/top.mk``).
The outer partitions are about 480 um from the hub, and the flit and
broadcast buses must cross that in one cycle with about 225 to 400 ps of
repeated wire at the slow corner. That has not closed yet. On the frozen
outline's tree run the flits from ``rx_beat`` to partitions 0 and 7 missed
setup by about 150 ps at global route (run record "Top clock tree on the
frozen outline"), and the outer partitions' link inputs set the partition's
link input budget (see `Partition port budgets`_).

Utilization
-----------

Partition utilization is the standard-cell area (logic, buffers, clock cells
and taps, without fill or decap) over the core area less the SRAM footprints
and their halos, on the routed partition. The flow tools report a figure that
counts macros, which reads far higher for the same outline, so our own script
computes this one. The limit is 54%.

================================================ ==============
first cut, one partition                         area (um²)
================================================ ==============
core, 110 x 130                                  14,300
four 64x256 memories, 4 x 33.25 x 46.8           6,224
two 128x64 memories, 2 x 16.72 x 21.6            722
halos, 2 um around each memory                   1,683
left for standard cells                          5,670
standard-cell area at 54%                        3,062
================================================ ==============

The first cut leaves 5,670 um² for standard cells, far more than the count
needs, so the outline was resized at 54% from the synthesis count. The
floorplan script (``scripts/partition_floorplan.py``) makes this estimate from
the synthesized netlist each time the flow runs. It counts each flop at the
size of its scan flop, because scan replacement comes after synthesis, adds a
buffer at every port, and allows 20% for cells added after synthesis. The SRAM
columns stand flush with the west and east core edges, so only their inner
sides and ends carry halos. The core height is that of an SRAM column with its
halos, and the width follows from the area. At ``SLOTS`` = 48 the count gives
the following.

================================================ ==============
from the synthesis count, one partition          area (um²)
================================================ ==============
synthesized standard cells, 10,025               1,558.8
scan flops, 3,596 x 0.0729 more each             262.1
port buffers, 2,098 x 0.0729                     152.9
standard cells with 20% allowance                2,368.7
area for them at 54%                             4,386
two SRAM columns with their halos                7,699
core, 119.34 um tall                             12,086
================================================ ==============

That is a core about 101.3 um wide, against 110 um in the first cut. The
outline is now frozen (see `RTL freeze`_). The script takes the die width
from ``PARTITION_DIE_WIDTH`` in ``mk/partition.mk``, 101.142 um for a core of
98.982 um, and only prints its own estimate beside it. On the frozen outline
the routed partition's standard cells take 2,422.0 um², which is 53.0% by
this definition (``make partition-utilization-final``, sign-off run
channel_combined_rec, run record "Channel partition on the frozen outline").

Power
=====

Partitions route M1 to M6, with straps on M5 and M6 and power pins on M6. The
top routes M1 to M7, and its M7 straps land on the partitions' M6. M8 and M9
carry only power.

The chip's VDD and VSS bumps each sit on a 50 um grid, offset by 25 um, as
16 um pads on M9. There are none over the PHY, because its own bumps are
there. A row of VDD and VSS bumps at 25 um pitch therefore lines the
keep-out border on its north, east and west sides, and M9 over the PHY is
nearly solid, alternating VDD and VSS. The PHY's 60 mA reaches its M8 pins
sideways. The first grid read 7.16% at the PHY's pins (run record "Top power
grid and first static drop estimate"), and the grid on this bump plan 0.56%
on VDD and 0.72% on VSS (run record "Top power grid on the bump plan").

The static IR limit of 3% a rail is shared between the levels, because their
drops add. A partition gets 1.0% and the top 2.0%, which also holds the PHY
supply pins to their 2%. The bumps are the sources at the top.

============================== ========== =========================
consumer                       current    power at 0.70 V
============================== ========== =========================
each ``fakeram7_64x256``       5 mA       3.5 mW
each ``fakeram7_128x64``       2 mA       1.4 mW
PHY                            60 mA      42 mW
============================== ========== =========================

A partition's memories draw 24 mA, 192 mA over the eight. Logic power comes
from the activity of the bench's workload run. In the top's IR analysis the
eight partitions are entered as macros whose power is drawn at their M6 pins,
each with its own run's power. Without them the top grid would carry only its
own cells and the PHY, and its drop would be understated.

Sign-off's drop on the routed fifth pass is 1.66% on VDD and 1.11% on VSS for
the top, and 0.58% and 0.74% at the PHY's supply pins (run sb_full, run
record "Top, fifth pass: full sign-off"). These figures rest on the PHY's
abstract and its current from the data sheet, so they are estimates.

RTL freeze
==========

The RTL is frozen from the commit that declares it in the README. It
includes the last change that the first full pass called for. Flat timing
at placement had ``header_pushed`` from the outer partitions crossing the
band into the sum of restart drops at -171.6 ps, so ``link_restart`` now sums
the drops a cycle later from registered counts (run record "Own sign-off
checks"). Any later RTL change needs a reason from a report, a review or a
failing test, and goes in with that reason.

Changes after the freeze:

* Grant stage. Sign-off of the fifth top pass (run record "Top, fifth pass")
  failed setup by 162.0 ps at the slow corner, from a queue head's valid flop
  through the arbiter's search and the grant's buffer tree into the lane
  selects of ``tx_beat``, on 1,023 endpoints. The beat is now built in the
  cycle after the grant, the queues pop then and offer the entry behind the
  head meanwhile, and the TX buffer has a third entry (see `Top`_). The
  largest free to credit in the testbench's runs rose from 3 to 4 cycles,
  against the limit of 5. One ready drop gives 3 cycles with and without the
  stage. The stage adds a cycle when two drops fall 3 cycles apart, the
  closest that the PHY model's framing drops come (see `Latency`_).
* Copies of the TX buffer's head selects. With the grant stage, the top's
  slowest path at its clock tree ran from the buffer's read pointer, one
  register that drove 1,085 select inputs of the head through 18 buffers in
  series (run record "Top, grant stage trial"). Each 64 bits of the head now
  take their selects from a copy of their own, nine in all, which hold what
  the spare count and the read pointer hold; an assertion in ``tx_beat``
  (``rtl/tx_beat.sv:332``) checks each copy in every cycle. The queue heads
  then led the same path from their read selects through ten buffers in
  series, and each 64 bits of a queue head take the one-hot read select from a
  copy of their own, four a queue, each checked by an assertion in
  ``flit_queue`` (``rtl/flit_queue.sv:162``).
* Copies of the receive valid. With both sets of copies, sign-off of the
  routed branch (run record "Top, grant stage trial", run sb_branch_slack)
  missed setup by 174.4 ps from ``link_restart``'s running register through
  ``rx_beat``'s processed valid, one net broadcast to all eight partitions, to
  partition 0's ``link_rx_valid`` at the west end. Each partition's
  ``link_rx_valid`` now comes from registers of its own: a copy of ``running``
  in ``link_restart`` and a copy of the received valid with the restart bit in
  ``rx_beat``, eight of each. Assertions (``rtl/link_restart.sv:205`` and
  ``rtl/rx_beat.sv:105``) check in every cycle that each copy of ``running``
  holds what ``running`` holds and that each partition's valid equals the
  processed valid.
* Copy assertions wait for a reset. Each copy assertion reports only once
  ``rst_n`` has been low at a clock edge, because gate-level runs start the
  registers at ones or at random values, and the synchronized reset could
  read 1 before any reset. The partition's gate-level runs then pass
  (sign-off run channel_combined_rec).
* Copies of the released reset. On the top's global routes on the frozen
  outline the twelve worst setup paths, down to -109.6 ps at the slow
  corner, started at the one register that released the hub's reset, which
  drove every hub register through a chain of ten BUFx16f (run record "Top
  routed on the frozen outline"). Each flit queue and each other hub unit
  now takes its reset from a copy of its own, 13 in all, loaded from
  ``stage_rst_n`` in the same cycle, so no cycle of the reset changes (see
  `Reset and scan`_). An assertion in ``reset_sync``
  (``rtl/reset_sync.sv:55``) checks each copy in every cycle. All twelve
  bench runs pass with the copies, coverage stays at 100%, and mutants are
  caught 28 of 30 and 20 of 20 in control logic (sign-off run
  reset_function). The new survivor holds one queue's copy at 1, which the
  queue's clear on ``link_clear`` hides (the Crayfish-SB design review,
  section Reset copies). The four-state check passes too. The top has not
  been placed with the copies, so the gain on the global routes is not yet
  measured.

* Late partition inputs. With the port budgets taken from flat timing (see
  `Partition port budgets`_), the partition keeps 95 to 135 ps inside for its
  inputs. Placed against them, ``mesh_in_valid`` missed setup by 217 ps
  through the count of held stores, and after the clock tree ``link_clear``
  and ``link_rx_valid`` missed by up to 210 ps into clock gate enables, whose
  clocks lead the registers by about 150 ps. The skid's valid bits, ready and
  the held count in ``ingress``, the credit count in ``tx_stream`` and its
  state, valid, kind and drop flag are now worked out from registers for
  either value of the late input, which selects in a ``late_select``
  instance that synthesis maps on its own. Yosys's equivalence check
  (``equiv_make``, ``equiv_simple``, ``equiv_induct``) proved each change
  equal to the RTL before it. No clock gate enable comes from a partition
  input any more: the ingress skid loads whenever it could take a store, the
  transmit flit register whenever it could push, and the receive flit pair
  in every cycle. These three change only what registers hold while their
  valid bits are low, and the bench passes with the same figures (0.624
  stores per cycle each way, 6 cycles token to publish, 4 cycles free to
  credit). The partition's port buffers are also placed at their pins, and
  ``link_tx_credit`` has moved beside ``link_clear`` on the south edge.

The partition's routed standard cells take 2,465.2 um² by the definition in
`Utilization`_, which is 57.7% of the first outline's 4,271.2 um² free core
(second routed partition, run record "Channel partition: clock tree,
routing and GDS"). Hold buffers are most of the growth over the 20% that the
floorplan allowed. At 54% they need 4,565.2 um², so the core widens by
2.35 um at its 125.28 um height. The frozen outlines are these.

============== ======================== ============== ======================
level          outline (um)             die area (um²) status
============== ======================== ============== ======================
partition      101.142 x 127.440        12,889.5       frozen, 53.0% routed
top            899.136 x 307.530        276,511.3      frozen, to clock tree
partition      98.766 x 127.440         12,586.7       first full pass
top            880.128 x 307.530        270,665.8      first full pass
============== ======================== ============== ======================

The top's width is eight partitions, seven 10 um channels and 10 um at each
end. Its height is unchanged. The first full pass was laid out on the earlier
outlines. On the frozen outline the partition reached 53.0% once its SRAM
clocks were fed by timing and its link inputs got a hold budget, and it signs
off (sign-off run channel_combined_rec, SIGNOFF PASS, run record "Channel
partition on the frozen outline"). The top was built on the frozen outline
through its clock tree and global route, on the partition's earlier views,
and its detailed routing ran out of memory (run record "Top clock tree on the
frozen outline").

Timing targets
==============

======================================== ================================
target                                   value
======================================== ================================
core clock, mode ``func``                943 ps (1.06 GHz) at SS, 0.63 V,
                                         100 C
scan shift, mode ``shift``               10 ns (100 MHz)
clock uncertainty                        28 ps setup, 8 ps hold
mesh port input and output delay         350 ps
on-chip variation derate                 5%
derate on SRAM paths                     10%
SLVT cells                               at most 25% of cells
======================================== ================================

The fakeram7 views have one typical corner, so SRAM paths carry the 10%
derate at the slow and fast corners, and figures that rest on them are
estimates. The PHY's TX pins need 120 ps setup and 25 ps hold against its
clock pin plus 150 ps, and its RX pins are valid 260 ps after the clock pin.
We take their earliest change as 150 ps after the clock pin at every corner.
Both are assumptions written into the PHY views, and figures on paths to or
from the PHY's pins are estimates too.

Timing is signed off per partition against its budgets, and flat across both
levels with extracted parasitics.

Partition port budgets
----------------------

The partition is timed alone against port budgets that the routed top keeps.
Each budget is the most of the cycle that the top uses outside any of the
eight copies, rounded up with 10 to 20 ps to spare, from flat timing of the
routed top with the reset copies after its ECO (run record "Top ECO on the PHY
clock", ``make flat-timing``, func at the slow corner, each edge net joined
whole). Times count from the mean clock arrival at the partition's registers,
as in sign-off, and what the budget and the 28 ps of setup uncertainty leave
of the 943 ps cycle is the partition's.

================ ================= ============ ================
port group       used outside (ps) budget (ps)  left inside (ps)
================ ================= ============ ================
mesh inputs      749.0 to 764.9    780          135
mesh outputs     421.7 to 426.7    440          475
link inputs      425.3 to 808.3    820          95
link outputs     393.1 to 659.2    680          235
================ ================= ============ ================

The mesh inputs use about 400 ps more than the block's 350 ps, because the
top's port buffer, the delay cells that the top's tree stage puts behind it
for hold, and the wire into the partition lie outside the partition. The link
inputs of the outer channels come from ``rx_beat`` across about 480 um of the
band on repeaters, and the link outputs go the same way to the hub's queues.
The other link-side ports (``rst_n``, ``channel_id``, ``slot_free``,
``rx_empty`` and ``rx_error``) share the link budget. A new top build must stay
within these figures, and ``make flat-timing`` fails on any copy whose port
group uses more.

Minimum delays are 0 ps, the hold case of the nearest channel, on every port
but the mesh inputs, which have 60 ps, and the link inputs (``link_rx_*``,
``link_tx_credit`` and ``link_clear``), ``rst_n`` and ``channel_id``, which
have 80 ps. The top's tree stage puts delay cells behind the mesh input ports,
so the partition needs none there. The registers that take them are clocked up to
about 80 ps after the partition's mean, and a delay cell behind such an input
costs about 150 ps at the slow corner, which the outer copies do not have. The
top delays these inputs on the near copies instead, where setup has room
(partitions 3 and 4 use 465.0 and 385.5 ps of the 820 on the build of the seventh
run of record "``make signoff`` from a clean checkout"). ``make flat-timing`` also fails on a copy whose inputs change
earlier than these minimums. In ``shift`` every port gets 30% of the 10 ns
period outside, as at the top. The budgets stand in
``signoff/crayfish_channel.toml`` and the channel SDC.

The routed partition that ``make signoff`` builds at this RTL misses these
budgets by up to 55.1 ps at the slow corner, on 199 endpoints behind
``link_tx_credit``, ``link_clear``, the mesh header and data inputs,
``link_rx_flit`` and ``mesh_in_valid``, misses the staging header SRAM's write
data by 11.5 ps inside, and meets hold by 8.2 ps (sign-off run channel_full of
the seventh run of record "``make signoff`` from a clean checkout"). The top built
on it keeps every setup budget in ``func``, the westmost copy's link inputs at
799.7 ps of the 820 after seven threshold swaps on the routed top. It does not
keep the minimums at the fast corner, where the mesh
inputs change 27.1 to 35.3 ps after the partition's mean and the link inputs
of copies 2 to 5 49.8 to 75.5 ps after it, and in ``shift`` it uses up to
3,556.8 ps of the 3,000 (flat timing of the same run). These misses stand in
``signoff/pending``. Paths into the SRAMs rest on their
typical-only views, so these slacks are estimates.

========== ================== ===================
level      signal layers      power layers
========== ================== ===================
partition  M1 to M6           M5, M6
top        M1 to M7           M7, M8, M9
========== ================== ===================

Protocol models
===============

The link protocol is modelled in Murphi, in two models that ``make model``
runs with rumur.

``model/link_protocol.m`` holds both sides of the link with two channels, two
slots and three stores, and resets and a ring error of either side. Beats
carry flits, tokens, credits and restart state through a link of fixed depth,
and a beat that a state does not expect is an error. It checks that no store
is published torn, twice or out of order, that each slot has one owner, that
every restart completes, and that every store is published or dropped.

``model/landing_pipeline.m`` follows one partition's landing cycle by cycle,
with its memories, write buffers and publish reads, egress backpressure, and
only the stalls that the plan states. It checks that a publish reads the data
written for its slot, that a write buffer never has to hold two words, and
the token to publish latency.

Results
-------

``make model`` runs all of the following with two threads. The figures below
are from its run at commit 6c63559, which took 433 s from a clean build
folder, most of it compiling the models. The runs that hold a rule as planned,
or with one fix taken out, must fail with the error named below, and
``make model`` fails otherwise. A failing run stops at the first error that
either thread finds, so its state count changes from run to run.

.. list-table::
   :header-rows: 1
   :widths: 20 40 12 8 20

   * - run
     - what changes
     - states
     - time
     - result
   * - ``link_safety``
     - three stores, two resets, one ring error, link depth 2, ``SLOTS`` 2
       and 1, no liveness
     - 8,510,467
     - 71 s
     - no error
   * - ``link_live_stores``
     - liveness on, one reset
     - 2,995,922
     - 68 s
     - no error
   * - ``link_live_resets``
     - liveness on, two stores, two resets
     - 408,884
     - 7 s
     - no error
   * - ``landing_pipeline``
     - ``SLOTS`` 3, with and without egress backpressure, liveness on
     - 16,502
     - under 1 s
     - no error
   * - ``link_planned``, ``link_no_quiet``, ``link_no_again``
     - restart rules as planned, or with one of the two fixes taken out
     - 119k, 124k, 265k
     - 2 s at most
     - fail as expected, data 0 out of sequence
   * - ``landing_planned``
     - write buffer rule as planned
     - 3,514
     - under 1 s
     - fails as expected, header write buffer overflow
   * - ``landing_latency``
     - token to publish limit of 5 cycles
     - 516
     - under 1 s
     - fails as expected, the worst case is 6

Liveness on the full-size link model did not finish in 300 s. The full-size
run therefore checks safety and stuck states only, and two smaller cuts check
liveness, so that the link always returns to RUN and every store is published
or dropped.

What the models leave out
-------------------------

The link model has no config traffic, no rule 2 spacing and no idle beats.
The landing model checks the spacing instead. A reset is one atomic step in
the link model, so the cycles of the reset release and the quiet window are
not modelled, only the order of events around them. Neither model has more
than two channels, and the cuts with liveness have fewer stores or resets
than the safety run.

Counterexamples
---------------

Each counterexample changed a rule, and each is kept as a model run that must
fail and as a testbench run (see the Crayfish-SB design review).

1. Stale echo after a reset. Side A resumes after sending its bit 29 beat
   with echo 1. Side B is then reset, and its epoch returns to the same
   value. B counts A's stale bit 29 beat and resumes without ever sending a
   clear beat, so A never restarts and the slot rings are out of step. The
   rule now is a quiet window. After reset release a side ignores every
   received beat, restart beats included, for a fixed number of cycles. This
   assumes that the PHY's latency both ways plus the far side's turnaround is
   shorter, and link bring-up takes at least that long. The interface
   document gives the window in cycles and the assumption in full.
2. Double reset. Side A is reset twice while B waits for its landing to
   drain. B keeps the counted bit 29 beat of A's first restart and resumes on
   it. The rule now is that in RESTART a clear restart beat that arrives after
   a counted bit 29 beat makes the side restart again.
3. Header write buffer overflow. The egress register is full, and the
   publisher waits with one committed store while one header word is in the
   buffer. The egress register then empties, and a publish starts in the
   cycle that the next header arrives, in the beat of the previous token. The
   rule now is that a publish starts only when the header write buffer is
   empty. It costs one cycle of token to publish in the worst case (see
   `Latency`_).

Two other rules for the restart were tried and rejected. Sending a clear
beat first in every restart was not needed once the two fixes above were in.
Counting bit 29 beats only after a clear beat livelocked with the quiet
window, which the liveness runs found.

Decisions
---------

The models settled the following details, and the RTL follows them.

* The restart beat that moves a side from RUN to RESTART is itself counted
  (seen flag, far epoch, far ``SLOTS``).
* A side resumes at the edge that completes both resume conditions, so the
  next received beat is handled in RUN.
* The epoch is 1 in the first restart after reset, and that restart counts in
  the restart count.
* A restart again toggles the epoch, clears the flags, counts as a restart,
  and takes priority over a resume in the same cycle. ``ERROR_STATUS`` bit 42
  is set only by a clear restart beat received in RUN.
* Under the empty-buffer rule no publish read is ever served from a write
  buffer, so the header read-through was removed. We showed it unreachable
  by reasoning and with a probe before removing it. Data bank writes
  have no bypass, because a waiting data write always drains in the next
  cycle.

Verification
============

The top-level testbench ``crayfish_tb`` is written from the interface
document, drives the far die through a model of the PHY, and checks stores
against the Python reference model. It has the following runs.

================= ============================================================
run               covers
================= ============================================================
``workload``      all channels at full load both ways, throughput and latency
                  figures, activity for power
``top_rate``      one channel at its top rate both ways
``token_atomic``  token placement and atomic publish at full load, free to
                  credit with the PHY taking about half the beats
``config``        config requests during traffic, register map, unmapped
                  addresses with high bits set, order cases, five outstanding
``reset_local``   reset of this block in mid-traffic, access in the first
                  cycle after reset
``reset_far``     far die reset in mid-traffic, restart with PHY stalls, far
                  restarts at full load right after a grant, own turnaround
``ring_errors``   each ring error, recovery, config outstanding at restart
``far_slots``     far ``SLOTS`` of 32 and 64 against 48 here
``backpressure``  egress backpressure with waiting tokens, restart while
                  committed stores wait, far restarts with every channel held
                  and each released last once, one and two PHY ready drops
                  at every offset around a freed slot
``disable``       channel disabled mid-store, reserved bits, idle beats
``scan``          ``scan_en`` gating of the three outputs
``reference``     replay of the reference vectors
================= ============================================================

All twelve runs passed at commit 6c63559 in sign-off run doc_bench
(``signoff run signoff/crayfish_sb.toml --only bench -j 2``). Coverage,
mutants and the gate-level runs were not part of that run.
