Top routed on the frozen outline
================================

This record builds the top on its frozen outline (899.136 x 307.530 um) with the partition of
build clock_2 (record "Channel partition on the frozen outline", run channel_clock_rec) and the
grid whose stacks keep their M3 bars on the tracks (record "Top grid: M2 to M7 stacks on the M3
tracks"), and routes it to the end for the first time. It was built from the floorplan in the
work tree of branch ``top-final`` (``make top-cts``, ``make top-route``, ``make top-final``,
``TOP_THREADS=10``).

Tree stage
----------

The first tree run on these views placed the hub 51 ps ahead of the partitions. The partitions'
balance point (their clock pin plus 222 ps, the derated middle of their views' 184.0 to 238.8
ps) was 33 ps later than the hub's register mean. The hub branch then took two delay buffers of
about 22 ps each, overshot the partitions by 12 ps, and the trunk was delayed by 44 ps to
follow. The tree stage estimated 100.4 ps of skew, and 2,702 mesh inputs needed delay cells.

A second delay buffer on the hub branch now goes in only while it brings the hub nearer the
partitions, so the same stage took one::

  cts: hub branch from 370.0 to 393.5 ps with 1 delay buffers, latest partition 403.5
  cts: u_phy/clk from 211.1 to 248.2 ps, target 243.5
  cts: mesh hold round 1, 668 ports short of 15 ps, 668 delay cells in all
  cts: scan hops between leaves from 10567 to 1672
  insertion 432.5 ps at most, skew 65.9 ps, rx_beat -14.1, tx_beat -1.3, PHY pin -138.0 against the hub

================================== ============================ ============================
tree stage (placement parasitics)  trial on channel_combined    this run, on clock_2
================================== ============================ ============================
partition latency used             187.4 ps, set by hand        222.0 ps from the views
skew estimate                      54.9 ps (before balance)     65.9 ps
insertion estimate                 384.9 ps                     432.5 ps
mesh input delay cells             2,170                        668
hold cells, functional / scan      3,064 / 463                  867 / 465
setup / hold after repair          -94.5 ps (scan ports) / 8.0  0.0 / 8.0 ps
================================== ============================ ============================

Since this run, the flow's own mode no longer times the scan ports' setup at the functional
period (``flow/top/crayfish_sb.sdc``): they carry data only in shift, at 10 ns, and they led every
flow report.

Trial route and the trunk's rule
--------------------------------

The first top on the frozen outline left 30 RECTONLY violations on M5 and 6 to 18 on M4 through
all of its rounds. The trunk's nets had twice the width and spacing, and a wide wire's jog is not
a rectangle. A trial route on the earlier partition's tree (``TOP_ROUTE_ITERATIONS=7``) with twice
the spacing only had none. Its router ended at 46 markers, 41 of them M3 shorts between signal
wires and the grid's stacks. The rule now gives the trunk twice the spacing alone.

Route stage
-----------

The global route ended with 2 overflowing gcells (one vertical). Timing on the global routes, in
the flow's mode, was setup -110.4 ps and hold -5.9 ps, and -105.9 ps after slew repair (TNS -6,451
ps). Detailed routing ran rounds 0 to 7 with 10 threads, and stopped there, since round 8 is the
first of the router's stubborn-tiles rounds, whose workers ran the machine out of memory twice
before (record "Top clock tree on the frozen outline")::

  rounds 0 to 7: 35,314  6,803  6,044  509  ...  45  43 violations
  Viol/Layer          M3
  Short               43

All 43 are shorts between a signal wire on M3 and a supply stack's M3 bar, each on a different
net.

Route repair stage
------------------

``flow/top/route_fix.tcl`` (``make top-route-fix``, now read by the final stage) takes the routed
database before fill, removes the wires of every signal net that the route stage's markers
name, and runs the router again in a session of its own, rounds 0 to 7. In a new session the
router's round schedule starts afresh, and its round 7 was a stubborn-tiles round that stayed
under 30 GB with 10 threads::

  route_fix: 43 markers of the route stage on 43 signal nets
  rounds 0 to 7: 631  174  139  52  36  35  35  7 violations
  route_fix: 7 markers left

All seven are again M3 shorts between a signal and a stack's bar, on nets that the repair had
not touched before (``g_queue[1].u_queue/_2092_``, ``response_flit[6]``, ``head_flit[150]`` and
four more). A second pass of the same stage on its own output (run by hand, as
``build/top/route_fix2.odb``) went from 7 to 3 markers (round 0 at 50, then 10), two of them on
nets of the first pass's list (``g_queue[1].u_queue/_2092_`` and ``_1384_``, and
``g_queue[0].u_queue/_0057_``). A third pass on the second's output also ended at 3 (round 0 at
35).

The markers show how the router meets the bars. ``g_queue[1].u_queue/_2092_`` overlaps a VDD bar
by 5 nm at its east end (x 440.113 to 440.118 um): the bar's last V2 cut sits on one M3 track,
and the 23 nm of M3 past that cut, which the end-of-line rule asks for, reach 5 nm into the
next track, which the router still uses. Others, such as ``g_queue[4].u_queue/_0192_`` in the
route stage's list (x 456.804 to 456.822 um), run on the track of the bar's last cut itself,
right through the bar. So the router does not take every stack bar as a blockage of the M3
tracks that it covers. Each pass moves a few of these conflicts rather than removing them, and
the stage now runs two passes in one session (``TOP_ROUTE_FIX_PASSES``); a third gained nothing. A grid that
marks the bars' tracks as blocked for the router (an M3 obstruction over each bar and the track
it grazes), or stacks that leave most of the hub's M3 tracks free, has not been tried.

Routed timing
-------------

The final stage's report, on its own extraction in mode func::

  slow setup worst slack -122.6 ps
  slow hold worst slack 4.4 ps
  fast setup worst slack 201.1 ps
  fast hold worst slack -5.6 ps
  tns max -8511.6

The worst setup endpoints are the reset chain's (``g_queue[2].u_queue/_4870_/D`` at -122.6 ps,
``u_tx_beat/_12878_/D`` at -98.1 ps), as on the global routes.

Setup on the global routes
--------------------------

A probe of the global routes (the tree database's DEF routed globally again, slow corner) gives
the worst endpoints. All twelve worst paths start at ``u_reset_sync/_4_``, the register that
releases the hub's synchronous reset (``released_rst_n``), whose net reaches every hub register.
The flow built it as one chain of ten BUFx16f, each driving 20 to 50 loads and the next::

  u_reset_sync/_4_/QN         486.5 +  75.9
  u_reset_sync/_3_/Y  INVx4                 17.3
  wire15787 ... load_slew15769, ten BUFx16f 60.8 to 103.0 each, 1322.3 at the last
  g_queue[2].u_queue/_3973_/Y AND2x2        78.2
  g_queue[2].u_queue/_4870_/D  slack -109.6 ps

At placement parasitics the same chain met timing (tree stage, setup 0.0 ps); on the global
routes its ten long wires cost about 110 ps. The queues, ``tx_arbiter``, ``tx_beat``,
``u_link_restart``'s copies and ``u_config_regs`` are its endpoints down to about -40 ps. The
first path that does not start at the reset is further down (``u_channel_7/link_clear`` at
-74.9 ps and ``u_channel_0/link_rx_flit[445]`` at -51.1 ps were not traced). Hold on the global
routes was -5.7 ps at worst, on three scan inputs.

The cause is the reset's fan-out, not wire distance between the hub and the channels or logic
depth. Two fixes were not tried in this run: register copies of ``released_rst_n``, one per
consumer group, each sampling the same ``stage_rst_n`` so that reset release keeps its cycle
(an RTL change that needs a review row and a bench case), and setup repair on the global routes
(``TOP_ROUTE_SETUP_REPAIR``), which could rebuffer the chain.

Sign-off, in part
-----------------

A whole top sign-off took 4 hours 9 minutes in the fifth pass, so this run was signed off for
timing and routing only (``signoff run signoff/crayfish_sb.toml --only timing,routing -j 6 --out
build/signoff/sb_full``, SIGNOFF PARTIAL). Its slack agrees with the final stage's to 0.1 ps::

  OPEN  slack        27 of 30 items passed
        fail setup/func/SS: -0.12262 ns, u_reset_sync/_4_/QN to g_queue[2].u_queue/_4870_/D; 218 of 34710 endpoints miss
        fail hold/func/FF: -0.005645 ns, g_queue[3].u_queue/_4346_/QN to g_queue[1].u_queue/_4427_/SI; 5 of 34709 endpoints miss
        fail hold/shift/FF: -0.005645 ns, the same path
  PASS  corners, electrical, parasitics
  PASS  clocks       7 of 7 items passed
  PASS  sdc          20 of 20 items passed
  PASS  constrained  19 of 19 items passed
  PASS  exceptions   3 of 3 items passed
  OPEN  routing      4 of 6 items passed
        fail rules/Short/M3: 7, VDD and g_queue[0].u_queue/_0057_ at 429.705 136.350 um, ...
        fail shorts: 7 shorts, VSS to u_tx_beat/_03809_ on M3 at 391.797 126.360 um, ...
  SIGNOFF PARTIAL crayfish_sb (not signed off): 7 passed; open: routing, slack

Flat timing and the clock
-------------------------

``make flat-timing`` and ``make clock-insertion`` on sign-off's netlists and parasitics of this
top and of the partition's run channel_clock_rec::

  clock pins: 40629 registers, 48 SRAMs, 1 PHY
  insertion max 463.1 ps at g_queue[1].u_queue/_4449_/CLK (register), limit 595
  insertion min 385.3 ps at u_channel_6/u_landing/u_header/u_macro/clk (sram)
  skew 77.8 ps, limit 100
  by group (sampling points, mean, earliest, latest in ps):
    partitions            28328    410.0    385.3    440.9
    queues                 8520    425.9    402.8    463.1
    arbiter                 160    425.3    418.2    439.3
    tx_beat                1879    417.4    406.5    445.1
    rx_beat                 553    403.4    396.5    448.5
    PHY sampling point        1    404.5    404.5    404.5
    other hub              1237    431.6    412.7    452.7
  PHY clock pin 254.5 ps, -159.8 ps from the register mean of 414.3 ps (planned about -150)
  clock_insertion: PASS

=================== ============================ ============================
flat run            fifth pass (first outlines)  this run (frozen outlines)
=================== ============================ ============================
insertion, skew     549.0 ps, 193.6 ps           463.1 ps, 77.8 ps
func SS setup       -162.0 ps                    -122.6 ps (reset chain)
func SS hold        -41.3 ps                     -8.9 ps
func FF hold        -37.2 ps                     -24.9 ps (mesh inputs)
shift SS            setup +6,327.7, hold -41.3   setup +6,264.9, hold +4.4 ps
shift FF hold       -32.0 ps                     -14.4 ps
=================== ============================ ============================

The skew and insertion limits now hold on a routed top. The flat hold misses at FF are the
mesh inputs of all eight partitions (-17.4 to -24.9 ps), where the top's own sign-off, which
times each partition by its views, reads them as met. The top's tree stage gives each mesh
input 15 ps of hold against those views (668 delay cells), so flat timing reads about 40 ps less
hold at these pins than the views do. The worst path (``mesh_in_data[1236]`` into
``u_channel_2/u_ingress/_5582_``) has no delay cell: its input delay of 0 counts from the block's
mean clock arrival, 238.1 ps at FF, while the flat run clocks that register at 275.2 ps, 37 ps
later. The tree was balanced at SS, and at FF the partitions' registers sit later against the
hub than the views' clock paths let the tree stage see. That has not been traced further.

Own checks
----------

On this database, ``make slvt-share`` gives 2.7% SLVT in the top, 4.7% in the partition and 4.0%
over the block (PASS), ``make partition-channels`` a widest channel of 10.03 um (PASS), and the
scan shift simulation of both final netlists passes (``SCAN_SHIFT_CHECK PASS: sb, 40 chains``, the
partition's chains now ordered by clock leaf).

Hand-off views
--------------

``make handoff`` built the views from this database and its partial sign-off; its check fails
on 3 of 26 items (tolerance 10 ps)::

  FAIL SS mesh input setup: view arc and flat slack agree across 8 of 8 channels within 126.9 ps
  FAIL FF clock insertion: view 152.8 to 132.9 ps, flat 150.8 to 299.9 ps
  FAIL FF mesh input setup: view arc and flat slack agree across 8 of 8 channels within 67.2 ps
  handoff_check: FAIL, 23 of 26 checks pass, tolerance 10 ps

The block's FF view gives a smaller latest than earliest clock tree path, and its mesh input
setup arcs differ from flat timing by channel. Neither has been traced; the views are not fit
to hand over as they stand.

Not run
-------

The top's whole sign-off (function, layout decks, power, IR and record), the PHY-pin IR on this
database, and ``make signoff`` from a clean checkout.
