Top, third pass: the hub group, a clean global route, routing, GDS and sign-off
===============================================================================

This pass rebuilds the top from its floorplan with ``make top-final`` on 14 threads, on the
views of the signed-off partition (run channel_full) and the PHY LEF with its M6 pins on M7
tracks. Figures before routing use placement parasitics and are estimates.

Cause of the hub's congestion
-----------------------------

The second pass's global route overflowed in the hub's centre. The density of its tree
database in 5 um rows, across x = 330 to 520 um (``scripts/hub_density.py``), shows why::

   y (um)   all  by owner and kind
      150  0.79  free flop 0.53  free buffer 0.27
      145  0.97  free flop 0.58  free buffer 0.39  free logic 0.00
      140  0.93  free flop 0.62  free buffer 0.31  free logic 0.00
      135  0.34  member logic 0.30  member buffer 0.04
      130  0.24  member logic 0.23  member buffer 0.00
      125  0.17  member logic 0.17  member buffer 0.00
      120  0.09  member logic 0.09  member buffer 0.00

The hub region runs from y = 80 to 140 um. Its group held only the hub's logic, and every hub
flop lay outside it, packed at 93 to 97% in the rows just north of the region's edge. The scan
swap (``scripts/scan_swap.py``) recreates each flop as a new instance, which joins no group,
and the placers keep a cell outside a group out of the group's region. Buffers that repair and
the tree add join no group either. So the queues' storage, the ``tx_beat`` registers and their
buffers were squeezed into one strip, with the region below them at 1 to 34%.

``flow/top/hub_group.tcl`` now adds them back. Before global placement, every unplaced cell of
the hub's units joins the group by name. Before each detailed placement of the place and tree
stages, a placed cell joins if it lies inside the region, or if it belongs to a hub unit and
lies within 10 um of it. The same rows of the new placement::

   y (um)   all  by owner and kind
      140  0.21  free flop 0.09  free logic 0.07  free buffer 0.05
      135  0.54  member flop 0.35  member logic 0.11  member buffer 0.08
      125  0.53  member flop 0.33  member logic 0.12  member buffer 0.08
      115  0.50  member flop 0.27  member logic 0.15  member buffer 0.08
      105  0.21  member flop 0.11  member logic 0.08  member buffer 0.02
       85  0.20  member flop 0.14  member logic 0.04  member buffer 0.02

Placement ended at setup -80.4 ps (ideal clock), against -95.2 ps in the second pass.
``runs/top_place.png`` is this placement.

PHY pins
--------

The second pass left 819 ``Rect Only`` markers on the PHY's M6 pins: a via onto a pin away from
its centre put part of its M6 landing (0.054 um wide) outside the 0.080 um pin, and M6 takes
only plain rectangles. ``scripts/phy_views.py`` now centres each M6 pin on an M7 track
(x = 0.016 + k * 0.064 um from the macro's origin, which sits on the floorplan's 0.576 um
grid). Pin access found every pin (``#macroNoAp = 0``), and the first routing round had no
``Rect Only`` marker.

Clock tree
----------

The tree stage is unchanged (partitions 60 ps ahead of the hub's mean). With the hub's flops
spread through its region, the hub's own spread before balancing fell from 131 to 67 ps.
Arrivals after repair at the slow corner (placement parasitics, ps)::

  group                        mean    early     late
  hub registers               501.0    470.0    537.1
  rx registers                492.6    485.9    514.8
  tx registers                533.3    521.3    567.9
  partition 0 registers       445.5    410.7    480.4
  partition 1 registers       468.6    433.7    503.5
  PHY pin                     349.9
  PHY sampling                499.9
  insertion 567.9 ps at most, skew 159.4 ps, rx_beat -8.4, tx_beat +32.3, PHY pin -151.1 against the hub

The even partitions read like partition 0 and the odd ones like partition 1, 23 ps later.
Repair added 9,994 hold buffers (8,244 in the second pass). It left setup at -186.1 ps on
``u_channel_4/scan_in[3]``, a shift path that the flow mode times at the functional period,
and hold at +4.9 ps.

Global route
------------

With the hub's cells spread, one gcell edge overflows, against 11,618 in the second pass::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             5032520        764522           15.19%             0 /  0 /  0
  M3             5981140        597099            9.98%             0 /  0 /  0
  M4             4726718        733600           15.52%             0 /  1 /  1
  M5             4309461        240808            5.59%             0 /  0 /  0
  M6             3739771        362512            9.69%             0 /  0 /  0
  M7             3332444          8468            0.25%             0 /  0 /  0
  Total         27122054       2707009            9.98%             0 /  1 /  1

The global wire length fell from 2,021,653 to 1,675,382 um. Timing on the global routes read
setup -163.3 ps and hold -16.2 ps (-322.3 and -37.5 ps in the second pass).

Detailed route
--------------

Five rounds (``TOP_ROUTE_ITERATIONS`` = 4, rounds 0 to 4) took 46 minutes on 14 threads, with
26 GB at the peak::

  round   violations   minutes
  0           35,129      16.1
  1            7,839      15.4
  2            6,247       7.2
  3            1,133       5.4
  4              603       2.3

Of the 603 markers, 527 lie in the band between the hub and the partitions, 69 in the hub region
and 7 at the PHY's north edge. They are spacing, end-of-line and short markers on M2 to M5;
none is ``Rect Only``. The routed database was written, filled and taken to the final stage and
GDS: the top has a routed database and a GDS for the first time.

Timing of the routed top, before the ECO
----------------------------------------

The final stage's extracted timing (flow mode, scan enable free) read setup -140.4 ps at the
slow corner and hold -42.7 ps at the fast one. The setup misses in the flow mode are scan
ports, which the functional mode leaves untimed and the shift mode times at 10 ns. In the
functional mode alone (an STA session on the same database and SPEF), setup was -18.6 ps,
from ``u_channel_0/link_tx_kind[0]`` through five repeaters into ``u_link_restart``, and hold
-42.7 ps on the mesh inputs of partition 5::

  u_channel_5/mesh_in_data[449] (crayfish_channel)  321.9  279.1  -42.7 (VIOLATED)

The odd partitions are clocked 23 ps after the even ones, and the tree stage had met hold on
these inputs on placement parasitics.

A sign-off run of the timing group on that database (``--only timing``, run sb_pre_eco_timing)
found 17 nets without parasitics: the tree stage had named each buffer that it inserted and
its output net alike, and the sign-off's extraction could not place them. They include the
hub's clock branch, so that run's hub timing is not to be trusted. It also found 352 pins over
the 320 ps slew limit at the slow corner, most of them in ``tx_beat``. The final stage now
renames those nets (``_net`` appended), which also let Yosys read the final netlist for the
gate-level simulation.

ECO on the routed top
---------------------

``flow/top/eco.tcl`` runs between routing and the final stage. It reads the route stage's
database before filling with its own extraction (``flow/top/extract.tcl``), repairs hold at
both corners with the 5 ps margin, legalizes only new and resized cells (the others are
locked), lets new cells in or near the port strip and the hub join their groups, and routes
what repair left without wires. Repair found 3,522 endpoints and ended at -17.2 ps
(``RSZ-0064``, within margin not reached) on a queue flop's scan input, with 5,845 cells new,
resized or moved, 4,058 of them in the port strip, and 10,755 nets to route.

The router first stopped at pin access (``DRT-1231``) on the scan enable of a queue flop that
the ECO had not touched, and then on a second one. Tcl's ``catch`` returns only the message
code, so the stage tees the router's output into a string to name the pin, reroutes that
cell's nets and runs again. Since both stops were on scan enables, every net on a scan enable
pin (254 nets) is now routed afresh before the router starts. In this pass the repair and
legalization ran once in the stage's own session, which wrote ``eco_placed.odb``, and the
routing part of the stage, from global routing on, was then run again from that database by
hand with the stage's own code.

That routing did not converge::

  round   violations
  0           10,160
  1            2,060
  2           11,723

The third round's rise meant at least five more rounds of 5 to 15 minutes with no sure end, and
the session had no time for them and the sign-off run, so the run was stopped in round 3. The
final stage reads the ECO's database only with ``TOP_ECO`` = 1, which is off by default, and
this pass signs off the route stage's database with its hold misses. The ECO's repair stands as
a figure: it brought hold from -47.7 to -17.2 ps on the stage's own extraction. Its routing
needs the reason for the rise before it runs again: the 4,058 hold buffers in the 8 um port
strip, right at the partitions' mesh pins, are the first suspect.

Final stage
-----------

The final stage read the route stage's database (``TOP_ECO`` = 0), renamed the 17 nets and
extracted it. Its own report (flow mode, scan enable free)::

  slow setup worst slack -139.1 ps
  slow hold worst slack -16.5 ps
  fast setup worst slack 69.8 ps
  fast hold worst slack -41.9 ps

The GDS (``flow/top/gds.py``) is 486 MB, with the routed partitions' layout and the PHY as a
black box. ``runs/top_route.png`` is drawn from it; filler cells cover every row, so the
picture is mostly their outline.

Own checks
----------

On the final netlists and sign-off's parasitics of both levels (run sb_full for the top and
channel_full for the partition):

================================ =========================================== ========
check                            figure                                      outcome
================================ =========================================== ========
flat timing, func, SS            setup -108.2 ps, hold -50.7 ps              fail
flat timing, func, FF            setup +237.5 ps, hold -66.5 ps              fail
flat timing, shift, SS           setup -1,251.8 ps, hold -28.2 ps            fail
flat timing, shift, FF           setup +612.0 ps, hold -50.4 ps              fail
insertion and skew (func, SS)    insertion 544.9 ps, skew 163.9 ps           fail
PHY clock pin                    -155.7 ps from the register mean            (about -150)
SLVT share                       top 3.8%, partition 4.7%, block 4.4%        pass
channels between partitions      widest 10.10 um                             pass
scan shift simulation, 40 chains every chain                                 pass
================================ =========================================== ========

The worst functional setup path runs from a queue head (``g_queue[5].u_queue/_1932_``) into
``tx_beat``, the grant-to-pop path of the earlier records. The hold misses are the mesh
inputs: each partition's mesh-side input budget is overspent, most on the odd partitions::

  u_channel_4 mesh side inputs: setup 326.7 ps, hold -21.0 ps, outside uses 392.8 of 350 ps
  u_channel_5 mesh side inputs: setup 355.9 ps, hold -66.5 ps, outside uses 431.6 of 350 ps

The shift mode's setup miss runs from ``scan_en`` to ``mesh_out_valid[7]``, the gating of
finding 6; it was not examined further in this pass.

Sign-off
--------

``signoff run signoff/crayfish_sb.toml -j 12 --out build/signoff/sb_full`` ran on the final
database and GDS of this pass. Checks reported so far:

============ ======== ====================================================================
check        outcome  figure
============ ======== ====================================================================
lock, size,  pass     25,975 synthesized cells; 29 of 30 mutants and 20 of 20 in control
design,               logic caught
bench,
coverage,
mutants
structure,   pass     scan_en held at 0 for the comparisons
equiv, rtl,
gatesim
placement,   pass
grid, power,
corners
antenna      N/A      the kit has no antenna rules
crossings    open     32 scan_in bits into the partitions' scan_in pins, unlisted in func
drc          open     94,556 V6.S.1-2-3 markers on 552 of 2,759 windows (the grid's M2 to M7
                      via stacks, placed without a cut pitch); 58 M4, M5, V4 and V5
                      spacing markers east of the PHY's keep-out
lvs          open     60 shorts, most on tx_beat nets
parasitics   pass     every loaded net annotated after the renaming
electrical   open     352 pins over the 320 ps slew limit at SS, worst 405.4 ps in tx_beat
slack        open     setup -108.2 ps (SS, g_queue[5] head into tx_beat, 892 endpoints);
                      hold -35.6 ps (FF, mesh inputs of partition 5, 1,085 endpoints)
============ ======== ====================================================================

The V6 markers come from ``add_pdn_connect -grid core -layers {M2 M7}`` in
``flow/top/pdn.tcl``, whose via arrays keep pdngen's default cut spacing. The partitions'
connection from M6 to M7 already has ``-cut_pitch 0.078``. Fixing that needs a rebuild from the
grid stage, which this pass had no time for.

The run had not finished when the session ended. Its audits of the timing modes took about an
hour each, and clocks, sdc, constrained, exceptions, ir, routing, levels, goals, faults and
record had not reported. Their pending rows say so.
