Own sign-off checks
===================

The ``signoff`` command times each level alone, so it does not see paths across the partition
edge, the clock arrival inside the partitions as seen from the top's ``clk`` port, or the cells of
both levels together. Four short scripts cover what the specification asks beyond it. They are
written for the routed outputs of both levels and have so far run only on the placed databases,
so every figure below is from placement and none of it judges the design.

================================== ================================================ ===================
script                             what it measures                                 limit
================================== ================================================ ===================
``scripts/flat_timing.py``         setup and hold over both levels in OpenSTA, one  WNS at least 0 ps
(with ``flat_timing.tcl``)         corner and one mode a session, the worst paths,
                                   and the slack and arrival at every partition
                                   port group of every copy
``scripts/clock_insertion.py``     clock arrival at every register, SRAM and the    595 ps insertion,
                                   PHY's sampling point, from the flat run at SS    100 ps skew
``scripts/slvt_share.py``          SLVT cells at each level and over the block      25% of cells
                                   (top plus eight partitions)
``scripts/partition_channels.py``  gaps between neighbouring partitions in the      12 um
                                   top database
================================== ================================================ ===================

How they run
------------

``make signoff`` builds the partition stage by stage to its final database and abstract (8
threads), then the top to its final database (12 threads). Beside the top's build it runs
``signoff run`` for the channel (``build/signoff/channel_full``), the partition's scan shift
simulation and ``scripts/partition_utilization.py`` on the routed partition. Once both are done
it runs ``signoff run`` for the top (``build/signoff/sb_full``), and then the scripts: flat timing
in ``func`` and ``shift`` at SS and FF, insertion and skew, SLVT share, channels, the top's scan
shift simulation and the drop at the PHY supply pins. At most three parts run at once
(``SIGNOFF_SIDE``), a failed part stops none of the others, and ``build/signoff_summary.txt``
gives each outcome with its time and figure lines. The target fails unless every part passes, and
a sign-off run counts as passed only on SIGNOFF PASS.

The flat session reads the kit's Liberty at one corner, the SRAM views, the PHY's view, the
partition netlist once and the top netlist, links ``crayfish_sb``, reads the partition's SPEF
onto each copy with ``read_spef -path u_channel_N`` and then the top's SPEF. It sources
``flow/top/crayfish_sb.sdc`` as sign-off does (``clock_tree_built`` set, so ports count from the
registers' mean clock arrival) and propagates the clock. The 5% derates and the uncertainty come
from that SDC. The script reads them back from ``write_sdc`` and fails when a derate is missing,
the uncertainty is below 28 ps and 8 ps, or the period is above the limit in the top's locked
limits.

Decisions
---------

These are choices that the documents leave open.

* The netlists for the flat run are the ones that sign-off writes next to its SPEF
  (``layout/final.v`` in each run folder), so that every name in the SPEF matches. Sign-off writes
  a flat layout's SPEF with ``*DIVIDER |``. OpenSTA joins a ``-path`` to a name only with ``/``,
  so the script reads a copy with the divider changed (names with a slash are still found).
* The timer reported 16,449 drivers as partly annotated: the nets that cross a partition edge,
  each SPEF covering its own side. OpenSTA kept only the top's side, so a mesh input lost about
  26 fF of partition wire. Since record "Top, reset copies" the run joins each copy's port nets
  to the top's nets first (``scripts/flat_stitch.py``) and fails if any driver stays partly
  annotated. The partition side's coupling is grounded on its own node. The joined nets have not
  been compared with a flat extraction.
* In ``shift`` the top SDC holds ``scan_en`` at 1. OpenSTA then passes no clock edge through an
  ICG whose test enable is constant, and 38,232 of 39,771 clock pins had no clock. The flat run
  in ``shift`` at first moved the case analysis from the port to the SE pins of the scan flops.
  That left ``scan_en`` free and gave shift a setup of -1,188.9 ps on paths that no mode has. It
  now keeps the hold on the port and reads the ICG's falling clock arc without its condition, as
  sign-off does (record "Flat timing in shift, and the partition port budgets").
* Insertion is the late arrival at the slow corner with the 5% derate, since that is what setup
  sees. The PHY samples 150 ps after its pin, so its sampling point is its pin's arrival plus
  150 ps, and this point joins the registers and SRAMs in the 595 ps and 100 ps checks. The
  pin's offset from the register mean is reported (planned about -150 ps) and judged only through
  those two limits.
* The SLVT share counts standard cells only. Taps, fill and decap, the SRAMs, the PHY and the
  partition instances are left out.
* Channels are judged between neighbours. The gaps to the die edges are reported, since the
  specification bounds only the channels between partitions.
* The routed partition utilization is measured and printed, not judged, because 54% is the
  planned value and not a bound.
* The port-budget table is reported, not judged. For each copy and each port group (mesh side
  and link side, inputs and outputs) it gives the worst setup and hold slack at the leaf pins
  next to the ports, the latest arrival, the mean clock arrival at that copy's registers, and how
  much of the period the top uses outside the partition, next to the budget in the partition's
  sign-off configuration.

Placed figures
--------------

Inputs were ``build/partition/place.odb`` and ``build/top/place.odb``, written as netlists with
parasitics estimated from placement (``make own-checks-placed``). Neither level has a clock
tree, so timing ran with an ideal clock. The same databases with a propagated clock put the whole
clock on one unbuffered net (7,281 ps at the PHY pin, 12,381 ps at the farthest register), which
shows only that the insertion script reads the arrivals.

================================== ============ ============ ============
flat run (placed, estimated RC)    func SS      func FF      shift SS
================================== ============ ============ ============
setup WNS                          -171.6 ps    +290.0 ps    +1,860.9 ps
setup TNS                          -925.8 ps    0            0
hold WNS                           -111.8 ps    -146.5 ps    -111.8 ps
================================== ============ ============ ============

The worst setup path runs from ``u_channel_0/u_tx_stream`` out of ``link_tx_kind[1]``, through
five repeaters across the band, through the top's glue logic and on to ``u_link_restart``. The
top's own placement timing, against the partition abstract, has no path worse than -27.1 ps, so
the abstract is at least 145 ps more hopeful than the flat netlist on this path. The twenty worst
hold paths all end at the PHY's TX pins, which the tree is to clock 150 ps early.

The port groups at SS show where the partition budgets and the flat timing part:

=========== ====================== ======================= ===============
copy        link inputs, outside   link outputs, outside   link out slack
            (budget 500 ps)        (budget 500 ps)
=========== ====================== ======================= ===============
u_channel_0 691 ps                 926 ps                  -171.6 ps
u_channel_1 610 ps                 808 ps                  -52.8 ps
u_channel_3 440 ps                 634 ps                  +117.2 ps
u_channel_4 348 ps                 606 ps                  +144.9 ps
u_channel_7 594 ps                 893 ps                  -139.0 ps
=========== ====================== ======================= ===============

The mesh side uses 385 ps on inputs and 395 ps on outputs against 350 ps in every copy, because
the top's port buffer and its wire to the partition are outside the partition but inside the
block. Both sides are input to the budgets in the specification.

================================== ========================================================
check (placed)                     result
================================== ========================================================
SLVT share                         top 211 of 46,344 (0.5%), partition 0 of 12,724 (0.0%),
                                   block 211 of 148,136 (0.1%), before any clock tree
channels between partitions        9.52 to 10.10 um; die edges 9.79 um west, 10.10 um east
================================== ========================================================

Routed partition with the placed top
------------------------------------

The routed partition (``build/partition/final.v`` with the SPEF of its final stage, tree
included) was then timed flat with the same placed top, still with an ideal clock. Its tree's
2,664 dummy loads drive no net, and the first version of the script failed on them as drivers
without parasitics. The script now fails only on a driver whose net has loads.

================================== ============ ============
flat run (routed partition)        func SS      func FF
================================== ============ ============
setup WNS                          -184.2 ps    +159.2 ps
setup TNS                          -1,318.5 ps  0
hold WNS                           -111.8 ps    -146.5 ps
SLVT share, partition              n/a          734 of 16,304 (4.5%)
SLVT share, block                  n/a          6,083 of 176,776 (3.4%)
partition utilization (routed)     n/a          57.8%
================================== ============ ============

The worst path is the same one from ``u_channel_0`` into ``u_link_restart``. With the scan chains
stitched in the partition, ``scan_in[17]`` into the first flop of chain 1 of ``u_channel_4`` now
reads -132.6 ps in ``func``, because the SI setup check stays timed with ``scan_en`` held at 0.
Link inputs of four copies miss by up to that figure, and link outputs of six copies miss by up
to 184.2 ps.

Failures on bad input
---------------------

Each script was run once on an input that must fail, kept in ``tests/cases/`` and run by
``make own-checks-bad``. All four failed as intended.

======================================= ======================================================
case and target                         the script's lines
======================================= ======================================================
``flat_timing_stray.spef`` as the       "FAIL parasitics: 24 names of the SPEF not found in
partition SPEF, ``flat-timing-bad``     the netlists" and "FAIL parasitics: 50 drivers have
                                        none (and 103670 more not looked at)"
``clock_insertion_late.tsv``,           "FAIL insertion 640.0 ps at
``clock-insertion-bad``                 u_channel_7/u_landing/_200_/CLK above 595" and
                                        "FAIL skew 210.0 ps above 100"
``slvt_heavy.v``, ``slvt-share-bad``    "FAIL partition: SLVT share 75.0% above 25%"
``wide_channel.py`` (``u_channel_5``    "FAIL channel u_channel_4 to u_channel_5 is 14.10 um,
4 um east), ``partition-channels-bad``  above 12 um"
======================================= ======================================================

A missing input fails each script too, as the trial of ``make signoff`` on the placed netlists
showed: ``partition_channels.py`` without ``build/top/final.odb``, the insertion check on an
ideal-clock run (``FAIL run has clocks ideal, propagated needed``), and the drop at the PHY
supply pins without the top's full run (``IR_PHY_PINS FAIL``, no ``VDD.voltage.csv``).

Not run yet
-----------

``make signoff`` has not run as a whole: neither level has a final database, and no full sign-off
run has written SPEF or the drop files that ``make ir-phy-pins`` reads (from the top's full run). Flat timing in ``shift`` at
FF, and every figure on routed data, wait for those. ``make handoff`` has been run on the LEF,
Liberty and SDC parts only (the top's abstract written from the placed database); GDS, netlists
and SPEF wait for the final outputs, and a timing view of the whole block per corner is not
written.

Trial on the top's tree
-----------------------

The top has no routed database in this pass, so the flat run was tried once more on the best
pair there is: the routed partition from its passing sign-off run (``layout/final.v`` and the
SS and FF SPEF of ``build/signoff/channel_full``) and the top's tree database
(``build/top_alt/cts.odb``) with parasitics estimated from placement by
``scripts/flat_placed_inputs.tcl``. Both clocks are propagated. The top's side is an estimate,
so no figure here judges the design, and the run fails its own parasitics check on 493 SPEF
names of the estimate that the netlist lacks::

  FAIL parasitics: 493 names of the SPEF not found in the netlists
  setup WNS -293.7 ps, TNS -115263.7 ps            (func, SS)
  hold WNS -78.8 ps, TNS -76831.5 ps               (func, FF)

``scripts/clock_insertion.py`` on the SS run::

  insertion max 633.3 ps at u_channel_1/u_rx_lanes/_1577_/CLK (register), limit 595
  insertion min 443.7 ps at g_queue[1].u_queue/_2665_/CLK (register)
  skew 189.7 ps, limit 100
  PHY clock pin 365.2 ps, -197.8 ps from the register mean of 562.9 ps (planned about -150)

The odd partitions are clocked about 50 ps after the even ones (562 to 633 ps against 508 to
583 ps), and the hub's registers start at 444 ps. The partition boundaries read:

=================== ======================= ======================= =================
port group          outside uses (SS)       budget                  worst slack (SS)
=================== ======================= ======================= =================
mesh inputs         723 to 949 ps           350 ps                  -293.7 ps
mesh outputs        350 to 401 ps           350 ps                  +133.3 ps
link inputs         489 to 743 ps           500 ps                  -30.0 ps
link outputs        323 to 652 ps           500 ps                  +46.6 ps
=================== ======================= ======================= =================

The mesh inputs carry the hold buffers that the top's tree repair put on them (record "Top
clock tree, first pass"), which is where their setup goes. On the link side the partition's own
budget holds on the near channels and is exceeded on the outer ones, where the top's tree
clocks the hub early against the partitions.
