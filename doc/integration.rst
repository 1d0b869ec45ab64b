===============================
Crayfish-SB integration notes
===============================

Crayfish-SB is a hard block of the compute die that carries atomic 64-byte
stores between eight mesh stops and the die-to-die PHY. It contains the PHY
macro, so the chip sees only its mesh, clock, reset and scan ports and its
supply bumps. The compute die carries four independent copies of the block.
These notes give what the chip team needs to place, power and time it. The
ports and the protocol are specified in the Crayfish-SB interface
document, and sizes and budgets in the Crayfish-SB specification.

The block is not signed off at its present RTL. Figures below name the run or
run record that made them. The partition was last rebuilt with late selects in
its RTL and port budgets from flat timing, and misses those budgets by up to
55.8 ps at the slow corner on its own (run channel_full, record "Channel
partition on the flat budgets"). The top was rebuilt on that partition, routed,
changed by its ECO stages on the routed database and signed off in whole (run
sb_full, record "Top on the partition of the flat budgets"). Figures still
taken from earlier builds name their run, and those from the fifth pass, which
was laid out on the earlier 880.128 um wide outline, are marked as such.

Views
=====

``make handoff`` collects the views in ``build/handoff/`` with a manifest that
gives each file's source and hash and says whether the build is signed off.

=================== ==========================================================
view                content
=================== ==========================================================
GDS                 the block with the eight partitions merged in, and the PHY
                    as a reference cell (``d2d_phy``) without layout
LEF                 abstract of the block with its signal pins, the M8 and M9
                    supply pins, and obstructions
Liberty             timing views of the block at the slow, typical and fast
                    corners
netlists            Verilog of the block and of the partition
SPEF                parasitics of each level at each corner, as sign-off
                    extracted them
SDC                 one file for each mode, ``func`` and ``shift``
PHY views           LEF and Liberty of ``d2d_phy`` as we wrote them from its
                    data sheet
partition budgets   port budgets of ``crayfish_channel``
flat timing         setup and hold across both levels with extracted
                    parasitics
=================== ==========================================================

The view check of ``make handoff`` (``scripts/handoff_check.py``) holds the
block's Liberty against flat timing on the routed block and accepts a
difference of at most 10 ps, about 1% of the 943 ps period. It compares the
view's clock tree paths with the flat clock arrivals, and each mesh port arc
with the flat slack of the same partition port in all eight channels, at the
port with the worst flat slack and at the one with the worst view arc. A
shift common to all channels therefore shows only through the clock
insertion, and a fault confined to a third port would pass.

The Liberty views are written each corner in its own OpenROAD run. Neither the
block's views nor the partition's carry a driving cell on any port, since the
chip drives the pins with its own cells and ``write_timing_model`` would count
a driver into every arc. Input arcs are scalar and hold for a sharp edge at
the pin. The clock tree paths are the latencies from ``clk`` to the earliest
and latest sampling point, partition trees included, without derates.
On the build of record "Top ECO on the PHY clock" the check passed 24 of 26
items; ``make handoff`` did not run on the present build. At the slow corner
the mesh input arcs differ from flat timing by up to 21.3 ps (setup) and
20.7 ps (hold) between channels (35.5 and 20.9 ps before the ECO), since only
some channels' inputs have a hold delay cell and the view's scalar arcs ignore
the slew it brings (record "Top ECO on the PHY clock"). Until that is closed
the block's SS view is not fit for timing the mesh inputs.
Figures that rest on the fakeram7 memories, whose views have
one typical corner, are estimates.

Outline and placement
=====================

The outlines froze with the RTL (Crayfish-SB specification, "RTL freeze").

=========== ============================ ============== ===================
level       outline (um)                 die area (um²) instances
=========== ============================ ============== ===================
block       899.136 x 307.530            276,511.3      ``crayfish_sb``
partition   101.142 x 127.440            12,889.5       ``u_channel_0`` to
                                                        ``u_channel_7``
PHY         180 x 70                     12,600.0       ``u_phy``
=========== ============================ ============== ===================

The block is a wide rectangle whose south edge must lie on the die edge. The
PHY sits on that edge near its centre, under its own bumps, with the hub above
it. The eight partitions stand in a row along the north edge, where the mesh
stops are, channel 0 at the west end. Coordinates below are in um from the
block's south-west corner.

The table of regions is written by ``scripts/integration_tables.py`` from the
floorplan database of the frozen outline (``build/top/floorplan.odb``). Its
last column is the same script's count of the top's standard cells in each
region of the fifth pass's routed database, on that pass's 880.128 um outline.
Fill and decap are left out, and taps are counted.

======================================== ================== ================== ========== ====== ===========
region                                   x (um)             y (um)             area (um²) of die cells, fifth
                                                                                                 pass (um²)
======================================== ================== ================== ========== ====== ===========
partitions, eight                        9.792 to 889.110   171.990 to 299.430 103,116.3  37.3%  0.0
edges and channels beside the partitions 0.000 to 899.136   171.990 to 299.430 11,469.6   4.1%   272.4
port strip                               0.000 to 899.136   299.430 to 307.530 7,283.0    2.6%   776.9
hub region                               299.568 to 599.568 80.000 to 140.000  18,000.0   6.5%   6,627.9
band outside the hub region              0.000 to 899.136   80.000 to 171.990  64,711.5   23.4%  3,384.1
PHY                                      359.424 to 539.424 0.000 to 70.000    12,600.0   4.6%   0.0
PHY keep-out                             349.424 to 549.424 0.000 to 80.000    3,400.0    1.2%   0.0
unused, beside the keep-out              0.000 to 899.136   0.000 to 80.000    55,930.9   20.2%  227.9
die                                      0.000 to 899.136   0.000 to 307.530   276,511.3  100.0% 11,289.2
======================================== ================== ================== ========== ====== ===========

The hub region holds the flit queues, ``tx_arbiter``, ``tx_beat`` and
``rx_beat``, which the placer keeps inside it. The band carries the flit and
broadcast buses with their repeaters, and the rest of the top's logic. The port
strip holds one buffer for each of the 10,272 mesh port bits, the clock trunk
and the mesh inputs' hold delay cells. The channels carry wires and the clock
branch to the hub. The two areas beside the PHY keep-out have rows but hold
little more than taps. In the fifth pass they held 227.9 um² of cells, taps
included.

Width and height
----------------

The floorplan (``flow/top/floorplan.py``) builds the outline from the
partition's size and three settings in ``mk/top.mk``: ``TOP_CHANNEL`` = 10 um
between partitions, ``TOP_BAND`` = 92 um and ``TOP_STRIP`` = 8 um. The edge
margin is 10 um. The width is

  2 x 10 + 8 x 101.142 + 7 x 10 = 899.136 um,

which is 1,561 steps of the 0.576 um grid that macro origins snap to, so the
partitions' and the PHY's edge pins fall on the top's M3, M5, M6 and M7
tracks. The
height stacks the PHY, its keep-out, the band, a partition and the strip:

  70 + 10 + 92 + 127.44 + 8 = 307.44 um,

rounded to whole 0.27 um rows, 1,139 of them, which gives 307.53 um. The
partition row is then placed at 307.53 - 8 - 127.44 = 172.09 um, snapped
to the nearest row, row 637 at 171.99 um. So the strip comes out 8.10 um tall
and the band 91.99 um. The partition's own height, 127.44 um, is set by its two
SRAM columns and a 6 um pin strip above them (Crayfish-SB specification,
"Floorplan").

The partition origins snap to the same grid, at 9.792 + 111.168 *p* um for
partition *p*. Each channel between partitions is 10.026 um wide, within the
specification's 12 um, and the block's west and east margins beside the row
are 9.792 and 10.026 um. The PHY's origin is at x = 359.424 um, which puts its
centre 0.144 um west of the block's. The keep-out is cut from the rows rather than made a blockage, and
M1 to M7 are blocked over the PHY except for the last micron at its north edge,
where its pins are.

Pins
====

Every mesh port bit sits on the north edge directly above the partition pin
that it feeds, on the same layer, so each is a straight wire through the port
strip. ``clk`` and ``rst_n`` are on M5 in the channel between partitions 3 and
4. Scan ports are on M4 on the west and east edges in the band, at 0.96 um
pitch. The chains of partitions 0 to 3 and the top's chains 32 to 35 leave
west, the rest east. The south edge has no pins.

The table is written by ``scripts/integration_tables.py`` from the frozen
outline's floorplan database. Pin centres are those of the pin shapes.

===== =========================== ===== ==================== ====================
edge  interface                   pins  layers               pin centres (um)
===== =========================== ===== ==================== ====================
north ``clk``                     1     1 on M5              x 449.436 to 449.436
north ``mesh_in_*`` of channel 0  642   385 on M3, 257 on M5 x 10.881 to 59.841
north ``mesh_in_*`` of channel 1  642   385 on M3, 257 on M5 x 122.049 to 171.009
north ``mesh_in_*`` of channel 2  642   385 on M3, 257 on M5 x 233.217 to 282.177
north ``mesh_in_*`` of channel 3  642   385 on M3, 257 on M5 x 344.385 to 393.345
north ``mesh_in_*`` of channel 4  642   385 on M3, 257 on M5 x 455.553 to 504.513
north ``mesh_in_*`` of channel 5  642   385 on M3, 257 on M5 x 566.721 to 615.681
north ``mesh_in_*`` of channel 6  642   385 on M3, 257 on M5 x 677.889 to 726.849
north ``mesh_in_*`` of channel 7  642   385 on M3, 257 on M5 x 789.057 to 838.017
north ``mesh_out_*`` of channel 0 642   377 on M3, 265 on M5 x 60.849 to 109.809
north ``mesh_out_*`` of channel 1 642   377 on M3, 265 on M5 x 172.017 to 220.977
north ``mesh_out_*`` of channel 2 642   377 on M3, 265 on M5 x 283.185 to 332.145
north ``mesh_out_*`` of channel 3 642   377 on M3, 265 on M5 x 394.353 to 443.313
north ``mesh_out_*`` of channel 4 642   377 on M3, 265 on M5 x 505.521 to 554.481
north ``mesh_out_*`` of channel 5 642   377 on M3, 265 on M5 x 616.689 to 665.649
north ``mesh_out_*`` of channel 6 642   377 on M3, 265 on M5 x 727.857 to 776.817
north ``mesh_out_*`` of channel 7 642   377 on M3, 265 on M5 x 839.025 to 887.985
north ``rst_n``                   1     1 on M5              x 449.916 to 449.916
west  ``scan_en``                 1     1 on M4              y 84.012 to 84.012
west  ``scan_in``                 20    20 on M4             y 84.972 to 121.452
west  ``scan_out``                20    20 on M4             y 85.932 to 122.412
east  ``scan_in``                 20    20 on M4             y 84.012 to 120.492
east  ``scan_out``                20    20 on M4             y 84.972 to 121.452
all                               10355
===== =========================== ===== ==================== ====================

Each channel's 642 ingress bits (``valid``, ``ready``, 128 header and 512 data
bits) lie over the west half of its partition and its 642 egress bits over the
east half, with ingress of channel *c* at
``mesh_in_header[128*c+127:128*c]`` and so on. In all the north edge carries
10,274 pins, the west edge 41 and the east edge 40. The fifth pass's DEF, on the
earlier outline, had the same counts per interface and edge, with 442 ingress
and 391 egress bits on M3 per channel. The M3 and M5 split follows from the
partition's pin slots and moves with its width.

The block routes signals on M1 to M7, and M8 and M9 carry its power grid and
bump straps, so every layer over the block is taken.

Clock
=====

There is one clock, ``clk`` (SDC clock ``core_clk``), at 943 ps in ``func``
and 10 ns in ``shift``. A trunk in the port strip runs east and west from
``clk`` to each partition's clock pin, 50.556 um from the west end of its
north edge, and a branch runs south down the centre channel to the hub and the
PHY. The budgets
at the slow corner are 250 ps from ``clk`` to a partition clock pin, 250 ps
inside a partition, at most 595 ps to every flop, SRAM and the PHY's sampling
point, and at most 100 ps of skew across both levels.

Insertion by group
------------------

``scripts/clock_insertion.py`` reports the clock arrival at every sampling
point of a flat run, in the groups that the top's tree balances. These are the
routed top's that ``make signoff`` built, at the slow corner in ``func`` (runs
sb_full and channel_full of its seventh run, record "``make signoff`` from a
clean checkout"). Flat timing joins the two halves of each net across a partition
edge, so a partition's clock pin carries its own side of the clock net.

==================== ================ ========== ============== ============
group                sampling points  mean (ps)  earliest (ps)  latest (ps)
==================== ================ ========== ============== ============
partitions           28,312           410.6      373.9          452.8
queues               8,520            430.5      411.1          461.3
arbiter              160              429.4      423.4          440.3
``tx_beat``          1,879            419.0      408.7          441.9
``rx_beat``          553              400.6      393.6          439.6
PHY sampling point   1                404.3      404.3          404.3
other hub            1,249            433.9      422.5          448.8
==================== ================ ========== ============== ============

Insertion is 461.3 ps at most and skew 87.4 ps, within 595 and 100 ps. The
PHY's clock pin arrives at 254.3 ps, 161.5 ps ahead of the register mean of
415.8 ps, so its sampling point falls at 404.3 ps. The tree has no deliberate
skew. On this build the ECO found hold from the PHY's outputs at 20.9 ps and
into its inputs at 15.3 ps, and put no delay buffer before its pin. On the build of commit 65df67a the hub's
register tree had routed 38 to 48 ps later than the tree stage estimated, and
that ECO put two delay buffers there (record "Top ECO on the PHY clock").

Inside the partition, the frozen build's timing views give a clock path of
184.0 to 238.8 ps at the slow corner (record "Channel partition on the frozen
outline", run channel_clock_rec), within the partition's 250 ps. The SRAMs are
clocked at most 40 ps ahead of the registers' mean arrival, and the partition's
own spread, SRAMs included, is 55 ps.

PHY clock pin
-------------

The PHY samples its TX pins and launches its RX pins 150 ps after its clock
pin, so its sampling point is its pin's arrival plus 150 ps. The tree
therefore clocks the PHY pin about 150 ps before the hub's registers, through
a delay chain of its own, and the sampling point counts in the insertion and
skew like any register. On the build of commit 65df67a the pin was clocked at
300.9 ps, 124.8 ps ahead of the register mean of 425.7 ps, with that ECO's two
delay buffers in the chain (record "Top ECO on the PHY clock"); the tree stage
had put it 138.5 ps ahead of the hub's mean on its estimate. On the present
build it leads by 161.5 ps with no delay buffer (`Insertion by group`_). Hold at the PHY
interface depends on this lead and on the RX pins' earliest change, which the
PHY views take as 150 ps after the pin (see `PHY views`_). The ECO's own
timing on that build read hold into the PHY's inputs at 7.1 ps (FF) and out
of its outputs at 22.1 ps (SS) after the two buffers, before routing. On the
present build sign-off's worst hold on the whole top is +3.0 ps at FF (run
sb_full of the seventh run of ``make signoff``).

Clock arrival at the block
--------------------------

The mesh tiles beside the block are built to 595 ps of insertion, and the
block's 595 ps limit matches them as a ceiling. The block's registers are
clocked earlier than that, and its mesh port budgets below are counted from the
mean clock arrival at its own registers, not from the ``clk`` port. The mesh
registers outside must be clocked at that mean, within the chip's own skew
budget. When ``clk`` is taken from the tree level that clocks the tiles, the
clock must therefore reach ``clk`` later than it reaches the tiles' clock
inputs, by 595 ps less the block's mean insertion, 169.3 ps at the routed
mean of 425.7 ps (record "Top ECO on the PHY clock"). The figure for the hand-off comes from the
final run's Liberty views, whose clock tree paths carry the insertion. The
block is signed off with a ``BUFx2_ASAP7_75t_R`` on ``clk``, so ``clk`` must be
driven at least as strongly.

Mesh port timing
================

The block is timed with the budgets below (``flow/top/crayfish_sb.sdc`` and
the top's limits). Delays outside the block are counted from the clock arrival
at the block's register nearest the mean, at every corner. The chip team must
hold its side of every mesh port to them.

=============================== ===================================================
item                            what the chip provides
=============================== ===================================================
clock                           ``clk`` at 943 ps in ``func`` and 10 ns in
                                ``shift``, arriving as in `Clock arrival at the
                                block`_. The block covers 28 ps of setup and 8 ps
                                of hold uncertainty inside.
mesh inputs                     at most 350 ps after the reference edge, and no
                                change before it (input delay 350 ps max, 0 min)
mesh outputs                    a path from the port that needs at most 350 ps
                                before the next reference edge and no hold time
                                after the reference edge (output delay 350 ps
                                max, 0 min)
input drive                     ``BUFx2_ASAP7_75t_R`` or stronger on every input
output load                     at most 4.0 fF on every output
``scan_en``                     0 in ``func``, raised and lowered only with the
                                clock stopped or in ``shift``
``scan_in``, ``scan_out``       3,000 ps outside in ``shift`` (30% of 10 ns), and
                                not timed in ``func``, where they carry nothing
``rst_n``                       asynchronous, low for at least four cycles
=============================== ===================================================

Both ends of a mesh port are registered inside the partition (the ingress skid
and the egress register), behind one buffer per bit in the port strip. The
partition is timed alone against budgets taken from the flat timing below:
780 ps outside on its mesh inputs and 440 ps on its mesh outputs, 820 ps on its
link inputs and 680 ps on its link outputs, with hold budgets of 60 ps on the
mesh inputs and 80 ps on the link inputs and ``rst_n`` (Crayfish-SB
specification, "Partition port budgets").

Flat timing of the routed top that ``make signoff`` built (runs sb_full and
channel_full of its seventh run, record "``make signoff`` from a clean
checkout"), with each edge net joined whole, measured the mesh ports from the
partition's side at the slow corner.

================ ============ ================ ================= ===============
interface        budget (ps)  used (ps)        setup (ps)        hold (ps)
================ ============ ================ ================= ===============
mesh inputs      780          647.8 to 657.6   +106.9 to +143.2  +99.0 to +106.2
mesh outputs     440          359.4 to 368.6   +63.4 to +74.2    +95.4 to +105.3
================ ============ ================ ================= ===============

The mesh inputs use about 300 ps more than the block's own 350 ps budget at the
partition's pins, because the port buffer, the delay cells that the tree stage
puts behind it for hold and the wire into the partition lie outside the
partition but inside the block. The tree stage put 8,345 delay cells behind the
mesh inputs for a 30 ps hold margin on the partition views' arcs. At the fast
corner those inputs change 27.1 to 35.3 ps after a partition's mean clock,
short of the 60 ps hold budget that the partition was signed off with (pending
row ``partition_hold_budgets``), though hold across the edge is met.

The partition's views give each input a scalar setup arc, for a sharp edge at
the pin. A slow edge at a partition input costs more inside than the view
says: on the westmost partition's link inputs, flat timing read 60.4 ps less
setup than the views before the ECO's last stage. The present partition has a
buffer beside each pin that is not over an SRAM column, so a slow edge ends
there, and the hand-off check found the views' mesh arcs within 2.9 ps of flat
timing on the build of record "Top on the partition of the flat budgets". A chip
team that times the block
by its Liberty views should keep this in mind for the mesh inputs, and the
hand-off check compares the views with flat timing for that reason.

Power
=====

There is one supply, ``VDD`` with ``VSS``. The block's grid runs M1 to M9.
Partitions have straps on M5 and M6 and supply pins on M6. The top's M7 straps
land on them, M8 straps alternate ``VDD`` and ``VSS`` every 5 um in phase with
the PHY's own M8 supply straps, and M9 has 24 straps of 1 um in every 50 um,
placed under the bumps. The PHY's supply pins are on M8 inside its footprint,
and its current reaches them sideways from the block's grid.

Bump plan
---------

``scripts/bump_plan.py`` writes the bump plan from the floorplan into
``flow/top/bumps.tcl`` for the grid and ``signoff/crayfish_sb.bumps.toml`` as
sign-off's IR sources. Run on the frozen outline's floorplan database it
gives the committed files unchanged.

The chip's bump grid stays as it is: 16 um pads on M9, ``VSS`` at x and y =
50 *i* um and ``VDD`` at 25 + 50 *i* um. The PHY's own bumps are over the PHY,
so no grid bump lies there, and none within 4 um of a border bump. The block
adds bumps at 25 um pitch around the PHY's keep-out:

==================== ========================= ====== ====== =========================
row                  pad centres (um)          VDD    VSS    note
==================== ========================= ====== ====== =========================
north of the PHY     x 375 to 525, y 78        4      3      pads from y 70 to 86,
                                                             across the keep-out edge
west of the PHY      x 341.424, y 55, 30, 8.54 1      2      just outside the keep-out,
                                                             VSS at the north end
east of the PHY      x 557.424, y 55, 30, 8.54 1      2      as the west row
chip grid                                      98     80
all                                            104    87
==================== ========================= ====== ====== =========================

M9 over the PHY is nearly solid, alternating ``VDD`` and ``VSS``. The border
rows start with ``VSS`` at the north corner because the PHY's six ``VSS``
straps each carry more current than its seven ``VDD`` straps.

Supply current
--------------

Sign-off's power check runs the testbench's workload on the final netlist and
adds the specification's macro currents as power at the typical corner's
0.70 V. Currents below are that power over 0.70 V, and ``VSS`` returns the
same current as ``VDD``.

==================== ======= ============ ============== ===========================================
consumer             count   power (mW)   current (mA)   run
==================== ======= ============ ============== ===========================================
partition, each      8       40.1         57.2           channel_reset_rec (frozen outline)
PHY                  1       42.6         60.8           sb_full, fifth pass
top's own cells      1       36.8         52.6           sb_flat
block                        399.4        570.5          sign-off's power, sb_flat
==================== ======= ============ ============== ===========================================

The PHY's figure is the data sheet's 60 mA (42.0 mW) and 0.6 mW of switching
on the nets that its RX pins drive (record "Top power grid on the bump plan").
The top's own cells are sign-off's 399.4 mW for the routed top after the ECO
(run sb_flat) less its 362.6 mW of macros, which hold the eight partitions at
40.06 mW each and the PHY. At the average, each of the 104 ``VDD`` bumps
carries 5.5 mA and each of the 87 ``VSS`` bumps 6.6 mA.

A partition's 40.0 mW holds 34.8 mW for its six SRAMs. That is the
specification's 24 mA (16.8 mW) added to the 3.0 mW a macro that the fakeram7
timing views give themselves, 18.0 mW a partition. The block's current is
therefore counted about 206 mA high against the specification's SRAM currents
alone, and the drop figures below rest on the higher count.

IR drop
-------

The static drop limit is 3% of each rail, and the drops of the two levels add,
so the limit is split between them. The PHY's supply pins are held to 2%
inside the top's part.

====================== ======= ============ ========================= ==============================
level                  part    at 0.70 V    measured                  run
====================== ======= ============ ========================= ==============================
partition              1.0%    7.0 mV       0.61% (4.30 mV)           channel_combined_rec
top, bumps to pins     2.0%    14.0 mV      1.12% (7.84 mV)           sb_full, flat budgets
PHY supply pins        2.0%    14.0 mV      VDD 0.65% (4.57 mV),      sb_full, flat budgets
                                            VSS 0.96% (6.73 mV)
both levels            3.0%    21.0 mV      at most 1.73%             sum of the worst of each level
====================== ======= ============ ========================= ==============================

The PHY pin figure comes from ``scripts/ir_phy_pins.py`` (``make
ir-phy-pins``), which reads sign-off's voltage files at ``u_phy`` (run sb_full,
record "Top on the partition of the flat budgets"). The grid's M2 to M7 stacks keep 4 of their 10 V3 cuts there,
so that their M3 bars leave the hub's tracks free, and sign-off's drop passes
with them. The drop assumes that the PHY's own grid ties its supply
pieces together, as sign-off models a macro. A PHY without such a grid would
read more, and its data sheet says nothing of it.

PHY views
=========

We wrote the PHY's views from its data sheet (``scripts/phy_views.py`` writes
the LEF and the Liberty at the slow, typical and fast corners). The LEF is 180
x 70 um with signal pins on M5 and M6 along its north edge, obstructions on M1
to M7 over the whole macro, a 10 um placement keep-out, and ``VDD`` and ``VSS``
pins on M8 inside its footprint. The M6 pins are 0.080 um wide and centred
on the top's M7 tracks (x = 0.016 + *k* x 0.064 um from the macro's origin,
which the floorplan puts on the 0.576 um grid), and M7's obstruction stops
0.2 um short of the north edge for the via onto them. The router found no
access point on M6 pins of M6's own width, and a via off the pin's centre left
an M6 shape that is not a rectangle, which M6 forbids. The PHY's owner should
confirm that its layout allows these pins and the opening in M7.

The Liberty has TX pins with 120 ps setup and 25 ps hold against the clock pin
plus 150 ps, and RX pins valid 260 ps after the clock pin. It carries no
power, and the PHY's 60 mA from the core supply is added by sign-off.

Two figures in the views are assumptions. The RX pins' earliest change is
taken as 150 ps after the clock pin, because they launch from the PHY's
internal clock, and we use 150 ps at every corner. The PHY's owner should
confirm both, because hold at the PHY interface depends on them.

Reset and restart
=================

``rst_n`` is asynchronous at the port and is synchronized inside. It must be
held low for at least four cycles. A reset discards staged and landed stores,
and no port takes a transfer while the logic behind it is in reset.

After every reset the block restarts the link with the far die, whether or not
the far die was reset too. The mesh ports stay in service during a restart, and
stores taken then are sent once it completes. A reset of the far die alone
restarts the link in the same way, and this block is not reset. A restart
completes only once the committed stores of every channel have been taken on
``mesh_out``, so a mesh stop that never takes its stores holds the link in
restart.

The PHY pair's latency in both directions together must be at most 62 cycles
less the far side's turnaround (58 cycles with another Crayfish-SB as the far
die). A longer loop can let the restart after a reset resume on a stale beat
(Crayfish-SB interface, section "Reset").

For scan shift ``rst_n`` is held low with ``scan_en`` high. The block offers
nothing on the mesh or the link while ``scan_en`` is high, and the link
restarts after shift.

The block's registers are reached only in band, by config packets from the far
die.

Open misses
===========

Every check stays open until one ``make signoff`` run passes at both levels.
The misses below stand in ``signoff/pending`` under the key given, with their
figure on the current build.

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - key
     - miss and figure
     - run or record
   * - ``crayfish_channel:constrained:inputs``
     - In shift, sign-off's timer gives the 640 registers of each copy behind
       the skid's spare clock gate no clock, since the gate's enable is held
       at 0 there while its test enable is 1. ``scan_in[2]`` is then timed in
       no mode. The project's flat timing with open clock gates times them
       (SI hold +27.6 ps at SS, +8.2 ps at FF).
     - run channel_full of the seventh run of record "``make signoff`` from a
       clean checkout"
   * - ``crayfish_channel:slack:*setup/func/*``
     - The partition alone misses its port budgets by up to 55.1 ps at SS
       behind its late inputs on 199 endpoints, and the staging header
       SRAM's write data by 11.5 ps; -11.6 ps at TT.
     - run channel_full of the seventh run of record "``make signoff`` from a
       clean checkout"
   * - ``flat_timing_setup``
     - Flat timing in ``func`` at SS misses setup by 11.5 ps on the staging
       header SRAM's write data inside each copy. The top keeps every setup
       budget, the westmost copy's link inputs at 799.7 ps of 820 after
       seven threshold swaps on the chain from ``rx_beat``.
     - runs sb_full and channel_full of the seventh run of record "``make
       signoff`` from a clean checkout"
   * - ``make_signoff``
     - ``make signoff`` from a clean checkout ran to its end at commit
       65731b5 with 10 of 18 parts passed: both sign-offs are OPEN on their
       listed misses, and the six flat timing runs fail on the rows of this
       table.
     - record "``make signoff`` from a clean checkout", seventh run
   * - ``partition_hold_budgets``
     - The top does not keep the partition's hold budgets at FF: mesh inputs
       change 27.1 to 35.3 ps after a copy's mean clock against 60 ps, and
       the link inputs of copies 2 to 5 49.8 to 75.5 ps against 80 ps. Hold
       across both levels is met (+3.0 ps at FF).
     - runs sb_full and channel_full of the seventh run of record "``make
       signoff`` from a clean checkout"
   * - ``partition_shift_budgets``
     - In ``shift`` the top uses up to 3,556.8 ps before the partition's
       pins, against the partition's 3,000 ps (30% of the period).
     - runs sb_full and channel_full of the seventh run of record "``make
       signoff`` from a clean checkout"

Three more weaknesses are known and stand in no pending row, since no limit
fails on them. On this build the PHY's clock pin leads the register mean by
161.5 ps, where the plan says about 150, with no delay buffer before it. Sign-off's DRC runs its deck on a sample of the top's windows
(558 of 2,790). The PHY's pin geometry and its RX timing assumption wait for
the PHY owner's confirmation.
