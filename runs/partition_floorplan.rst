Channel partition floorplan and port budgets
============================================

This record explains how the partition outline, its pins and its link-side port budgets were
derived, for the first placements at 943 ps (``make partition-place``).

Outline
-------

The outline follows the plan's arrangement. The staging SRAMs form the west column, mirrored so
that their pins face east, and the landing SRAMs the east column with their pins facing west. Each
column holds data bank 0, the header SRAM and data bank 1 from south to north, 2 um apart, which
is one halo. The columns stand flush with the core's west, east and south edges, so that no row
under them is left without a tap.

The width comes from the synthesized netlist, not from the plan's first cut of 110 x 130 um.
The floorplan script sums the standard-cell area with every flop at its ``SDFHx1`` size and a
``BUFx2`` at every port, multiplies it by 1.2 for repair, the clock tree and hold buffers, and
divides it by 0.54. That is the free area that the specification's utilization needs (standard
cells over the core less the SRAM footprints and their 2 um halos). The SRAMs and their halos
take 7,700 um2 whatever the width, because the columns sit on the core's edges.

=================================== ============
item                                value
=================================== ============
synthesized cells                   9,606
flops                               3,531
standard cells, scan size and ports 1,919.7 um2
free area needed at 54%             4,266 um2
SRAMs and halos                     7,700 um2
core                                96.606 x 125.280 um
die (1.08 um margin)                98.766 x 127.440 um
=================================== ============

The core is 6 um taller than a column. That strip lies along the north edge, above the SRAMs,
and keeps M3 and M4 free under the mesh pins (see the congestion record).

Pins
----

Pins are placed by the floorplan script on every other M3 and M5 track, with the M5 pins kept
off the power straps' tracks. M3 pins go only where no SRAM blocks M3, which is the whole north
edge and the logic between the columns on the south edge.

=========== ============================================= =====
edge        ports                                         pins
=========== ============================================= =====
north, west mesh ingress (over the staging column)        642
north       ``clk``, at the centre on M5                  1
north, east mesh egress (over the landing column)         642
south       scan_in, flits to the hub, reset and control, 813
            the broadcast beat, landing status, scan_out
=========== ============================================= =====

On the south edge the flits to the hub lie under staging and the broadcast beat under landing,
with the scan inputs at the west end and the scan outputs at the east end.

Link-side port budgets
----------------------

Mesh ports take the specification's 350 ps in both directions. The link-side ports face the hub,
and the plan puts the outer channels about 480 um from it, with 225 to 400 ps of repeated wire at
the slow corner. We budget the outer channel, since every partition is the same block.

================================ ======== =========
part of the 943 ps cycle         input ps output ps
================================ ======== =========
hub register clock to output     60
repeated wire, outer channel     400      400
hub register setup and margin             100
budget outside the partition     500      500
uncertainty                      28       28
left inside the partition        415      415
================================ ======== =========

The 415 ps inside covers a port buffer, the wire across the partition (up to 127 um) and the
first register, which the partition's RTL puts at every link-side port. The minimum delays are
0 ps on every port, which is the hold case of the nearest channels. In scan shift, every port is
given 30% of the 10 ns period, as at the top. These budgets live in the channel SDC, whose
``channel_id`` two-cycle path and flow-only ``scan_en`` exception carry their reasons beside
them.
