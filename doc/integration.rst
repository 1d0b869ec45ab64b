===============================
Crayfish-SB integration notes
===============================

Crayfish-SB is a hard block of the compute die that carries atomic 64-byte
stores between eight mesh stops and the die-to-die PHY. It contains the PHY
macro, so the chip sees only its mesh, clock, reset and scan ports and its
supply bumps. The compute die carries four copies of the block, which share
nothing. These notes give what the chip team needs to place and time it. The
ports and the protocol are specified in the Crayfish-SB interface document,
and sizes and budgets in the Crayfish-SB specification.

Views
=====

``make handoff`` builds the views from the routed database of each level.

=================================== ==========================================
view                                content
=================================== ==========================================
GDS                                 the block with its partitions, and the PHY
                                    as a placed instance
LEF                                 abstract of the block, pins and
                                    obstructions
Liberty                             timing views at the slow, typical and fast
                                    corners
netlist                             Verilog of the block and the partition
SPEF                                parasitics of each level at each corner
SDC                                 one file for each mode, ``func`` and
                                    ``shift``
PHY views                           LEF and Liberty of ``d2d_phy`` as we wrote
                                    them
partition budgets                   port budgets of ``crayfish_channel``
flat timing                         setup and hold across both levels with
                                    extracted parasitics
=================================== ==========================================

The Liberty views are written one corner a session, from an SDC without a
driving cell on ``clk``. Figures that rest on the fakeram7 memories, whose
views have one typical corner, are estimates.

Placement and pins
==================

The block is a rectangle of 880.128 x 307.530 um at its first placement,
down from the first cut of 970 x 310 um, and its size freezes with the RTL. Its south edge is the die edge,
with the PHY at the centre of it.

========= ==================================================================
edge      pins
========= ==================================================================
north     mesh ports of each channel over its partition, on M3 and M5,
          with channel 0 at the west end, and ``clk`` and ``rst_n`` in the
          channel between partitions 3 and 4
west      scan ports in the band, shared with the east edge
east      scan ports in the band, shared with the west edge
south     none (die edge and PHY)
========= ==================================================================

The block routes signals on M1 to M7, and M8 and M9 carry power only.

Clock and timing
================

The clock enters at ``clk`` and reaches every flop, SRAM and the PHY's sampling
point within 595 ps at the slow corner, with at most 100 ps of skew inside the
block. That insertion matches the neighbouring mesh tiles, so the chip drives
``clk`` from the same level of its tree as those tiles. The block has one clock
and two modes, ``func`` at 943 ps and ``shift`` at 10 ns.

The mesh ports are timed with 350 ps of input and output delay outside the
block. Both ends are registered inside it (the ingress skid and the egress
register), behind a strip of port buffers along the north edge.

PHY views
=========

We wrote the PHY's views from its data sheet (``scripts/phy_views.py`` writes
the LEF and the Liberty at the slow, typical and fast corners). The LEF is 180
x 70 um with signal pins on M5 and M6 along its north edge, obstructions on M1
to M7 over the whole macro, a 10 um placement keep-out, and ``VDD`` and ``VSS``
pins on M8 inside its footprint. The M6 pins are 0.080 um wide and centred
on the top's M7 tracks (x = 0.016 + k * 0.064 um from the macro's origin, which
the floorplan puts on a 0.576 um grid), and M7's obstruction stops 0.2 um short
of the north edge for the via onto them. The router found no access point on M6
pins of M6's own width, and a via off the pin's centre left an M6 shape that is
not a rectangle, which M6 forbids. The PHY's owner should confirm that its
layout allows these pins and the opening in M7.

The Liberty has TX pins with 120 ps setup and 25 ps hold against the clock pin
plus 150 ps, and RX pins valid 260 ps after the clock pin. The PHY draws 60 mA
from the core supply.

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

For scan shift ``rst_n`` is held low with ``scan_en`` high. The block offers
nothing on the mesh or the link while ``scan_en`` is high, and the link
restarts after shift.

The block's registers are reached only in band, by config packets from the far
die.

Power
=====

The chip's VDD and VSS bumps each sit on a 50 um grid, offset by 25 um, as
16 um pads on M9. There are none over the PHY, because its own bumps are
there. The block adds a row of VDD and VSS bumps at 25 um pitch along the
PHY's keep-out border on its north, east and west sides. M9 over the PHY is
nearly solid, alternating VDD and VSS. The block's M8 and M9 grid connects to
these bumps.

The block holds its static IR drop to 3% of each rail from its bumps, shared
as 1.0% inside a partition and 2.0% at the top, and 2% at the PHY supply
pins.

Open items
==========

The block is not signed off. Every check stays open until one sign-off run
(``make signoff``) passes at both levels. Until then the open items stand in
``signoff/pending`` with their figures, and the run records in ``runs/`` give
what was run and what was not. The clock tree, routed timing, flat timing, the
power grid's IR drop, and DRC and LVS are not signed off yet.
