Channel partition placement: congestion
=======================================

We read congestion from a global route of the placed partition on M2 to M6, with the kit's usual
25% capacity adjustment (``make partition-report``). Every figure here comes before the clock
tree and detailed routing.

First outline
-------------

In the first outline the SRAM columns ran the full core height, up to the north edge. The global
route left 1,412 overflows in 1,037 gcells, most of them vertical, in a band along the north
edge across the whole width (``y`` from 110 um up). Over the columns the SRAMs block M3, so the
mesh pins there stood on M5 alone, on every track, and with the capacity adjustment the pins
alone took more than the gcells could hold.

Fix
---

The floorplan keeps a 6 um strip between the tops of the columns and the north edge of the core.
In it M3 and M4 are free, so the north pins use every other M3 track over the whole width and
every other M5 track, which halves the pin density on each layer. The core grows by the strip's
height and shrinks in width to keep the same free area.

Other attempts
--------------

Two more changes were tried on the same netlist and dropped.

============================================ ======== ============== ========
run                                          overflow gcells         WNS ps
============================================ ======== ============== ========
columns to the north edge, adjustment 0.3    1,412    1,037          -86.9
pin strip, adjustment 0.25 (kept)            734      509            -115.0
routability-driven placement, density 0.55   761      543            -118.5
south pins on M5 only                        2,474    1,346          -96.1
============================================ ======== ============== ========

The first row used an earlier revision of the RTL (10,025 cells, against 9,606 for the others),
so its timing is not comparable. Its overflow is, because the pins are the same. Routability-
driven placement with lower density spread the cells but did not change the overflow. Taking the
south pins off M3 moved the crowding to M5 at the south edge and tripled the overflow.

What is left
------------

The kept run routes at 52.7% of the capacity with 734 overflows (0.08% of the resources). After
the RTL registered its reset, the same flow gave 655 overflows in 444 gcells.

====== ========= ====== ========
layer  resources usage  overflow
====== ========= ====== ========
M2     135,951   46.9%  14
M3     189,980   77.5%  223
M4     146,824   51.7%  76
M5     215,690   63.1%  384
M6     203,114   23.1%  37
====== ========= ====== ========

The overflow now sits in the logic between the columns, around ``y`` = 30 um and 70 um and at
the south edge, and is vertical. That is where every north-south bus crosses: mesh ingress to
the staging SRAM pins, staging to the flits at the south edge, the broadcast beat to the landing
SRAM pins and landing to mesh egress. M6 is a quarter used, so the horizontal layers have room,
and the vertical ones (M3 and M5, since M7 is the top's) do not. Whether detailed routing clears
0.08% has not been tried. If it does not, the candidates are a wider logic channel (a lower
utilization than the specification's 54%, which is not ours to change) or SRAMs turned so that
their pins face north and south, which the plan does not give.
