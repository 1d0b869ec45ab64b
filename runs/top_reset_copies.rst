Top, reset copies
=================

This record builds the top on its frozen outline again, from synthesis, with the register copies
of the released reset (section "Reset copies" of the design review) and four flow changes that
the routed top of record "Top routed on the frozen outline" asked for. The partition is that of
build clock_2 (run channel_clock_rec), unchanged but for its timing views. The stages ran in the
work tree of branch ``top-final`` with ``TOP_THREADS=8`` (``make top-final``).

Changes
-------

Partition views without port drivers
  ``write_timing_model`` counts a port's driving cell into every arc from that port, and the
  partition's SDC gives each data input a BUFx2. The views' hold arcs on the mesh inputs were
  therefore shorter by about the driver's delay, and the top's tree stage gave those inputs
  less hold than flat timing found. ``flow/partition/abstract.tcl`` now reads the SDC without its
  ``set_driving_cell`` lines, and stops if it finds none. The partition's database and sign-off
  are untouched.

  ===================================== ================ ================
  view arc                              with the driver  without
  ===================================== ================ ================
  ``mesh_in_valid`` hold, SS (rise)     17.3 ps          80.1 ps
  ``mesh_in_valid`` hold, FF (rise)     34.9 ps          53.6 ps
  ``mesh_in_valid`` setup, SS (rise)    241.3 ps         178.2 ps
  ``link_rx_flit[445]`` hold, SS        75.1 ps          151.7 ps
  ===================================== ================ ================

  Timed against the routed top of the earlier record with these views, the worst mesh input
  hold moved from +4.8 to -10.1 ps at FF and from +76.4 to +31.7 ps at SS; 518 of the 5,128
  mesh input pins missed at FF, 1,763 had less than 15 ps. Flat timing of that top gave -24.9 ps
  (FF) and -8.9 ps (SS), so the views still read 15 ps (FF) and about 40 ps (SS) more hold than
  flat timing did. Part of that difference is flat timing's own (section "Flat timing").

Reset copies in the hub
  The copies of the queues, ``tx_arbiter``, ``tx_beat`` and ``rx_beat`` (indices 0 to 7, 9, 10
  and 11 of ``released_rst_n``) join the hub group in the floorplan and before each placement,
  so that global placement puts each copy among its loads. The copies of ``u_link_restart`` and
  ``u_config_regs`` stay outside the hub with their units.

Grid stacks with four V3 cuts
  Every M2 to M7 stack took 16 M3 tracks (its 24 nm bar and the track it grazes), and the
  route stage left 43 shorts where signal wires crossed such bars in the hub. Each stack's V3
  array now keeps the middle 4 of its 10 cuts, and the V2 array under it follows with 5 or 6
  cuts on the tracks, so the bar takes about 7 tracks::

    VIA34_1_10_58_52_m3 cut V3 cols 4 encl bot 5/0 top 11/0
    VIA23_1_5_36_36_m3  cut V2 cols 5 encl bot 5/0 top 23/3
    VIA23_1_6_36_36_m3  cut V2 cols 6 encl bot 5/0 top 23/3

  V4 keeps its 9 cuts on the same M4. The stack's single V5 cut (11.8 ohm) still dominates its
  path. The drop estimate of ``flow/top/ir.tcl`` on the new grid gives 4.52 mV (0.65%) at the
  PHY's VDD pins and 1.79 mV (0.26%) elsewhere, within the specification's 2%. No estimate
  of the grid with ten V3 cuts on this bump plan was made to compare with.

Margins and repair
  ``TOP_MESH_HOLD_MARGIN`` is 30 ps (was 15), from the 15 ps that flat timing read below the
  views at FF. ``TOP_SCAN_HOLD_MARGIN`` is 16 ps (was 8), since five queue scan hops missed by
  5.6 ps at FF in sign-off with 8. Setup repair on the global routes is on, over every failing
  endpoint (below). The route repair stage runs three passes, and from the second on it also
  removes the wires of every signal net with a pin within 1.5 um of a marker.

Tree stage
----------

::

  cts: hub branch from 371.1 to 394.7 ps with 1 delay buffers, latest partition 403.5
  cts: u_phy/clk from 212.5 to 248.6 ps, target 244.7
  cts: mesh hold round 1, 3221 ports short of 30 ps, 3221 delay cells in all
  cts: mesh hold round 2, 0 ports short of 30 ps, 3221 delay cells in all
  cts: scan hops between leaves from 10519 to 1695
  insertion 432.4 ps at most, skew 68.4 ps, rx_beat +21.8, tx_beat +16.8, PHY pin -138.5 against the hub

Before repair, setup was -68.6 ps (``u_link_restart/_775_/D``) and hold -73.8 ps
(``u_phy/tx_beat[147]``). Repair took setup to +0.6 ps and inserted 2,310 functional and 1,777
scan hold cells (867 and 465 before). The reset no longer leads the list: the copies each drive
one group.

Global route
------------

The global route had no overflow (both directions). On its wires setup was -98.9 ps, TNS -6,290
ps, over 192 endpoints, which the tree stage's placement parasitics had read as met::

  g_queue[0].u_queue/g_entry[3].u_gate/u_icg/ENA   -98.9 ps
  u_config_regs/_8603_/D                           -83.3 ps
  g_queue[0].u_queue/_4057_/D                      -77.0 ps
  u_link_restart/_775_/D                           -76.3 ps
  u_channel_0/link_clear                           -54.7 ps

The worst path starts at partition 0's ``link_tx_valid``, whose view gives 448.5 ps from clk at
the 27.6 fF of its first wire, runs through five BUFx12f repeaters across the band (70 to 77 ps
each) and ends in an AND4x1 (115 ps) on a queue's clock gate enable, whose setup is 85 ps. A
first route without setup repair was stopped at its first detailed round, and the stage now
repairs setup on the global routes::

  Iter  | Removed | Resized | Inserted |    WNS  |  StTNS |  EnTNS | Viol
      0 |       0 |       0 |        0 | -98.871 | -1948.0 | -6134.9 | 192
  final |       9 |     197 |        9 | -13.870 |   -12.1 |   -40.7 |   4

It resized 197 cells (164 of them to a faster threshold) and took three minutes. Hold on the
global routes was -17.0 ps.

Flat timing with whole edge nets
--------------------------------

Flat timing read the partition's SPEF once for each copy under its instance path and the top's
SPEF after it. OpenSTA keeps the parasitics of the driver's net, so a net that crosses a
partition edge carried only the top's part, and 16,484 drivers were partly annotated. A mesh
input lost about 26 fF: the top's port buffer ``input212`` drove 0.7 fF in flat timing (13.0 ps,
slew 5.5 ps at FF) and 27.5 fF in the top's analysis with the views (48.3 ps), and the
partition's SPEF holds 26.16 fF on that net. Flat timing was thus optimistic for setup and
pessimistic for hold at every partition edge.

``scripts/flat_stitch.py`` now joins each copy's port nets to the top's nets before timing. The
partition's port node becomes the top's pin node, its subnodes are renumbered per copy and its
pins get full paths, and the rest of the partition's SPEF is still read once per copy. The two
files name the far node of a coupling capacitor differently, and OpenSTA drops a grounded
coupling capacitor at a pin inside a partition, so each partition-side coupling capacitor is
grounded on its own node (547,928 of them). The run fails if any driver stays partly annotated,
and the stitcher refuses a partition pin that joins no top net (``make flat-stitch-bad``, a CI
part)::

  FAIL stitch: port net link_tx_credit of u_channel_1 joins no top net: no pin u_channel_1:link_tx_credit in tests/cases/flat_stitch_top.spef

On the routed top of record "Top routed on the frozen outline" (sign-off run sb_full of that
record, partition run channel_clock_rec) it joined 16,784 port nets into 16,484 top nets and
added 69.4 pF of partition wire; no driver is partly annotated afterwards.

========== ================================== ================================== ============================ ==========================
flat run   setup before                       setup after                        hold before                  hold after
========== ================================== ================================== ============================ ==========================
func SS    -122.6 ps, TNS -8,275.9, 206       -122.6 ps, TNS -8,738.8, 221       -8.9 ps, 555 endpoints       +4.4 ps
func FF    +201.1 ps                          +201.1 ps                          -24.9 ps, 2,335 endpoints    -5.6 ps, 5 endpoints
shift SS   +6,264.9 ps                        +6,199.4 ps                        +4.4 ps                      +4.4 ps
shift FF   +6,528.6 ps                        +6,461.9 ps                        -14.4 ps, 763 endpoints      -5.6 ps, 5 endpoints
========== ================================== ================================== ============================ ==========================

The flat hold misses at the mesh inputs were the lost wire: the worst mesh input hold at FF is
now +10.2 ps, and the five endpoints left are the queue scan inputs that the top's own sign-off
reports (``g_queue[3].u_queue/_4346_`` to ``g_queue[1].u_queue/_4427_/SI``). The run now shows
setup misses on the link edge of ``u_channel_0`` and ``u_channel_7`` that it hid before, down to
-73.0 ps from ``u_link_restart`` to ``u_channel_7``'s clock gate. Skew falls from 77.8 to 67.8 ps,
since the partitions' clock pins now carry their side of the clock net (mean arrival 410.0 to
425.8 ps). Each corner took 12 to 14 s to stitch and about two minutes in OpenSTA.

So the mesh input hold margin of 30 ps above rests on a gap that was mostly flat timing's own.
With whole edge nets the earlier top met mesh input hold at FF by 10.2 ps on the views with
drivers and 15 ps of margin, and the margin can come down in the next pass.

Hand-off views
--------------

The FF view gave a latest clock tree path below its earliest (132.9 against 152.8 ps), and TT
did too. ``write_timing_model`` picks the latest sink by its whole latency, which for a partition
adds its own tree, but writes only the top's part of it::

            139.5 network latency u_channel_3/clk
      0.0   152.2 internal clock latency

At SS the latest sink is a top register, so the figure was right there. ``flow/top/abstract.tcl``
now writes the four figures from ``report_clock_latency`` with internal latency and no derates,
and the block's views carry no driving cell on any port, since the chip drives the pins with its
own cells.

The mesh input setup figures split by channel because the check paired each channel's worst
view arc with its worst flat slack, which are different ports in channels 0, 1 and 7. The check
now compares the same partition port across the eight channels, at the port with the worst flat
slack and at the one with the worst view arc. On the earlier routed top:

================================ ================================ ==========================
item                             before                           after
================================ ================================ ==========================
SS mesh input setup              126.9 ps                         6.7 ps
FF clock insertion               152.8 to 132.9 ps                152.8 to 285.1 ps
FF mesh input setup              67.2 ps                          5.3 ps
check                            23 of 26                         26 of 26
================================ ================================ ==========================

That check ran against flat timing before the edge nets were stitched. The check looks at two
ports a measure, so a fault confined to a third port would pass it.

Route and route repair
----------------------

Detailed routing ran rounds 0 to 7 with 8 threads::

  rounds 0 to 7: 32,760  6,461  5,204  196  35  10  9  9 violations

Of the 9 left, 5 are M3 shorts between a signal wire and a stack's bar in the hub (43 with the
ten-cut stacks of the earlier record), and 4 are M2 end-of-line markers between two nets of
``g_queue[1]`` next to one of them. The route repair stage's first pass routed the 6 nets again
and ended clean, so the second and third passes did not run::

  route_fix: pass 1, 9 markers on 6 signal nets
  rounds 0 to 6: 171  69  67  17  16  16  0 violations
  route_fix: pass 2, 0 markers on 0 signal nets
  route_fix: 0 markers left

The route stage took 90 minutes and the repair stage 55, most of it the router's start on the
whole design.

Routed timing
-------------

The final stage's report, on its own extraction in mode func::

  slow setup worst slack -57.2 ps
  slow hold worst slack -15.1 ps
  fast setup worst slack 272.9 ps
  fast hold worst slack 3.2 ps
  tns max -159.0
  tns min -1893.3

================================== ============================ ============================
final stage, func                  earlier record (a044dd3)     this run
================================== ============================ ============================
setup, SS                          -122.6 ps (reset chain)      -57.2 ps (10 endpoints)
hold, SS                           +4.4 ps                      -15.1 ps (``u_rx_beat``)
hold, FF                           -5.6 ps (5 scan inputs)      +3.2 ps
router markers after repair        7                            0
================================== ============================ ============================

The reset copies took the reset chain off the list. The setup misses left are the link edge of
the outer channels, from ``rx_beat`` into ``u_channel_0`` (-57.2 ps at ``link_rx_lane[8]``),
``link_rx_flit[487]`` (-30.8 ps), ``u_channel_7/link_clear`` (-27.0 ps) and three
``u_tx_arbiter`` registers (-9.6 ps at most). The worst starts at a ``u_rx_beat`` register
clocked at 464.8 ps, 77 ps after the hub's mean at the tree stage, and drives four BUFx16f
repeaters across the band (73 to 129 ps each) behind an INVx4 that takes 106 ps::

  464.8  u_rx_beat/_1675_/CLK
  619.3  u_rx_beat/_1675_/QN        154.4
  725.4  u_rx_beat/_0577_/Y INVx4   106.1
  1116.6 wire15450 .. wire15447     four BUFx16f
  1162.1 u_channel_0/link_rx_lane[8]
  slack -57.2 ps against u_channel_0/clk at 170.3 ps plus the view's setup

The hold misses at SS are the PHY's receive outputs into ``u_rx_beat``'s registers
(``u_phy`` to ``u_rx_beat/_1676_/D``, -15.1 ps), about 200 endpoints.

Sign-off of the routed top
--------------------------

``signoff run signoff/crayfish_sb.toml --record -j 12 --out build/signoff/sb_full`` on the final
database of the route repair stage took 76 minutes, the first whole top sign-off since the
fifth pass (4 hours 9 minutes at ``-j 2``)::

  FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 3 pins over; worst u_tx_beat/_07882_/A2 0.3345 ns (at most 0.32)
  OPEN  slack        27 of 30 items passed
        fail setup/func/SS: -0.057166 ns, u_rx_beat/_1675_/QN to u_channel_0/link_rx_lane[8]; 10 of 34722 endpoints miss
        fail hold/func/SS: -0.015112 ns, u_phy/rx_beat[521] to u_rx_beat/_1676_/D; 306 of 34721 endpoints miss
        fail hold/shift/SS: the same
  FAIL  routing      6 of 7 items passed
        fail pending/*: nothing fails under the pending row crayfish_sb:routing: remove the row
  FAIL  levels       0 of 1 items passed
        fail crayfish_channel: build/signoff/channel_full/report.json says PASS, but changed since: rtl/reset_sync.sv, rtl/crayfish_sb.sv
  FAIL  record       0 of 1 items passed
        fail pending/*: nothing fails under the pending row crayfish_sb:record: remove the row
  SIGNOFF FAIL crayfish_sb (not signed off): 24 passed; failed: routing, electrical, levels, record; open: slack

Routing passes with no router violation and no short, so its pending row is removed, and so is
the record's, since this run wrote its figures to ``runs/signoff.csv``. The partition's sign-off
predates the reset copies, whose files its bench also reads, so it was run again at this RTL
(section "Partition sign-off at this RTL"). The DRC deck passes on the stacks of four V3 cuts,
and so do lvs, grid, ir, power, clocks, sdc, constrained, exceptions, gatesim, mutants, equiv and
rtl.

========================== ====================================== ======================================
figure (sign-off)          fifth pass, first outlines             this run, frozen outline
========================== ====================================== ======================================
setup, SS                  -162.0 ps                              -57.2 ps, 10 endpoints
hold                       -12.3 ps (SS)                          -15.1 ps (SS), 306 endpoints; FF +3.2 ps
router violations          6 M3 spacings                          0
static drop                VDD 1.66%, VSS 1.11%                   1.15% (8.0 mV)
clock latency, skew        (not comparable)                       405.0 ps, 54.9 ps
power                      (not comparable)                       399.1 mW, 362.6 mW of it in macros
========================== ====================================== ======================================

The ECO's parasitics
--------------------

The ECO stage (``flow/top/eco.tcl``) read the SPEF of its own extraction with the slash as the
divider. A name that holds a slash, as every net of a kept module does, was then looked for as
a hierarchical path, and the reader missed it: on this database the stage read setup +7.7 ps
and hold -12.7 ps on 60 endpoints, where sign-off read -57.2 and -15.1 ps on 306. The final
stage had met the same fault before and reads its SPEF with a bar as the divider. The ECO's
extraction now makes the names plain as the final stage does (``flow/top/names.tcl``), the ECO
reads the database written there and its SPEF with the bar, and it stops if any driver is
unannotated::

  extract: 3221 nets renamed after the cells that drive them
  extract: 2790 escaped names made plain
  Found 0 unannotated drivers.
  Found 0 partially unannotated drivers.
  eco: before
  worst slack max -57.4
  worst slack min -15.1

Every earlier ECO run timed the hub's kept modules without their wires in the same way, which may
be part of why they changed so many cells (1,960 in the fifth pass).

Partition sign-off at this RTL
------------------------------

The top's ``levels`` check refused the partition's run channel_clock_rec, since the partition's
bench also reads ``rtl/reset_sync.sv`` and ``rtl/crayfish_sb.sv``. The same partition, unchanged,
was signed off again at this RTL (``signoff run signoff/crayfish_channel.toml --record -j 4``,
run channel_reset_rec)::

  SIGNOFF PASS crayfish_channel: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its figures are those of channel_clock_rec: setup +18.9 ps, hold +4.4 ps, 2,422.8 um² of cells.
The top's sign-off above ran before it and has not been run again, so its ``levels`` item still
reads the earlier partition run.

Own checks
----------

On sign-off's netlists and parasitics of this top (run sb_full) and of the partition:

=========================== ======================================== ======================================
check                       earlier record (a044dd3)                 this run
=========================== ======================================== ======================================
flat func SS                setup -122.6, hold -8.9 ps (halved nets) setup -124.1 ps (63), hold -15.1 ps (306)
flat func FF                hold -24.9 ps (halved nets)              PASS, setup +263.9, hold +3.2 ps
flat shift SS               PASS                                     hold -15.1 ps (306), setup +6,215.3 ps
flat shift FF               hold -14.4 ps (halved nets)              PASS, hold +3.2 ps
insertion, skew             463.1 ps, 77.8 ps                        466.3 ps, 72.6 ps (PASS)
PHY clock pin               -159.8 ps from the register mean         -168.6 ps (planned about -150)
SLVT share                  4.0%                                     4.0% (top 2.6%, partition 4.7%)
widest channel              10.03 um                                 10.03 um
scan shift, 40 chains       PASS                                     PASS, 4,084 cycles
drop at the PHY's pins      0.58% VDD, 0.74% VSS (fifth pass)        0.65% VDD, 0.96% VSS
=========================== ======================================== ======================================

Flat timing at SS finds what sign-off finds and two things it does not. The link inputs of the
outer channels miss by more than the views say, since the flat path runs on into the partition
(``u_rx_beat/_1675_`` to ``u_channel_0/u_rx_lanes/_1586_/D``, -124.1 ps; ``u_channel_1`` -41.8 ps,
``u_channel_7`` -43.9 ps). The mesh inputs of seven partitions miss setup by 7.7 to 18.8 ps: their
outside now holds the port buffer, the mesh hold delay cells of the 30 ps margin and the
partition's own wire, 751.7 to 765.9 ps of the cycle where the specification gives 350, and
their hold at SS is 65.7 to 70.8 ps. The partition views without a driver read these setup arcs
63 ps shorter than before, so sign-off does not see them.

============ ================= ================= ======================
partition    link inputs (ps)  link outputs (ps) mesh inputs (ps)
============ ================= ================= ======================
u_channel_0  860.2, -124.1     584.6, +102.6     765.7, -10.2
u_channel_1  735.1, -41.8      645.7, +52.7      751.7, -13.6
u_channel_2  625.6, +54.3      455.0, +198.0     760.4, -18.8
u_channel_3  495.7, +187.3     420.1, +270.2     758.7, -17.0
u_channel_4  426.6, +271.4     393.9, +256.1     757.4, -7.7
u_channel_5  566.3, +156.1     418.9, +258.4     763.6, +2.4
u_channel_6  700.7, +23.8      547.3, +145.9     765.9, -18.2
u_channel_7  800.7, -43.9      660.6, +24.2      754.5, +14.5
============ ================= ================= ======================

Each cell gives how much of the cycle the top uses outside the partition, against 500 ps on the
link side and 350 ps on the mesh side, and the flat setup slack at SS.

What this run decided
---------------------

* The reset copies removed the reset chain: setup at SS went from -122.6 to -57.2 ps in
  sign-off, and from 218 to 10 failing endpoints.
* Stacks of four V3 cuts took the route stage's M3 shorts from 43 to 5, and the route repair
  stage left none. Sign-off's routing and DRC pass.
* The 30 ps mesh hold margin was too much. It rested on flat timing that had lost the
  partitions' side of each edge net, and it costs the mesh inputs their setup in flat timing.
  The next pass goes back to 15 ps or less.
* Still open: the outer channels' link inputs (-57.2 ps in sign-off, -124.1 ps flat), the PHY's
  receive outputs into ``u_rx_beat`` (hold -15.1 ps at SS on 306 endpoints, met at the tree
  stage with 20 ps), three slew pins in ``u_tx_beat`` and the mesh input setup in flat timing.
  ``u_rx_beat``'s registers are clocked 456.5 ps on average, 30 ps after the register mean, which
  costs both the link setup that starts there and the hold of the PHY paths that end there.

Hand-off views of this build
----------------------------

``make handoff`` on this build first stopped at the Liberty files: the outputs that a large
buffer drives have load tables from 11.52 fF up, and the check refused to read a table that does
not span its 4 fF load. It now extends a table along its end segment, as a timer does, and its
bad case still names all six faults. The check then passes 24 of 26 items::

  PASS SS clock insertion: view 226.1 to 429.1 ps, flat 227.0 to 466.3 ps at derates 0.95 and 1.05
  PASS FF clock insertion: view 155.2 to 282.2 ps, flat 153.3 to 304.2 ps
  FAIL SS mesh input setup: ... within 35.5 ps (at most 10) at mesh_in_data[186] and mesh_in_valid
  FAIL SS mesh input hold: ... within 20.9 ps (at most 10) at mesh_in_data[80]
  PASS FF mesh input setup, FF mesh input hold, and the mesh outputs at both corners (0.5 to 6.1 ps)
  handoff_check: FAIL, 24 of 26 checks pass, tolerance 10 ps

The two misses are the mesh inputs at SS, where the channels differ by up to 35.5 ps between the
view and flat timing. Only some channels' inputs have a hold delay cell behind the port buffer,
and the view's input arcs are scalar, for a sharp edge at the pin, while flat timing sees each
channel's own slew. This has not been traced further; the views of this build are not fit for
hand-off at SS on the mesh inputs.

ECO on the routed top
---------------------

With its parasitics read as sign-off reads them, the ECO stage (``make top-eco TOP_ECO=1
TOP_THREADS=4``, hold margin 4 ps) was meant to start from the route repair's database. It
started from the route stage's own, with its 9 markers: ``mk/top.mk`` chose the database before
it set ``TOP_ROUTE_FIX``, which was still empty there (found and fixed in record "Top ECO on the
PHY clock")::

  eco: before: setup -57.4 ps, hold -15.1 ps, TNS -312.5 ps
  eco: after slew and setup repair: setup +0.9 ps (flow mode), 1 slew net buffered
  Inserted 373 hold buffers.
  eco: 409 cells new, resized or moved
  eco: wires removed from 443 nets, 819 nets to route, 79909 keep their wires

Its detailed routing went from 6,922 violations in round 0 to 806 in round 1, then stopped in
round 2 at a pin without an access point on a cell the ECO had not touched
(``g_queue[6].u_queue/_4203_/SI``, DRT-1231). The stage removed that cell's wires and started
the router again, whose round 0 read 7,463. We stopped it there, 80 minutes in, since its end
and a sign-off of its result did not fit in the time left. The first attempt of the same stage
had been killed by the kernel for memory while sign-off ran beside it. ``TOP_ECO`` stays 0, and
whether the stage converges on this database is open. Its setup and hold figures above are the
flow's, on the ECO's own extraction before routing, and nothing of it was signed off.
