Top power grid and first static drop estimate
=============================================

This record covers the first top grid (``make top-pdn``) and its drop estimate
(``make top-ir``), run before the bump plan freezes. Every figure here is an estimate.
The partitions and the PHY draw fixed currents, the top's own cells are not placed yet and
draw nothing, and the partition is its abstract.

Grid
----

The top has M1 and M2 rails, M7 straps of 0.544 um every 5.4 um that land on the partitions'
M6 pins, and M8 and M9 for power only. Both top layers are capped at 2 um a strap, so M8
alternates VDD and VSS every 2.7 um and M9 is built from 1.6 um straps, 24 in every 50 um. Under
each bump column eight straps of one net make up the 16 um pad, and VDD and VSS alternate in the
gaps, so M9 is 77% metal everywhere, over the PHY too. The bumps are block pins on the straps under
each pad: the 50 um grids (VDD at x and y = 25 + 50i, VSS at 50i) less those on the PHY and its
keep-out, a row at 25 um pitch just north of the keep-out, and rows on the west and east that step
between the VDD and VSS strap nearest the keep-out. On the 880.128 x 307.53 um die that gives
101 VDD and 88 VSS bumps.

::

    pdn: 101 VDD and 88 VSS bumps
    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

Two attempts failed first. M8 straps of 4 um stopped pdngen (``PDN-0107 Width (4.0000 um)
specified for layer M8 is greater than maximum width (2.0000 um)``). A macro grid with its own
M9 straps over the PHY left them floating, because pdngen trims a macro grid's straps to the last
pin they reach, 10 um short of the core straps (``PSM-0038 Unconnected shape on net VSS ...
layer: M9``, then ``PSM-0069``). The core M9 now runs over the PHY, and the PHY's grid only
connects M8 to M9. The outer rails lay half outside the die and lost their vias (``PDN-0195``),
so the rows now start two rows in from the die edge.

Drop estimate
-------------

The estimate runs PSM at 0.70 V on the typical corner, fed at the bump pins, with M8 and M9 given
the extraction rules' resistance (``set_layer_rc``, or PSM stops with PSM-0021). The PHY draws
60 mA (42 mW), and each partition 24 mA for its SRAMs plus 6 mW of logic, 22.8 mW in all. The
logic figure is three times what the synthesized partition reads at 20% input activity (1.9 mW),
to allow for its clock tree, wires and repair.

PSM puts a macro's whole current into one node at the centre of its supply pins. In the first run
(provisional 110 x 130 um abstract, 970 x 310 um die) that alone gave 63.4 mV at the PHY. The
second run spreads the PHY's current over 126 loads on its M8 pin straps, one every 10 um, which
exist only in the analysis session.

::

    Worstcase IR drop: 5.09e-02 V
    Percentage drop  : 7.27 %
    VDD: worst drop 50.92 mV (7.27%), at the PHY pins 50.11 mV (7.16%)

====================================== ============ ============
VDD drop                               first run    second run
====================================== ============ ============
PHY supply pins, worst                 63.4 mV      50.1 mV
PHY supply pins, best                  n/a          12.9 mV
top cells (taps and end caps), worst   15.0 mV      12.0 mV
top cells north of y = 100 um          n/a          1.6 mV
partition pins, worst                  n/a          6.1 mV
limit (2.0% of 0.70 V)                 14 mV        14 mV
====================================== ============ ============

Away from the PHY the grid holds its share easily. At the PHY it misses by a factor of 3.6. The
drop grows from 13 to 20 mV along the PHY's north edge to 35 to 50 mV along its south edge, so the
current reaches the pins only down the M9 straps from the north row. Those straps run north and
south, and the PHY's M8 straps are the only east-west metal over it. PSM does not count a macro's
own pin straps as wires, so the east and west rows feed almost nothing, and the estimate is
pessimistic there. It still shows that a sideways feed through M9 alone will not reach 2%. A
sheet model of M9 at 38% VDD fed from the north gives about 11 mV. We have not yet found where the
rest comes from (vias, the feed from the bumps to the straps, or the load model).

Open
----

- The PHY's pins miss the 2% limit by this estimate. The bump plan and the M9 over the PHY are the
  next work: north-row bumps on the keep-out border rather than outside it, M9 over the PHY with
  VDD and VSS straps of equal share fed from both ends, and whether the PHY's own bumps may carry
  its core supply.
- The VSS net was analyzed in the first run only (63.7 mV at the PHY, 9.11%), since each net takes
  about 11 minutes.
- The top's own cells drew no current. The estimate is repeated on the placed database.
- V6 and V8 cut pitches follow the closing notes. DRC of the grid has not been run.
