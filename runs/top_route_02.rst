Top, second pass: a tree that leads the partitions, routing and GDS
====================================================================

This pass rebuilds the top from its floorplan on the views of the routed partition that passed
sign-off (run channel_full), with ``make top-final`` on 8 threads. The views are written one
corner a session, from an SDC without a driving cell on ``clk``. Figures before routing use
placement parasitics and are estimates.

Placement
---------

Placement ended at setup -95.2 ps at the slow corner (ideal clock), against -124.2 ps in the
first pass on the first partition's views. Stitching gave the eight chains of the first pass.

Hold on the mesh inputs
-----------------------

The first tree of this pass kept the balance of the first pass: the middle of the partition's
spread (163.5 to 233.2 ps in the new slow view) on the hub's mean. Repair again added 13,661
hold buffers, and 5,582 of them sat on the mesh inputs. So the hold misses on those inputs
were not an artefact of the first views. Removing every hold buffer from that database in a
separate session shows the cause at the fast corner::

  288.5  288.5   clock network delay (propagated)
    0.0  288.5 v input external delay
    4.1  292.6 v mesh_in_data[1952] (in)
    0.0  292.6 v u_channel_3/mesh_in_data[416] (crayfish_channel)
  227.9  227.9   clock network delay (propagated)
    8.0  235.9   clock uncertainty
   85.0  320.9   library hold time
                 -28.4   slack (VIOLATED)

The mesh inputs count hold from the hub's mean arrival with a minimum input delay of 0, and the
partition's fast view holds them up to 85 ps past its clock pin. With the partitions clocked
15 to 40 ps after the hub's mean, every mesh bit needed about 30 ps of delay at the fast corner,
which repair put in the channels between partitions, where the first pass's global route
overflowed.

The partitions now lead. ``flow/top/cts.tcl`` balances the middle of a partition's spread
``PARTITION_CLOCK_LEAD`` ps (60 by default) ahead of the hub's mean, which leaves the partitions
at the trunk's own arrival with no delay buffers of their own. Arrivals after repair at the
slow corner (placement parasitics, ps):

============================ ============ ============ ========
figure                       middle on    60 ps lead   limit
                             hub mean
============================ ============ ============ ========
hub registers, mean          486.8        506.6
hub registers, spread        406.4-537.5  426.2-557.4
even partitions, registers   465-537      408-480
odd partitions, registers    488-560      431-503
tx_beat against the hub      +42.4        +42.4        +40
rx_beat against the hub      +15.5        +15.5        -40 to 0
PHY pin against the hub      -146.0       -146.0       about -150
largest insertion            565.6        585.4        595
skew across both levels      159.2        176.9        100
hold endpoints before repair 7,004        4,475
hold buffers                 13,661       8,244
on mesh inputs               5,582        140
in the partition row         5,600        162
setup WNS after repair       -135.5       -166.0
hold WNS after repair        -6.9         -8.1
============================ ============ ============ ========

The lead costs skew, since the hub's own spread (131 ps) already exceeds the limit, and the
partitions now sit below its early end. The worst setup path after the tree is the scan input
``u_channel_4/scan_in[3]`` in the flow mode, which times shift paths at the functional period
(its shift-mode slack is +80.0 ps); the worst functional ones are the arbiter grant into the
queue pop (``g_queue[7].u_queue/_1936_/D``, -119.3 ps) and into ``tx_beat`` (-118.1 ps).

Global route
------------

With the channels clear, the global route ended with 11,618 overflowing tracks against 316,344
in the first pass::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             5030708        800615           15.91%             4 /  1 / 303
  M3             5981140        686921           11.48%             0 /  8 / 6048
  M4             4726718        775127           16.40%             2 /  1 / 147
  M5             4309461        376266            8.73%             2 /  5 / 2800
  M6             3739771        471729           12.61%             2 /  1 / 101
  M7             3332444        146248            4.39%             0 /  6 / 2219
  Total         27120242       3256906           12.01%            10 / 22 / 11618

Of the 3,581 overflowing cells of the congestion report, 3,462 lie in the hub's centre between
x = 350 and 500 um and y = 125 and 175 um, where the eight queues meet ``tx_beat``; the nets
named there are queue outputs, ``tx_beat`` buffers and the queues' gated clock leaves. That
region needs a lower placement density or the RTL change to the grant path (see the first
pass's record) in the next pass.

Timing on the global routes read setup -322.3 ps and hold -37.5 ps. The repair on the global
routes (``repair_design`` first) had made no step through 71,246 nets after 25 minutes, so the
run was stopped and the stage now leaves that repair out unless ``TOP_ROUTE_REPAIR`` is 1. The
routed top carries those misses.

Pin access on the PHY
---------------------

Detailed routing first stopped at pin access::

  [ERROR DRT-0073] No access point for u_phy/tx_beat[1] (d2d_phy).

The PHY's M6 pins were 0.032 um wide on M5's track grid. M6 runs east and west, so the only way
out of such a pin is a via up to M7, whose tracks (0.064 um apart, from x = 0.016 um) missed
every pin, and M7's obstruction covered the via. Pin access on the tree's DEF, run alone in a
separate session, decided the fix:

=================================================== ==================================
PHY LEF                                             pin access
=================================================== ==================================
as written                                          DRT-0073 on tx_beat[1]
M5 and M7 obstructions 0.2 um short of the edge     DRT-0073 on tx_beat[1]
M5, M6 and M7 obstructions 0.2 um short             DRT-0073 on tx_beat[1]
M6 pins 0.080 um wide, M7 obstruction 0.2 um short  every pin reached (``#macroNoAp = 0``)
=================================================== ==================================

``scripts/phy_views.py`` now writes the last of these. The tree's database carries the PHY as
the floorplan read it, so the route stage writes the tree's DEF and reads it back with the
current LEFs (``flow/top/route_def.tcl``). The floorplan to tree stages of this run were built
with the earlier LEF, whose pins differ only in width, so make would rebuild them; the route
stage of this run was started by hand with the stage's own commands on 14 threads.

Detailed route
--------------

The first round stood at 59,248 violations at 40% after 9 minutes with 23 GB in use, so the
rounds are now bounded (``TOP_ROUTE_ITERATIONS``, last round 2). The three rounds took 23, 27
and about 25 minutes::

  [INFO DRT-0199]   Number of violations = 142837.
  [INFO DRT-0199]   Number of violations = 123814.
  [INFO DRT-0199]   Number of violations = 131471.

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  Short                0   7591   1087  13824    418   7872    405   5071    136   2156    133    626
  eolKeepOut           0  10038      0  10482      0  17655      0   8473      0   2673      0    792
  Metal Spacing        9   1914      0   5038      0   1663      0   2683      0   1537      0    256
  Rect Only            0      0      0      0      0      0      0      0      0    819      0      0

(second round). The router's report lists 54,117 markers, at most 10,000 of a kind. 49,849 of
them (92%) lie in the band between x = 300 and 500 um, the hub's centre where the global route
overflowed, and 1,129 over the PHY's north edge. All 819 ``Rect Only`` markers sit on the PHY's
M6 pins (y = 69.9 to 70.0 um): the via's landing on the widened pin is not a plain rectangle,
so the M6 pin needs a shape that holds the via's enclosure whole in the next pass.

The stage then stopped at filling, before it wrote its database::

  [ERROR DPL-0050] No fillers found for LVTN.
  Error: route.tcl, 102 DPL-0050

The filler list named only the RVT fillers. The stage now names the fillers of every threshold
voltage and writes the routed database before filling. There was no time left in this pass to
route again, so the top has no routed database, GDS or sign-off run.

What the next pass needs
------------------------

* The hub's centre: the eight queues, the arbiter and ``tx_beat`` are packed at the hub
  region's density where their buses meet. A lower density or a wider hub region there, and the
  arbiter change in the first pass's record (which also takes the grant's fanout tree away),
  are the candidates; the global route's overflow is the figure to judge them by.
* The PHY's M6 pins, as above, with the owner's agreement.
* A rebuild of the top from its floorplan on the current PHY LEF, then routing, the final
  database, GDS and the full sign-off run.

Figures
-------

=============================== ============== ============== ================
figure (slow corner)            tree, middle   tree, 60 ps    global route
                                on hub mean    lead
=============================== ============== ============== ================
setup WNS                       -135.5 ps      -166.0 ps      -322.3 ps
setup TNS                       -65,768 ps     -54,058 ps     -182,261 ps
hold WNS (both corners)         -6.9 ps        -8.1 ps        -37.5 ps
hold buffers                    13,661         8,244
global-route overflow                                         11,618
detailed-route violations                                     131,471 (round 2)
cell area (macros excluded)     11,403 um2     11,043 um2
=============================== ============== ============== ================
