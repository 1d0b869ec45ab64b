Top, tree trial for the fifth pass: trunk in the port strip, no register on a branch net
========================================================================================

This trial reran the top's tree stage on the third pass's stitched database, in a build folder
of its own, and judged the result on placement parasitics and on global routes. It did not
route. The signed-off database is still the fourth pass's, built with both new settings at 0.

Diagnosis
---------

Sign-off of the fourth pass (run sb_full) found hold misses on the mesh inputs at FF, worst
-30.6 ps on partition 5. A scratch STA session on sign-off's netlist and FF parasitics put them
on partitions 1, 3 and 5, with one endpoint on partition 0 at -0.3 ps. The capture clock of sign-off's worst hold path (func, FF) shows the
partition's leaf buffer taking 59.3 ps, against 47 ps for each trunk buffer before it, which
drive far longer wires::

     1   22.1526    0.0107    0.0395    0.0594 ^ clock_east_repeater21338/Y (BUFx12f_ASAP7_75t_SL)
     2   36.3101    0.0154    0.0470    0.1064 ^ clock_east21339/Y (BUFx12f_ASAP7_75t_SL)
     2   32.5615    0.0125    0.0475    0.1539 ^ clock_east_pair21340/Y (BUFx12f_ASAP7_75t_SL)
     1   16.6433    0.0144    0.0593    0.2133 ^ clock_u_channel_521342/Y (BUFx12f_ASAP7_75t_SL)
                    0.0391    0.0118    0.2250 ^ u_channel_5/clk (crayfish_channel)

The trunk's buffers were not where the tree stage put them. In the fourth pass's tree database
each leaf stands 51.5 um east of its partition's clock pin, at y = 299.16 um, just under the
partitions' top edge:

================================ ========= ========== ========
buffer                           x (um)    pin x (um) offset
================================ ========= ========== ========
``clock_u_channel_0``            110.70    59.20      +51.50
``clock_u_channel_1``            219.56    168.06     +51.50
``clock_u_channel_4``            546.16    494.65     +51.50
``clock_u_channel_5``            655.02    603.52     +51.50
================================ ========= ========== ========

The port strip above the partitions is a region with its own group, ``port_buffers``. The
legalizer keeps a cell outside any group out of such a region, so it moved every trunk buffer
from the strip down into the nearest free rows, which are the 10 um channels between the
partitions. The pair buffer sits in the channel between its two partitions. Each even
partition's leaf landed in that same channel, and each odd partition's leaf in the next
channel east, a channel pitch away from its pair buffer. Before that move the tree had balanced
all eight partitions within 2.2 ps at SS. After it, the tree stage's own table showed the odd
partitions 23 ps late (468 against 445 ps).

The clock slew miss of sign-off (92.0 ps against 60 at TT) has a cause of its own.
``u_link_restart/_854_`` sits on ``clknet_3_7_0_clk_regs``, a third-level net of 189 um with six
buffers. It is the only register on a net of buffers.

Changes
-------

``flow/top/cts.tcl`` has two new settings, both 0 by default, so the signed-off database is
still the one that the flow builds:

``TOP_TRUNK_IN_STRIP``
  A trunk or delay buffer that the stage places in the strip joins the strip's group. The
  legalizer then keeps it in the strip, next to where the stage put it.

``TOP_SINKS_ON_LEAVES``
  A register on a clock net that also drives two or more buffers moves to the output of the
  nearest of those buffers. This happens before the balance. In this trial it moved
  ``u_link_restart/_854_`` to ``clkbuf_leaf_28_clk_regs``.

``scripts/partition_clock_probe.tcl`` (``make top-clock-probe PROBE_DIR=... PROBE_WIRES=...``)
reads a tree database's DEF, estimates the wires from placement or from a global route with the
route stage's settings, and prints each partition's clock pin arrival and the worst hold into
its mesh inputs at FF.

Runs
----

All on 4 threads, from ``build/top/stitch.odb`` of the third pass:

- trial 5: ``TOP_TRUNK_IN_STRIP`` = 1 alone. It was probed only with a scratch copy of the
  probe, and trial 6 supersedes it.
- trial 6: both settings at 1, hold margin 5 ps. This is the candidate.
- trial 7: both settings at 1, ``TOP_HOLD_MARGIN`` = 15.

Each tree stage took about 7 minutes. Trial 7 was rejected at the tree stage. Hold repair found
10,126 endpoints under the margin and inserted 10,924 buffers, and it still ended at -47.0 ps
on ``tx_beat`` scan inputs (RSZ-0064). Trial 6 inserted 9,769 hold buffers and ended at
+4.9 ps.

The tree stage's own report (flow mode, scan enable free, placement parasitics) gives trial 6 a
worst setup of -192.8 ps against the baseline's -186.1, both on ``u_channel_4/scan_in[3]``, and
worst hold +4.9 ps in both.

The baseline is the fourth pass's tree database (``build/top/cts.odb``). Figures come from the
probe (``PROBE_WIRES`` = placement, then global):

=========================== ===================== ===================== =====================
figure                      baseline, placement   trial 6, placement    trial 6, global route
=========================== ===================== ===================== =====================
partition pins at FF (ps)   156.2 to 176.8        145.6 to 147.7        156.9 to 159.3
worst mesh-input hold, FF   -3.2 ps (partition 1) +20.9 ps              +17.7 ps
mesh-input endpoints < 0    167                   0                     0
worst hold, both corners    -3.2 ps               +4.9 ps               -13.1 ps
worst setup, both corners   -171.8 ps             -179.7 ps             -144.7 ps
=========================== ===================== ===================== =====================

On the baseline's global routes the partition pins lie at 166.8 to 193.1 ps at FF. The odd
partitions are 20 to 25 ps late there, with 288 mesh-input endpoints under 0 and the worst at
-6.6 ps. Worst hold on those routes reads -16.2 ps and worst setup -163.3 ps. Extraction after
detailed routing made the worst of them 26 ps worse (sign-off -30.6 ps on partition 5 at FF). On the trial's
global routes the partitions lie within 2.4 ps of each other, and every mesh input keeps at
least 17.7 ps of hold.

The probe's own global route, which leaves out the route stage's rebuild of the grid's V6
arrays, ended with one overflowing track on the baseline and none on trial 6::

  baseline  Total         27122054       2707009            9.98%             0 /  1 /  1
  trial 6   Total         27122054       2671226            9.85%             0 /  0 /  0

Still open
----------

- The trial has not been routed. Routing takes 27 GB for about an hour, and this session's
  full sign-off run held 21 GB at the same time. The next pass sets both settings to 1 and
  runs the tree, the route stage, the final stage and sign-off.
- The worst hold on the trial's global routes, -13.1 ps, is outside the mesh inputs and was not
  traced here.
- Setup is unchanged in kind: the grant-to-pop path into ``tx_beat``.
- Skew across both levels stays above 100 ps. The partitions lead the hub by 60 ps by design
  of the tree.
