Top clock tree, first pass
==========================

This record covers the stages that follow the top placement: scan stitching, the clock trunk and
register tree with their balance, and repair at both corners. Routing, the final database, GDS
and the full sign-off run of the top have not been reached yet, and are listed at the end.

Scan flops at the top
---------------------

The stitch script stopped on the third placement, because the top's flow never swapped its
flops (``scan_stitch: ERROR 11442 flops or latches without a scan twin``). The top now has a
``scan`` stage between the grid and placement that runs ``scripts/scan_swap.py``, as the
partition does, so placement and repair see the scan multiplexers. Placement then read worse
than the third run, and the new partition views (with their own clock latency in every arc)
move the boundary paths against an ideal top clock::

  worst slack max -124.15
  tns max -39117.72
  g_queue[1].u_queue/_1936_/D (SDFHx1_ASAP7_75t_L)  886.60 1010.75 -124.15 (VIOLATED)

The stitch stage gave eight chains of 1,430 or 1,431 flops from ``scan_in[32]`` to
``scan_in[39]``, with the reset synchronizer kept in order.

Clock structure
---------------

The trunk is built by ``flow/top/cts.tcl`` from queries of the partition clock pins and the
clk port. A root buffer in the port strip feeds a repeater and a branch point for each half of
the row, one buffer per pair and one beside each partition pin, so every partition is five
SLVT buffers and about 380 um from the root. A branch runs south down the channel between
partitions 3 and 4 to ``clock_hub``, which drives the root of the register tree and the PHY
pin, so the PHY, ``rx_beat`` and ``tx_beat`` hang on one buffer.

The register tree is the tree builder's own, built from the port with the partitions and the
PHY off the net. Built with ``-clk_nets`` on our own sub-roots instead, it skipped every net
that an inserted buffer drives (``CTS-0105 ... already has clock buffer``), and the gated
branches came out unbalanced (hub registers 372 to 525 ps). From the port it balances the 58
clock gates itself, at the cost of eleven delay buffers (150 ps) in front of the free
registers. Two tool traps on the way: the builder splits ``-clk_nets`` at spaces and loses
escaped bus names (``CTS-0056``), and its dummy loads need an INVx5 with no master
(``CTS-0118``), so ``-dont_use_dummy_load`` is set.

Balance
-------

The routed partition views give ``min_clock_tree_path`` 161.7 ps and ``max_clock_tree_path``
234.8 ps at the slow corner. We balance the middle (198 ps) against the mean of the hub
registers, so that the skew across the boundary splits evenly. The partitions got 57 ps at
the row root, the PHY pin 159 ps of delay buffers to lead the hub by 150 ps, and ``tx_beat`` two
rounds of one buffer per leaf net. The placement views of the first attempt had no tree
(``max_clock_tree_path`` 1,898.9 ps, arcs with an ideal clock), and the stage now refuses a
figure above the 250 ps budget unless ``PARTITION_CLOCK_LATENCY`` is given.

Arrivals at the slow corner, placement parasitics (ps):

============================ ======== ======== ======== ========
figure                       tree     balanced repaired limit
============================ ======== ======== ======== ========
hub registers, mean          498.0    479.1    486.7
hub registers, earliest      427.7    406.8    407.8
hub registers, latest        545.9    527.2    538.3
partition registers, latest  470.3    527.6    561.3
tx_beat against the hub      -21.7    +31.7    +44.7    +40
rx_beat against the hub      -26.4    -30.2    +15.9    -40 to 0
PHY pin against the hub      -300.8   -142.0   -145.0   about -150
largest insertion            545.9    568.3    566.3    595
skew across both levels      198.7    161.4    158.5    100
============================ ======== ======== ======== ========

Most of the skew is the register tree's own spread (120 ps between the gated and the free
registers), plus the partition's internal 73 ps. Repair moved leaf and trunk buffers while it
legalized, which pushed ``tx_beat`` past its 40 ps and half the partitions 23 ps later. The
stage now fixes every clock cell in place before repair.

Repair
------

Repair ran with both corners loaded and a hold margin of 5 ps::

  [INFO RSZ-0046] Found 6953 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 13487 hold buffers.
  [WARNING RSZ-0062] Unable to repair all setup violations.
  worst slack max -251.4
  worst slack min -7.6
  tns max -55227.6

Most hold endpoints are the mesh inputs of the partitions. Their port budget counts from the
hub's mean arrival with a minimum input delay of 0, while the partition registers behind them
are clocked up to 75 ps later, so every bit needs delay. Legalizing those buffers then cost
setup on the same inputs (``u_channel_3/mesh_in_data[505]`` at -251.4 ps, where repair had
ended at -163.5 ps). The stage now repairs setup once more on the legal placement. The scan
output of a partition (``scan_out[15]``, -163.5 ps) is timed in the flow mode against the
functional period, which the shift mode does not ask for.

The arbiter grant
-----------------

After the tree the grant into a queue pop still fails (slow corner, placement parasitics)::

  g_queue[1].u_queue/_1936_/D (SDFHx1_ASAP7_75t_L) 1385.2 1501.2 -115.9 (VIOLATED)
  u_tx_arbiter/_2850_/D (SDFHx1_ASAP7_75t_L) 1345.2 1467.2 -122.1 (VIOLATED)
  u_tx_beat/_8935_/D (SDFHx1_ASAP7_75t_L) 1378.1 1491.1 -113.0 (VIOLATED)

The path runs from the head register of queue 1 through two wire buffers (112 ps), nine levels
of ``tx_arbiter`` (430 ps), the grant's buffer tree (seven buffers, 172 ps), the pop select at
the top (``_55_``, 34 ps) and five levels of pop logic in the queue (164 ps). The tree gives
it nothing back, since launch and capture share all but their leaf buffers. The RTL change that removes
it is to pop from a registered grant in the next cycle, with a second head entry in each queue
so the arbiter can still grant one queue on consecutive cycles. That takes the grant's fanout
tree and the pop logic out of the arbiter's cycle (about 370 ps). A separate grant decode for
each queue's pop, in place of the shared lane grants, would save the fanout tree alone (about
170 ps), which is not enough on its own.

Figures
-------

=============================== ============ ============
figure (slow corner)            placement    clock tree
=============================== ============ ============
setup WNS                       -124.2 ps    -251.4 ps
setup TNS                       -39,118 ps   -55,228 ps
hold WNS                        ideal clock  -7.6 ps
hold buffers                                 13,487
cell area (macros excluded)     10,012 um2   11,425 um2
=============================== ============ ============

First global route
------------------

The make run that rebuilt the top on the second partition's views would not have reached
routing in this session, so global routing ran by hand on the tree database of the run above
(``build/top_alt/cts.odb``, first partition views), with ``flow/top/route.tcl`` as committed
and the partition's latest views. Three tries decided the stage's settings:

================================ ===================================================
try                              outcome
================================ ===================================================
30% reserve, 50 extra rounds     still overflowing after 13 rounds (about 20 min),
                                 stopped
10% reserve, 50 extra rounds     still overflowing after 4 rounds, stopped
10%, 5 rounds, congestion        the router took a few non-default rules off after
allowed                          every five rounds and began again (GRT-0273 on 34
                                 nets), not ended after 25 min, stopped
10%, 5 rounds, rules taken off   ended with overflow
================================ ===================================================

The last try ended so::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             5030704       1109063           22.05%            15 /  1 / 115526
  M3             5984276        911015           15.22%             0 / 13 / 110937
  M4             4726718        953725           20.18%            13 /  1 / 49938
  Total         27129646       4094796           15.09%            40 / 33 / 316344
  [WARNING GRT-0115] Global routing finished with congestion.

The usage is 15% over the die, so the overflow is local. Of the 73,499 overflowing tracks in
the congestion report, 71,001 lie between y = 240 and 310 um, which is the upper part of the
partitions, the channels between them and the port strip. The nets named there are mesh
inputs and repair buffer nets. A count of the tree database's cells by region shows why:

============================== ============ =================
region (y)                     cells        hold buffers
============================== ============ =================
port strip (above 299.5 um)    10,272       0
channels between partitions    5,902        5,464
band (80 to 172 um)            44,985       6,266
south of the band              2,187        892
============================== ============ =================

Hold repair at the tree put 5,464 buffers in the seven 10 um channels between the
partitions, which are only 10 um wide and have no free signal layer beside them. Three mesh
inputs named in the report each run from a port buffer in the strip to a hold buffer in the
nearest channel (``hold28577`` at x = 767.0 um, y = 291.6 um for ``mesh_in_data[3863]``) and
back to their partition's north pin. The hold misses come from the balance: the mesh inputs'
minimum delay of 0 counts from the hub's mean clock arrival, and the partition registers
behind them are clocked up to 75 ps later.

Detailed routing did not start, and the top has no routed database, GDS or sign-off run in
this pass. The fix for the next pass is in the tree, not the router: clock the partitions' mesh
registers at the hub's mean arrival (the skew target of 100 ps asks for that too), so that the
mesh inputs need no hold buffers, and keep the channels free of cells with placement
blockages, so that any buffer left goes to the port strip.

The tree database passes sign-off's early run (``signoff run signoff/crayfish_sb.toml --early
build/top_alt/cts.odb``): lock, placement (taps on all 63,374 cells), exceptions, constrained
and sdc, with 76,147 timed endpoints and 6 exceptions.

Open
----

The top has no routed database, GDS or sign-off run in this pass. The make run on the second
partition's views was stopped before its placement ended, so that the global route above could
use the machine. Skew (158.5 ps against 100), ``tx_beat`` (+44.7 ps against +40), the arbiter
grant path (-115.9 ps) and the hold buffers in the channels are the open items of the tree.
