Top power grid on the bump plan
===============================

The first grid (``top_pdn_01.rst``) read 7.2% at the PHY supply pins against 2%. This record
covers the bump plan (``scripts/bump_plan.py``), the grid rebuilt on it (``flow/top/pdn.tcl``) and
the drop estimate (``flow/top/ir.tcl``), which now feeds the grid exactly as sign-off's ``ir`` check
does. Every figure here is an estimate on ``pdn.odb``: the partitions and the PHY draw fixed
currents and the top's own cells draw nothing. Sign-off's figure on the routed top is still to come.

What was wrong
--------------

Three things made the first figures pessimistic or wrong, apart from the grid itself.

1. Half of M9 was missing. pdngen drops a strap of 1 um or more whose gap to the next strap is
   narrower than the strap. The first grid asked for 24 straps of 1.6 um in each 50 um and got 12,
   so M9 was 38% metal, not 77%. A trial of 2 um straps at 16 in 50 um kept only one net::

       [WARNING PDN-0213] No shapes were created for net VDD.

   Trials of other widths kept every strap only where the gap was at least the width (1 um straps
   with 1.08 um gaps, 1.8 um with 2.05 um). The deck's own limits are 2 um width and 1 um spacing.

2. PSM models the PHY as its pin shapes. It gives each supply pin shape one node at its centre, ties
   those nodes to the instance, and draws the instance's current through them. With one rectangle
   a strap, the PHY's 60 mA went to seven points on a line down its middle. Re-run with sign-off's
   sheet resistances (0.401 ohm a square on M7 to M9, 6.3 ohm a V8 cut), the first grid read::

       Worstcase IR drop: 7.57e-02 V
       Percentage drop  : 10.82 %

   all of it at ``u_phy``. The 126 small loads that the first record spread over the PHY did not
   change that model: their pins sit on the PHY's pin shapes and are tied through them, so every
   load read the same voltage. The estimate now uses only the PHY instance, as sign-off does.

3. Sign-off counts the PHY twice. Its ``power`` check adds ``macro_mw`` to whatever the timer
   reports for the instance, and the PHY's Liberty carried the same 60 mA as leakage (42 mW at
   0.70 V). The Liberty now gives timing only, and the locked 42 mW is the PHY's only power.

Grid and bumps
--------------

M8 straps are 2 um wide and alternate VDD and VSS every 5 um, in phase with the PHY's own M8
supply straps, which the script reads from the PHY's pins. pdngen stops the core straps about
7 um short of the PHY, so a short M8 piece on each end of every PHY supply strap reaches back across
the keep-out to the core strap of the same net. M9 has 24 straps of 1 um in each 50 um, eight
under each bump column of one net and the rest mixed, so that the border pads have straps of both
nets under them. M7 and the rails are unchanged.

The bump plan keeps the chip grid (VSS at x and y = 50i, VDD at 25 + 50i) and lines the keep-out
border on three sides with bumps at 25 um pitch. The north row's pads have their south edges on
the PHY's north edge, so they sit across the keep-out border. The west and east rows are centred on
the border and start with VSS at the north corner, because the PHY's six VSS straps each carry more
current than its seven VDD straps. Grid bumps within 4 um of a border pad are left out. On the
880.1 x 307.5 um outline that gives 99 VDD and 88 VSS bumps.

Each bump feeds the straps of its net under its pad at up to five points, 3.5 um apart, kept 10 um
inside the core and off the two straps that cross the PHY's west and east edges (pdngen starts
those above the keep-out). The generator writes the points to ``flow/top/bumps.tcl`` for the
estimate and to ``signoff/crayfish_sb.bumps.toml`` as ``power.sources``, 3,905 for VDD and 3,419
for VSS. A point off every strap stops the analysis::

    [WARNING PSM-0038] Unconnected shape on net VDD at (529.708um, 70.500um) - (530.708um, 71.500um), layer: M9.
    [ERROR PSM-0069] Check connectivity failed on VDD.

``make bumps-check`` compares the committed files with the generator, and failed as it should on
a bump moved by 1 um in ``flow/top/bumps.tcl``.

The PHY's LEF now writes each supply strap as 36 abutting pieces of 5 um. The metal is the same,
but PSM then draws the PHY's current over its whole footprint instead of seven points.

Steps
-----

The steps were run on a database that holds only the PHY and the M8 and M9 grid on the top's
outline (about 2 minutes a run), then once on the full grid from a fresh floorplan.

================================================= ============ ============
PHY supply pins, PHY alone                        VDD          VSS
================================================= ============ ============
pins in 10 um pieces, north row outside           12.5 mV      13.9 mV
pins in 5 um pieces                               11.2 mV      12.7 mV
north row across the border, five points a strap  7.6 mV       10.8 mV
west and east rows starting with VSS              7.9 mV       10.1 mV
================================================= ============ ============

Result
------

The full grid (7.5 minutes in pdngen, 5 minutes a net in PSM, 2 threads)::

    pdn: 99 VDD and 88 VSS bumps
    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.
    macro power: PHY 42.0 mW, each partition 22.8 mW
    bump points: 7324
    VDD: PHY pins 3.95 mV (0.56%), elsewhere 7.19 mV (1.03%) at u_channel_0 (59.1750, 236.0670)
    VSS: PHY pins 5.05 mV (0.72%), elsewhere 8.60 mV (1.23%) at u_channel_2 (276.9030, 235.6830)

====================================== ================== ================== =========
static drop, typical corner, 0.70 V    first grid         this grid          limit
====================================== ================== ================== =========
PHY supply pins, VDD                   75.7 mV (10.82%)   3.95 mV (0.56%)    2.0%
PHY supply pins, VSS                   not run            5.05 mV (0.72%)    2.0%
worst elsewhere, VDD                   8.5 mV (1.21%)     7.19 mV (1.03%)    2.0%
worst elsewhere, VSS                   not run            8.60 mV (1.23%)    2.0%
====================================== ================== ================== =========

Both rails hold the top's 2% share with margin, and the PHY's pins read better than the
partitions, because the border rows feed its M8 straps from three sides.

PHY power on the routed top
---------------------------

Sign-off's ``power`` check on the routed top of the fourth ``make signoff`` run (run sb_full,
commit 0c2e648, record "``make signoff`` from a clean checkout") counts the PHY once. The views
there are the ones that ``scripts/phy_views.py`` writes now (``make views-check``: "4 views match
the generator"). The timer's line for the instance in ``power/instances.tsv`` has no internal or
leakage power, only 0.59 mW of switching on the nets that its RX pins drive::

  u_phy   d2d_phy   0.0   0.0005924578872509301   0.0   0.0005924578872509301

The check adds the locked ``macro_mw`` of 42 mW to that, and its macro figure is the eight
partitions at 40.17 mW each, the PHY's 42.0 mW and those 0.59 mW:

================================== ============= ====================
figure, run sb_full                value         of which the PHY
================================== ============= ====================
``macro_power_mw``                 363.97 mW     42.59 mW
``power_mw``                       401.22 mW     42.59 mW
================================== ============= ====================

With the Liberty's former 42 mW of leakage the PHY would have counted 84.6 mW. The power check was
not run again here, since none of its inputs changed.

Open
----

- Sign-off's ``ir`` on the routed top, with the workload's power, is still to run
  (``make signoff-ir``, which also runs ``scripts/ir_phy_pins.py`` on its voltage files).
- The top's own cells drew no current here. The hub sits north of the PHY and shares its bumps.
- The drop at the PHY assumes that the PHY's own grid ties its supply pieces together, as PSM and
  sign-off take a macro. A PHY that draws its current evenly and has no grid of its own would read
  more. Its data sheet says nothing of it.
- DRC of the grid runs only in sign-off's ``drc`` on the final GDS.
