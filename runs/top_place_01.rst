First top placement
===================

This record covers the first placements of ``crayfish_sb`` (``make top-place``) with the partitions
as macros from their abstract (98.766 x 127.44 um) and the PHY from its views. The netlist is the
top's own synthesis with the partitions and the PHY as black boxes. Timing is at the slow corner
with placement parasitics and ideal clocks, so every figure here is an estimate.

Floorplan
---------

The die follows the partition outline: 10 um margins, eight partitions 10 um apart and a 92 um
band give 880.128 x 307.53 um. The partitions sit in a row under the 8 um port strip, the PHY at
the centre of the south edge with rows cut 10 um around it, and the hub region (300 x 60 um) just
above the keep-out. The flit queues, the lane arbiter and both beat registers, 21,037 cells, are
held in the hub region. The 10,338 port buffers are held in the strip, each under its mesh port,
which sits right above its partition pin on the same layer.

Attempts
--------

The first attempt stopped in global placement on the hub region:

::

    [INFO GPL-0014] Region name: hub_cells.
    [INFO GPL-0015] Region area:                 18000.000 um^2
    [INFO GPL-0017] Fixed instances area:        15931.274 um^2
    [ERROR GPL-0301] Utilization 250.725 % exceeds 100%.

The fixed area inside the region is 39 um2 of taps. The 15,931 um2 is the PHY keep-out, which was
a placement blockage outside the region. The placer counts a blockage against every region, so
the keep-out is now made by cutting the rows around the PHY, and the region then reads 24.9%.

The second attempt placed globally and repaired, then failed to legalize:

::

    worst slack max -10258.91
    tns max -15151058.00
    [INFO RSZ-0038] Inserted 7314 buffers in 2392 nets.
    [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
    [INFO DPL-0034] Detailed placement failed on the following 82 instances:
    [ERROR DPL-0036] Detailed placement failed.

The slack is before any buffering, on nets that fan out to 544 PHY pins and to all eight
partitions. The 82 cells are repair buffers, most on hub nets (``g_queue[1].u_queue/load_slew...``,
``u_tx_beat/wire...``) and on the nets to the PHY pins. Repair put them on the wire's route,
some over the PHY, where no row is within the legalizer's default 27 um. The third attempt lets
the legalizer move cells as far as it needs. It moved one by 56 um and placed them all.

Third attempt
-------------

Repair started from 1,458 failing endpoints at -574 ps and ended with 249 at -261 ps. After the
last legalization, with placement parasitics:

::

    worst slack max -250.05
    worst slack min -111.82
    tns max -24516.07
    Design area 121541 um^2 45% utilization.

============================================================ ===========
path (slow corner, ideal clocks)                             slack (ps)
============================================================ ===========
``scan_en`` to ``u_link_restart`` (worst overall)            -250
``rx_beat`` to ``u_channel_0/link_rx_flit`` (broadcast)      -151
``rx_beat`` to ``u_channel_7/link_rx_flit`` (broadcast)      +87
``u_channel_0/link_tx_flit`` to its hub queue                +2,176
``u_channel_7/link_tx_flit`` to its hub queue                +2,222
``tx_beat`` to the PHY's TX pins                             +666
the PHY's RX pins to ``rx_beat``                             +569
============================================================ ===========

The worst paths start at ``scan_en``. The flow's SDC leaves it free so that repair also sees the
shift paths, and so a shift path that crosses 440 um from the west edge to the hub is timed at the
functional period here. In mode ``func`` it is held at 0 and in ``shift`` the period is 10 ns, so
these paths are not real misses. The flow mode should hold ``scan_en`` for setup repair and free
it for hold only.

The broadcast to the west end misses by 151 ps. The net from the ``rx_beat`` register to
``u_channel_0`` has 731 ps of wire after its last buffer, so repair left the long wire unbuffered.
Channel 7 meets, 95 um nearer. The partition's abstract asks for its input 145 ps before the clock
pin (``library setup time -145.38``), which leaves about 740 ps for the 380 um. This is the
path that the specification's spare latency cycle may pay for with a station, after a repeater
pass on the band.

One slew miss is left on a top net (``_62_/A``, 3,276 ps against 320). Hold is not judged here,
because the tree is not built.

Open
----

- Repeaters on the broadcast and flit buses to the outer channels, and the flow mode for
  ``scan_en``.
- Clock tree, hold and the partition pins' budgets are not looked at yet.
- The partition views are a copy of the partition's abstract taken when these runs started.
- The drop estimate has not been repeated on the placed database.

.. image:: top_place.png
