=====================
Crayfish-SB interface
=====================

Crayfish-SB carries atomic 64-byte stores between eight mesh stops and the
die-to-die PHY, in both directions. A store offered on a mesh ingress port
leaves through the PHY as a header flit and two data flits, followed by a
commit token. A store that arrives from the far die is held until its token
arrives and is then presented whole on the mesh egress port of its channel.
This document gives what can be seen at the ports and registers, in enough
detail to verify the block from. Sizes, floorplan and budgets are in the
Crayfish-SB specification.

Conventions
===========

There is one clock, ``clk``. Edge *n* is a rising edge of ``clk``, and cycle
*n* is the clock period that follows edge *n*. A value "in cycle *n*" is what
a port shows between edges *n* and *n*\ +1, and a valid/ready transfer in
cycle *n* completes at edge *n*\ +1. Bit ranges are written high to low.
Channel *c* of a top-level mesh bus is slice *c* of the vector (for example
``mesh_in_header[128*c+127:128*c]``).

``SLOTS`` is the number of landing slots per channel on this die. It is 48 in
this build, and the far die may use any value from 32 to 64.

Ports
=====

Top level
---------

The top level is ``crayfish_sb``. The PHY (``u_phy``) is inside it, so the
link is seen at the PHY's pins rather than at top-level ports.

=================== ===== ===== =================================================
port                dir   width note
=================== ===== ===== =================================================
``clk``             in    1     core clock, 943 ps, and 10 ns in scan shift
``rst_n``           in    1     active low, asynchronous at the port
``mesh_in_valid``   in    8     store offered, one bit per channel
``mesh_in_ready``   out   8     store taken, driven from a flop
``mesh_in_header``  in    1024  128 bits per channel, carried unchanged
``mesh_in_data``    in    4096  512 bits per channel, byte 0 in bits 7:0
``mesh_out_valid``  out   8     store presented, one bit per channel
``mesh_out_ready``  in    8     store taken by the mesh stop
``mesh_out_header`` out   1024  128 bits per channel
``mesh_out_data``   out   4096  512 bits per channel
``scan_en``         in    1     scan shift enable
``scan_in``         in    40    chain inputs
``scan_out``        out   40    chain outputs
=================== ===== ===== =================================================

Both mesh ports follow the usual valid/ready rule. A transfer happens at an
edge where valid and ready are both high. The block never lowers
``mesh_out_valid`` or changes the presented store before the store is taken,
and ``mesh_out_valid`` does not depend on ``mesh_out_ready`` in the same
cycle. The block does not need the mesh stop to hold an offered store until it
is taken. ``mesh_in_ready`` is low while the channel has no room. A channel
holds at least ``SLOTS`` stores waiting to be sent, and the exact count is not
part of the interface. A channel offered a store in every cycle takes two in
consecutive cycles and then at most one every two cycles, because each store
takes two writes of the staging header memory. Outside reset and scan shift,
``mesh_in_ready`` is low for at most three cycles in a row while the channel
has room. The 128-bit mesh header (address, byte mask and tag) is carried
opaque, and the block never interprets it.

Scan bit 4\ *p*\ +\ *c* is chain *c* of partition *p* (chains 0 to 31), and
bits 39 to 32 are the top level's own chains. The chains are stitched in the
netlist. In the RTL ``scan_out`` is tied to zero. ``scan_out`` is defined only
while ``scan_en`` is high, and ``scan_in`` is read only then.

PHY pins
--------

The PHY (``d2d_phy``) is a black box whose views we write from its data
sheet. Its ``VDD`` and ``VSS`` pins are on M8 inside its footprint.

============ ===== ===== =====================================================
pin          dir   width note
============ ===== ===== =====================================================
``clk``      in    1     sampling is 150 ps after this pin
``tx_beat``  in    544   beat to the far die
``tx_valid`` in    1     beat offered
``tx_ready`` out   1     beat taken, low about one cycle in 16
``rx_beat``  out   544   beat from the far die
``rx_valid`` out   1     beat present this cycle, no backpressure
============ ===== ===== =====================================================

A TX beat is taken at an edge where ``tx_valid`` and ``tx_ready`` are both
high, and the block holds ``tx_beat`` steady while ``tx_ready`` is low.
``tx_valid`` never depends on ``tx_ready`` in the same cycle. An RX beat is
present in every cycle in which ``rx_valid`` is high, and a cycle with
``rx_valid`` low carries no beat.

Channel partition
-----------------

The partition is ``crayfish_channel``, placed eight times as ``u_channel_0``
to ``u_channel_7``. Its ports face the mesh on the north side and the hub on
the south side.

==================== ===== ===== ============================================
port                 dir   width note
==================== ===== ===== ============================================
``clk``              in    1
``rst_n``            in    1     synchronous reset, released by the top
``channel_id``       in    3     tied at the top to the partition index
``mesh_in_valid``    in    1
``mesh_in_ready``    out   1
``mesh_in_header``   in    128
``mesh_in_data``     in    512
``mesh_out_valid``   out   1
``mesh_out_ready``   in    1
``mesh_out_header``  out   128
``mesh_out_data``    out   512
``link_tx_valid``    out   1     flit pushed to the hub queue
``link_tx_kind``     out   2     0 header, 1 data 0, 2 data 1
``link_tx_flit``     out   256   flit, slot field zero
``link_tx_credit``   in    1     one hub queue entry freed
``link_rx_valid``    in    1     broadcast beat present
``link_rx_lane``     in    12    lane fields, sideband bits 11:0
``link_rx_flit``     in    512   both lane flits, beat bits 511:0
``link_rx_token``    in    8     token mask, sideband bits 19:12
``slot_free``        out   1     one landing slot freed
``rx_empty``         out   1     no committed store and no publish read
``rx_error``         out   4     ring errors, one pulse each
``link_clear``       in    1     link restart in progress
``scan_en``          in    1
``scan_in``          in    4
``scan_out``         out   4     tied to zero in the RTL
==================== ===== ===== ============================================

The outputs towards the hub come from flops, and the broadcast beat is
registered at the partition edge before use, because the outer partitions are
about 480 um from the hub.

The partition pushes flits on credit. It holds four flit credits (one for
each hub queue entry) after reset and whenever ``link_clear`` falls, spends
one for each push, and gets one back for each ``link_tx_credit`` pulse. The
flits of one store are pushed in order as header, data 0 and data 1. The
header flit carries the mesh header in bits 127:0 and zero elsewhere, and the
arbiter writes the far slot number into it.

The hub broadcasts each received beat to every partition from its
``rx_beat`` register. A partition takes the lanes whose channel field equals
``channel_id`` and whose config bit is clear. ``slot_free`` pulses once for
each store whose contents have left the landing memories, in slot order.
``rx_error`` bit 0 is a sequence error, bit 1 a wrong slot number, bit 2 a
header closer than rule 2 allows, and bit 3 a misplaced token (see `Errors`_).

``rx_empty`` is high when the landing holds no committed store and no publish
read is in progress. The egress register may still hold a store then, because
its slot is already free. When ``rx_empty`` is high in cycle *n*, it accounts
for every beat on the ``link_rx`` ports up to cycle *n*\ -3, so the hub uses
it only from the third cycle after the last beat it broadcast.

``link_clear`` is high for at least five consecutive cycles during a link
restart, and ``link_rx_valid`` is low while it is high. The partition's
response is given under `Link restart`_.

Beat and flit formats
=====================

A receiver ignores every bit that these formats give as zero, apart from the
reserved sideband bits.

Beat
----

A beat has 544 bits. Lane 0 carries a flit in bits 255:0, lane 1 a flit in
bits 511:256, and the sideband is in bits 543:512 (sideband bit *k* is beat
bit 512+\ *k*).

============== =========== ===============================================
sideband bits  beat bits   field
============== =========== ===============================================
5:0            517:512     lane 0 field
11:6           523:518     lane 1 field
19:12          531:524     token mask, bit *c* for channel *c*
27:20          539:532     credit mask, bit *c* for channel *c*
28             540         restart
29             541         restart seen
31:30          543:542     reserved, sent as zero
============== =========== ===============================================

Each lane field has six bits.

=========== ===========================================================
lane bits   field
=========== ===========================================================
5           valid
4           config
3           header (data flits have it clear)
2:0         channel (zero for a config flit)
=========== ===========================================================

A lane that carries nothing is sent with its field and flit all zero, and a
receiver ignores the field bits and flit of a lane whose valid bit is clear.
Data 0 and data 1 are told apart by their order only.

Flits
-----

============ ================================================================
flit         content
============ ================================================================
header       bits 127:0 the mesh header, bits 133:128 the far slot number,
             bits 255:134 zero
data 0       mesh data bits 255:0 (bytes 0 to 31)
data 1       mesh data bits 511:256 (bytes 32 to 63)
config       bits 63:0 data, 79:64 address, 87:80 tag, 89:88 operation,
             bits 255:90 zero
============ ================================================================

The config operation is 0 for a read request, 1 for a write request, 2 for a
read response and 3 for a write response. A config flit has the config bit
set in its lane field, the header bit clear and channel 0. A receiver ignores
the header bit and channel of a config lane.

Restart beat
------------

A restart beat has sideband bit 28 set. Its lane fields, token mask and credit
mask are zero, and its lane 1 flit is zero. Its lane 0 flit carries the
sender's restart state.

============ ===============================================================
lane 0 bits  content
============ ===============================================================
6:0          the sender's ``SLOTS``
7            zero
8            epoch, the sender's restart epoch
9            echo, the far epoch last counted in this restart
255:10       zero
============ ===============================================================

Sideband bit 29 (restart seen) is meaningful in restart beats only. Echo is
meaningful only with bit 29 set, and a receiver ignores it otherwise. A
receiver of a restart beat uses bits 28 and 29 and the lane 0 flit, and
ignores the rest of the beat apart from the reserved bits.

Link protocol
=============

Normal operation
----------------

Out of reset and out of scan shift, the block offers a beat in every cycle,
so ``tx_valid`` stays high. When there is nothing to send the beat is empty.
Beats are counted as the PHY takes them on the TX side and as ``rx_valid``
marks them on the RX side. Beats that the PHY holds back, and cycles with
``rx_valid`` low, do not count.

Each store of a channel is sent as a header flit, data 0 and data 1, one flit
per beat at most. Its token goes in the next beat after data 1. The receiver
writes the flits into the slot named in the header, and when the token
arrives it presents the store on ``mesh_out`` of that channel. Stores of one
channel are presented in token order, which is the order in which the
sending die took them on its ``mesh_in``. Stores of different channels are
independent.

As an example, channel 3 sends two stores at its top rate on a link whose
beats are all taken. The other lanes are free for other channels.

====== ======================== ================
beat   channel 3 flit           token mask bit 3
====== ======================== ================
*n*    header, slot 0           0
*n*\+1 data 0                   0
*n*\+2 data 1                   0
*n*\+3 none                     1
*n*\+4 none                     0
*n*\+5 header, slot 1           0
*n*\+6 data 0                   0
*n*\+7 data 1                   0
*n*\+8 none                     1
====== ======================== ================

If beat *n*\+3 is on the far die's ``rx_beat`` pins in cycle *c*, and that
die has the planned latencies of `Latency`_, the first store is presented on
its ``mesh_out[3]`` in cycle *c*\+5, and the credit bit for slot 0 is on its
``tx_beat`` in cycle *c*\+6 when its PHY takes every beat.

At full load, with every channel offering a store in every cycle and every
mesh stop taking stores, the block carries at least 0.55 stores per cycle in
each direction, summed over the channels. One channel alone carries at most
0.2 stores per cycle, because of rule 2.

The TX side fills each beat in lane order. A waiting config response always
takes lane 0. The remaining lanes go round robin over the channels whose hub
queue holds a flit that may be sent now.

Rules
-----

1. Per channel, flits go out in store order, and lane 0 of a beat comes before
   lane 1. A channel uses at most one lane per beat. Lane 1 is never used
   while lane 0 is empty, and a receiver's handling of such a beat is free.
2. A channel's header flits are at least five beats apart. A header in beat
   *n* allows the next one in beat *n*\ +5 at the earliest.
3. Far slots are allocated in ring order (0, 1, up to the far ``SLOTS`` less
   one, then 0 again) and named in the header. Slots are published and freed
   in the same order, so a token bit commits the oldest complete, uncommitted
   store of its channel, and a credit bit returns the oldest slot in use.
4. The token of a store is in the beat right after the beat that carries its
   data 1. A channel's tokens are therefore at least three beats apart.
5. Config requests arrive on the RX side, at most one a beat and at most four
   outstanding. Every request is answered, writes too, in arrival order, with
   the request's tag. A request is outstanding from the cycle it is carried
   out until its response is placed in a beat.
6. After a reset, and after a ring error, a side runs the restart handshake
   described under `Link restart`_. It carries the ``SLOTS`` of each side, so
   the two dies may differ.

A header is sent only when its channel is enabled (register
``CHANNEL_ENABLE``), its far credit count is above zero, and rule 2 allows it.
Sending the header takes one credit and advances the channel's far ring
pointer, and the pointer's value goes into header bits 133:128. Data flits are
sent whether or not the channel is enabled.

A write to ``CHANNEL_ENABLE`` changes the enables in the cycle after it is
carried out (see `Config requests`_). A channel that the write disables sends
no header in any beat after the one that carries the write response. A
channel that the write enables may send a header in any beat that follows the
write request on ``rx_beat``, and exactly when is free.

The far credit count of each channel has seven bits. It is set to the far
``SLOTS`` when the link starts and rises by one for each received credit bit.
A credit that would take it above the far ``SLOTS`` is a ring error.

When a landing slot is freed, the credit mask bit of its channel is set in a
later beat. A channel gets at most one credit bit a beat, and further credits
wait. No credits are sent during a restart.

Errors
------

A ring error breaks the slot ring. It sets a bit in ``ERROR_STATUS`` and
starts a restart. The partition reports the following as ring errors on
``rx_error``.

===== ========== ==============================================================
bit   error      case
===== ========== ==============================================================
0     sequence   data where a header is due, a header where data is due, or
                 both lanes of one beat naming this channel
1     slot       a header whose slot differs from the expected landing slot
2     spacing    a header less than five beats after the previous one
3     token      a token without data 1 in the previous beat, or a data 1
                 not followed by its token in the next beat
===== ========== ==============================================================

The top also treats a received credit beyond the far ``SLOTS`` as a ring
error. A beat that carries a ring error is not written to the landing
memories, the channel's receive sequence starts again at a header, and a
misplaced token never commits a store.

The hub sees an error some cycles after its beat was on the PHY pins, and the
beats in between are still handled in RUN. A token among them commits its
store, which is then published. Let the beat with the error be on ``rx_beat``
in cycle *t*.

=========================================== ================ ===============
error                                       beats handled    beats discarded
                                            in RUN up to     from
=========================================== ================ ===============
ring error reported by a partition          *t*\ +3          *t*\ +4
credit beyond the far ``SLOTS``             *t*\ +1          *t*\ +2
restart beat with bit 29 clear, in RUN      *t*\ -1          *t*\ +1
=========================================== ================ ===============

Other faults drop the item concerned and set a sticky bit without a
restart. A reserved sideband bit received as 1 sets bit 40 on every beat
that carries it, restart beats included, and in the quiet window after reset
too (see `Reset`_). The beat is processed as if the bit were zero. A config
request beyond rule 5 is dropped (see `Config requests`_). A restart beat
received in RESTART with a far ``SLOTS`` outside 32 to 64 is not counted and
sets bit 43, so the link never resumes on it. A restart beat with bit 29
clear and such a ``SLOTS`` that arrives in RUN starts a restart (bit 42) and
is not counted either. A restart beat received in RUN never sets bit 43.

Config requests
===============

Config requests come from the far die in config lanes and go to the top
level's registers. The response leaves on the TX side in lane 0 with the
request's tag and address. A read returns the register's value before the
request. A write returns the value that the write leaves in the register, so
bits that the register does not implement read back as zero, and a read-only
register returns its unchanged value. Like a read, it does not show hardware
updates of the same cycle. Unmapped addresses read as zero, ignore writes,
and are answered as usual.

A request on ``rx_beat`` in cycle *t* is carried out in cycle *t*\ +2, and its
response is on ``tx_beat`` in cycle *t*\ +4 at the earliest. A read therefore
returns the value of cycle *t*\ +2, and a write takes effect at the end of
that cycle. The check against four outstanding requests is made in the cycle
the request is carried out.

A request is dropped without a response, and ``ERROR_STATUS`` bit 41 is set,
when it is the second config lane of its beat (the lane 1 request is dropped,
and lane 0 is served), when four requests are already outstanding, or when
its operation is a response (2 or 3). A requester that keeps at most four
requests unanswered by its own count is always served. Whether a request that
arrives in the cycle a response leaves finds room is free.

A restart cancels every outstanding request (see `Link restart`_). A request
that is on ``rx_beat`` before the restart begins but would be carried out
after it is cancelled in the same way, without a response and without an
error bit.

Register map
------------

Addresses are 16-bit word addresses of 64-bit registers. Bits that a register
does not implement read as zero.

========== ===================== ====== ======================================
address    name                  access content
========== ===================== ====== ======================================
0x0000     ``ID``                RO     64'h4352_4159_5342_0100
0x0001     ``SCRATCH``           RW     64 bits, reset 0
0x0002     ``CHANNEL_ENABLE``    RW     bits 7:0, one per channel, reset 8'hFF
0x0003     ``ERROR_STATUS``      RW1C   sticky error bits, reset 0 (below)
0x0004     ``RESTART_DROPS``     RO     bits 31:0, stores dropped by restarts
0x0005     ``LINK_STATUS``       RO     link state (below)
0x0010+c   ``STORES_SENT[c]``    RO     bits 31:0, tokens sent on channel *c*
0x0018+c   ``STORES_LANDED[c]``  RO     bits 31:0, tokens received on *c*
========== ===================== ====== ======================================

============ ==================================================================
bits         ``ERROR_STATUS``
============ ==================================================================
4c+k         partition *c* reported ``rx_error`` bit *k* (bits 31:0)
32+c         credit beyond the far ``SLOTS`` on channel *c* (bits 39:32)
40           reserved sideband bit received as 1
41           config request beyond rule 5
42           the far side restarted (restart beat with bit 29 clear in RUN)
43           far ``SLOTS`` outside 32 to 64
============ ==================================================================

============ ==================================================================
bits         ``LINK_STATUS``
============ ==================================================================
6:0          local ``SLOTS``
14:8         far ``SLOTS`` from the last counted restart beat, 0 after reset
16           1 in RUN
47:32        restart count, wrapping (below)
============ ==================================================================

The counters are 32 bits wide and wrap. ``STORES_SENT[c]`` counts a token when
it is placed in a beat, and such a beat always reaches the PHY unless the
block is reset.
``STORES_LANDED[c]`` counts token bits of channel *c* in beats received in
RUN. The restart count in ``LINK_STATUS`` counts restarts since reset,
including the one at reset release and each time a side restarts again (see
`Link restart`_). Registers keep their values through a link restart. Only
``rst_n`` resets them.

``RESTART_DROPS`` adds, at each entry to RESTART and for each channel, the
stores whose header flit has entered the hub queue and whose token has not
been placed in a beat, and the store (at most one) whose header was received
in RUN and whose token was not. Events of the entry cycle itself are included.
``RESTART_DROPS`` and the restart count take an entry in two cycles, since the
sum is formed from registered counts.
Seen from the ports once traffic has drained, the register therefore equals
the sum, since reset, of

* the stores taken on ``mesh_in`` whose token never reached ``tx_beat``, and
* the far die's stores whose header reached ``rx_beat`` in RUN and whose
  token never followed.

A header that is itself a slot or spacing error may or may not be counted,
so each such error allows one store of difference. At most the three oldest
untokened stores of a channel are lost in a restart, one waiting for its
token and two with their headers in the hub queue. Later staged stores are
kept.

One store can be lost without being counted on either die. When the far side
is already in RESTART but this side has not yet received its restart beat,
this side may still send a whole store with its token. The far side discards
it, so that side never received its header in RUN, and this side sent its
token, so it is not counted here either.

Writing 1 to a bit of ``ERROR_STATUS`` clears it. When an error sets a bit in
the cycle a write clears it, the bit stays set.

Link restart
============

The link state machine at the top has two states, RUN and RESTART. It enters
RESTART on reset release, on any ring error seen here (an ``rx_error`` pulse
from any partition, or a credit beyond the far ``SLOTS``), and on receiving,
in RUN, a restart beat with bit 29 clear. Entering RESTART toggles the own
epoch, clears the seen flag, and adds to ``RESTART_DROPS`` and the restart
count. The restart at reset release uses epoch 1 and counts as an entry, so
the restart count reads 1 once the link first runs. The restart beat that
moves a side from RUN to RESTART is itself counted (step 2 below), because it
belongs to the far side's new restart.

In RESTART every beat produced is a restart beat, and ``link_clear`` is high
to every partition. Received beats other than restart beats are discarded and
not broadcast, so a config request among them gets no response and sets no
error bit, and no ring error can arise. The hub queues are flushed, no credits
are sent, and outstanding config requests are cancelled at both ends.

A restart beat with bit 29 clear that arrives in RESTART after a counted
restart beat with bit 29 set means that the far side has restarted again. This
side then restarts again too. Its epoch toggles, its flags clear, the beat
itself is counted, and ``RESTART_DROPS`` and the restart count are added to as
at any entry. Restarting again takes priority over a resume in the same
cycle, and it does not set ``ERROR_STATUS`` bit 42, which only a beat received
in RUN sets. A restart beat with bit 29 clear that arrives in RESTART before any
counted beat with bit 29 set is counted as below and does not start the
restart again.

For a while after reset release every received beat is ignored, restart
beats included (see `Reset`_), so the first restart after reset counts only
beats received after that quiet window.

Handshake
---------

1. Each side sends restart beats with its ``SLOTS`` and epoch, and bit 29
   clear.
2. A received restart beat is counted when its bit 29 is clear, or when bit 29
   is set and its echo equals our own epoch. Any other restart beat is a stale
   one from an earlier restart and is ignored. A counted beat sets the seen
   flag and records the far ``SLOTS`` and the far epoch.
3. Our beats carry bit 29 once the seen flag is set, the restart is in its
   fourth cycle or later, and every partition shows ``rx_empty``. Their echo
   is the recorded far epoch.
4. We resume (RESTART to RUN) once we have received a counted restart beat
   with bit 29 set and the PHY has taken at least one of our own restart
   beats with bit 29 set.
5. At resume every far credit count is set to the far ``SLOTS``, every far
   ring pointer to 0, and the header spacing is cleared. ``link_clear`` falls,
   and each partition expects its next header for slot 0.

The resume takes effect at the edge that completes both conditions of step 4.
If our own bit 29 beat has already been taken and the counted beat with bit
29 set is on ``rx_beat`` in cycle *t*, this side is in RUN from cycle
*t*\ +2, and a beat on ``rx_beat`` in cycle *t*\ +1 is handled in RUN. The
first beat produced after resume is a normal beat. Our
restart beats still waiting in the TX buffer go out after resume, and the far
side ignores them because a restart beat with bit 29 set that arrives in RUN
is stale.

The second condition of step 4 keeps a side from resuming before its own bit
29 has left, which would leave the far side waiting forever. The ``rx_empty``
condition of step 3 makes the far side wait until our committed stores are out
of the landing memories and our landing ring pointers are back at 0.

Example
-------

Side A is reset while side B runs with epoch 1. Time runs down the table.

====== ====================================== ===================================
step   side A                                 side B
====== ====================================== ===================================
1      leaves reset, enters RESTART with      in RUN
       epoch 1, sends restart beats with
       bit 29 clear
2                                             receives A's beat with bit 29
                                              clear, enters RESTART with epoch 0,
                                              counts it (far epoch 1), sets
                                              ``ERROR_STATUS`` bit 42
3                                             publishes its committed stores,
                                              then sends bit 29 with echo 1
4      counts B's beat with bit 29 clear
       (far epoch 0), landing empty, so
       sends bit 29 with echo 0
5      counts B's beat with bit 29 set and    counts A's beat with bit 29 set and
       echo 1, and resumes once the PHY has   echo 0, and resumes once its own
       taken its own bit 29 beat              bit 29 beat has been taken
====== ====================================== ===================================

Steps 3 and 4 may come in either order. If B holds ``mesh_out_ready`` low on a
channel with committed stores, step 3 waits, and the restart completes once
those stores are published.

Partition during a restart
--------------------------

While ``link_clear`` is high, a partition does the following.

* The store that ``tx_stream`` has started to push is abandoned. Its staging
  slot is freed and its remaining flits are never pushed. Nothing else is
  pushed, and ``link_tx_credit`` pulses are ignored.
* Staged stores that have not started stay staged and go out after the
  restart. The restart does not lower ``mesh_in_ready``.
* The receive sequence state is cleared, and uncommitted stores (partly
  arrived, or complete without their token) are dropped.
* Committed stores and the store in the egress register are still published
  in order, and each still pulses ``slot_free``. Once the landing is empty its
  ring pointers return to 0.

Reset
=====

There is one clock domain in the block. The far die is the only other party,
and its reset is seen here as a restart beat with bit 29 clear. This side then
restarts as described under `Link restart`_, with its mesh ports in service
throughout, and sends its staged stores once the restart completes.

``rst_n`` is asynchronous at the port. It is synchronized by two flops and
passes two more pipeline stages, which release the hub and all eight
partitions in the same cycle. A change of ``rst_n`` therefore reaches the
logic three cycles after the first edge that samples it. ``rst_n`` must be
held low for at least four cycles.

Let edge *A* be the first edge that samples ``rst_n`` low and edge *R* the
first that samples it high again.

* Every ``mesh_in_ready``, ``mesh_out_valid`` and ``tx_valid`` is low from
  cycle *A*\ +3 to cycle *R*\ +3, so no port takes or offers a transfer while
  the logic behind it is in reset. Beats on ``rx_beat`` from cycle *A*\ +3 to
  cycle *R*\ +2 are discarded.
* Beats on ``rx_beat`` from cycle *R*\ +3 to cycle *R*\ +65 are ignored as
  well, restart beats included. With the beat of cycle *R*\ +2 this is a
  quiet window of 64 cycles. These beats can only set ``ERROR_STATUS`` bit 40.
  Beats from cycle *R*\ +66 on are handled by the restart, so the link cannot
  run again before then.
* Stores still staged or landed when the logic resets are lost. They include
  any store taken on ``mesh_in`` at edge *A*\ +3 or earlier whose token has
  not been sent. A store taken on ``mesh_out`` at edge *A*\ +3 or earlier has
  been delivered whole.
* All registers return to their reset values.
* In cycle *R*\ +4, the first cycle after reset, ``mesh_in_ready`` is high on
  every channel and ``tx_valid`` is high with the first restart beat, unless
  ``rst_n`` is sampled low again at edge *R*\ +1, when the outputs stay low.
  A store offered in that cycle is taken at edge *R*\ +5 and sent once the
  restart completes. ``mesh_out_valid`` stays low until a store arrives.

We need the quiet window because a reset returns the restart epoch to its
reset value. Without it, a far beat with bit 29 set that the far side sent
before it received our first restart beat could echo our new epoch and be
counted. We would then resume while the far side had never restarted. The
window rests on an assumption about the PHY and the far die. Every far beat
on ``rx_beat`` from cycle *R*\ +66 on must have been sent after the far side
received our first restart beat, which is on ``tx_beat`` in cycle *R*\ +4.
With the PHY taking that beat, this holds when the PHY's latency in both
directions plus the far side's turnaround is at most 62 cycles.

The far side's turnaround is the time from a beat on its ``rx_beat`` to the
first beat on its ``tx_beat`` that was produced after it. For Crayfish-SB
itself, a restart beat with bit 29 clear on ``rx_beat`` in cycle *r* in RUN
puts the first restart beat on ``tx_beat`` in cycle *r*\ +4 when the PHY
takes every beat. With ``tx_ready`` low it comes later, but at the latest in
the cycle after the PHY has taken three beats counted from cycle *r*\ +1.
With another Crayfish-SB as the far die, and both PHYs taking every beat,
the window therefore holds for a PHY latency of up to 58 cycles in both
directions together, less the cycles that stalls add to the far side's
turnaround.

Scan shift
==========

Scan shift runs at 100 MHz on ``clk`` with ``scan_en`` high and ``rst_n`` held
low. ``scan_en`` stays high until at least four edges have sampled ``rst_n``
low, so the block is in reset when ``scan_en`` falls. While ``scan_en`` is
high, ``tx_valid``, every ``mesh_out_valid`` and every ``mesh_in_ready`` are
gated low, so shifting never offers a beat or a store and never takes one.
After shift, ``rst_n`` is released and the link restarts as after any reset.

Latency
=======

The bench measures two latencies at the ports, with the PHY pins as the link
end.

.. list-table::
   :header-rows: 1
   :widths: 16 34 34 8 8

   * - latency
     - from
     - to
     - typical
     - limit
   * - token to publish
     - the cycle in which the token bit of channel *c* is on ``rx_beat``
       with ``rx_valid`` high
     - the first cycle in which ``mesh_out_valid[c]`` is high with that
       store
     - 5
     - 7
   * - free to credit
     - the cycle before the first cycle in which the store is presented on
       ``mesh_out`` of channel *c* (its slot is free then)
     - the first cycle in which the matching credit bit of channel *c* is
       on ``tx_beat`` with ``tx_valid`` high
     - 2
     - 5

The token to publish limit holds for a store whose channel has no earlier
committed store waiting when its token is on ``rx_beat``, with
``mesh_out_ready`` high from 2 x ``SLOTS`` + 8 cycles before until the store
is presented. The limit applies to no other store, because mesh backpressure
is outside the block. A backlog of committed stores is published two cycles
apart while no new store arrives, and at about 0.3 stores a cycle while the
far die sends at the channel's top rate.

A publish starts only when the landing header memory's write buffer is empty.
A typical store is presented 5 cycles after its token. The worst case, 6
cycles, comes when the store's header shared its beat with the previous
store's token while that store's publish read started. The header then waits
in the write buffer, and the publish of its own store waits for it.

Credits of a channel are matched to freed slots in order. A ``tx_ready``
stall can delay a credit, and free to credit includes that delay. One cycle
with ``tx_ready`` low near the free gives 3 cycles, and two such cycles 1 to 3
cycles apart give up to 4. The limit of 5 applies while ``tx_ready`` is low about
one cycle in 16, as the PHY's framing has it.

Under any ``tx_ready`` pattern, count the beats that the PHY takes, starting
with the cycle before the free. The credit is on ``tx_beat`` at the latest
in the cycle after the third of them, and one beat later for each earlier
credit of the channel that is not yet on ``tx_beat`` in the cycle of the
free. With every beat taken this gives the typical 2 cycles.

Where requests meet
===================

=========================================== ====================================
case                                        outcome
=========================================== ====================================
two lanes of one beat, different channels   independent, both processed
two lanes of one beat, same channel         never sent, sequence error when
                                            received
config lane and store lane in one beat      both processed
two config requests in one beat             lane 0 served, lane 1 dropped with
                                            bit 41
config write and read of one register in    the write is served, the read is
one beat                                    dropped with bit 41
write then read of one register in          in order, the read returns the
consecutive beats                           written value
read of a counter in the cycle it           returns the value before the
increments                                  increment
error setting an ``ERROR_STATUS`` bit in    the bit stays set
the cycle a write clears it
credit received in the cycle a header       both count, and whether that header
of the same channel is sent                 may use that credit is free
publish read against a landing write of     the read goes first and the write
the same memory                             waits in its buffer. A publish
                                            never needs a word still in a
                                            buffer, because it starts only
                                            when the header buffer is empty
                                            and a waiting data write drains
                                            in the next cycle
channel disabled with a store half sent     the store's data flits and token
                                            are still sent, and no further
                                            header of that channel is sent
``CHANNEL_ENABLE`` write and a header       a beat after the one carrying the
grant                                       write response holds no header of
                                            a disabled channel, and when an
                                            enabled one may start is free
``mesh_out_ready`` low with tokens          committed stores wait in landing,
waiting                                     no credits return, the far side
                                            stops at its credit count, and
                                            publishing resumes in token order
restart with committed stores waiting       they are published, and bit 29
                                            waits for them
restart with config requests outstanding    cancelled without response at both
                                            ends, and a cancelled write may
                                            have taken effect
restart with a store half sent              the store is dropped and counted,
                                            later staged stores are kept
config request on ``rx_beat`` in the two    cancelled without response and
cycles before a restart begins              without an error bit
restart beat with bit 29 clear in RESTART,  restart again, which wins over a
after a counted beat with bit 29 set        resume in the same cycle
restart beat in the quiet window after      ignored, apart from a reserved bit
reset                                       (bit 40)
``tx_ready`` low                            the beat is held, and production
                                            pauses once the three-entry
                                            buffer is full
first cycle after reset                     see `Reset`_
=========================================== ====================================
