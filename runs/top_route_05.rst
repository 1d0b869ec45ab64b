Top, fifth pass: a clean rebuild of both levels, the tree fixes and the partitions' supply pins
===============================================================================================

This pass rebuilt both levels from the committed files into an empty ``build`` folder on a new
machine, with the two tree settings of the trial (record "Top, tree trial for the fifth pass") on
by default and the partition's abstract LEF changed as below. It was run stage by stage with
``make`` in the working checkout (8 threads for the partition, 12 for the top), not as
``make signoff``.

Partition: the clean rebuild
----------------------------

The partition's stages (synthesis to the final database, the GDS and the three timing views)
took 54 minutes on 8 threads, from 23:59 to 00:54 UTC. The final report equals the committed
one figure for figure (record "Channel partition: clock tree, routing and GDS", slew ECO)::

  setup_wns_ps_slow 14.1
  hold_wns_ps_fast 0.7
  cells 17535
  slvt_pct 4.4
  router_violations 0
  utilization_pct 57.8

``signoff run signoff/crayfish_channel.toml -j 3 --out build/signoff/channel_full`` on it ended
``SIGNOFF PASS crayfish_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
goals, faults`` after 14 minutes (``record`` compared 21 figures with ``runs/signoff.csv``).

The drop inside partition 2
---------------------------

Sign-off of the fourth pass put the worst VSS drop, 2.18%, at (276.90, 235.68) um, and the flow's
own estimate (``make top-ir``) had put its worst partition node at the same point. The estimate's
voltage file holds one node for each partition, and every partition's worst node lies at its
horizontal centre on its top M6 strap::

  u_channel_0 5.99 mV (59.1750, 235.6830)
  u_channel_1 7.94 mV (168.0390, 235.6830)
  u_channel_2 8.60 mV (276.9030, 235.6830)
  ...
  u_channel_7 8.18 mV (820.6470, 235.6830)

The drop analysis gives each supply pin shape of a macro one node at its centre and draws the
macro's current through those nodes (record "Top power grid on the bump plan" found the same for
the PHY). The partition's abstract LEF, as ``write_abstract_lef`` writes it, has one rectangle for
each M6 strap, 96.6 um long across the whole partition, so all of a partition's current entered
the top's grid on one column of 24 nodes at its centre, on one or two M7 straps. The earlier
records read this as a weak grid over the partitions; it is the model of the pin.

``scripts/split_supply_pins.py`` now writes the LEF that the top and sign-off read, with each
supply rectangle cut into abutting pieces of at most 5.4 um (48 rectangles into 864 pieces). The
metal and the GDS do not change. ``flow/partition/abstract.tcl`` writes OpenROAD's LEF as
``crayfish_channel_whole.lef`` beside it, and the timing views came out byte for byte the same.
The estimate on the new grid database (``make top-ir``, the same grid and currents):

================================ ================= =================
worst partition node             whole pins        pins in pieces
================================ ================= =================
VDD                              7.19 mV (1.03%)   1.05 mV (0.15%)
VSS                              8.60 mV (1.23%)   1.41 mV (0.20%)
PHY supply pins, VDD / VSS       3.95 / 5.05 mV    3.95 / 5.05 mV
================================ ================= =================

A trial of M7 straps at twice the density was started on the same floorplan and stopped once the
cause was found; it gave no figure.

Top: floorplan to routing
-------------------------

The top's stages were started again from the floorplan once the LEF had changed (their stamps hash
the LEF). Floorplan and grid took 10 minutes, placement 6.5, the tree 23 and the global route
with its repair about 15. Placement (setup -80.4 ps) and the tree (setup -192.8 ps, 9,769 hold
buffers) read as in the earlier passes and the trial. The tree's arrivals at the slow corner::

  partition 0 registers       434.2    399.3    469.0
  partition 7 registers       431.7    396.8    466.5
  PHY pin                     347.1
  insertion 565.1 ps at most, skew 168.3 ps, rx_beat -8.4, tx_beat +32.3, PHY pin -151.1 against the hub

The eight partitions' mean register arrivals lie within 2.5 ps of one another. The global route reproduced the trial's figures: overflow 0, setup -144.7 ps, hold
-13.1 ps; ``repair_design`` then inserted 1,199 buffers on 684 nets for slew.

Detailed routing took 21 rounds in 70 minutes on 12 threads, with 26.3 GB at the peak; the whole
route stage took 89 minutes. Violations after each round::

  35,695  9,006  7,591  1,648  1,074  838  783  728  690  666  514
  155  113  37  22  19  19  32  12  6  6

All six left are M3 spacing between a signal wire and VDD or VSS, in the hub between x = 337 and
565 um (the fourth pass ended on one of the same kind)::

  violation type: Metal Spacing
        srcs: net:VSS net:net21178
        bbox = (467.5320, 120.9770) - (467.5500, 120.9910) on Layer M3

The top has no M3 straps: these are the M3 landings of the grid's M2 to M7 via stacks.

Final stage
-----------

The final stage's own report (flow mode, with ``scan_en`` free, so that scan paths are timed
against the functional period; not sign-off's modes)::

  slow setup worst slack -171.2 ps
  slow hold worst slack -21.3 ps
  fast setup worst slack 55.2 ps
  fast hold worst slack -49.7 ps

The worst setup endpoints are partition scan inputs (``u_channel_4/scan_in[3]``), which the shift
mode does not time at the functional period. The worst hold endpoints at FF are scan inputs of
``tx_beat`` and the queues (``u_tx_beat/_9214_/SI`` -49.7 ps), then ``u_phy/tx_beat[8]``
(-44.0 ps) and ``u_tx_arbiter/_2800_/D`` (-34.1 ps). No mesh input is among the ten worst at
either corner. The stage's reading of its own SPEF warns of a thousand or more nets and pins that
it does not find (STA-1648, STA-1650, hierarchical names), so its figures are the flow's
estimate only; sign-off extracts on its own.

Hold ECO, stopped
-----------------

The ECO stage (``make build/top/eco.odb``, the setting ``TOP_ECO`` still 0) was started beside
the final stage on 8 threads with its OOM score at the maximum. On the flow's extraction it
found 1,650 hold endpoints and brought hold from -49.6 to -22.4 ps (margin 5 ps, RSZ-0064 on
the rest); 1,960 cells were new, resized or moved, and 3,973 nets were left to route. Its detailed route stood at 2,092 violations at 30% of the first
round when the kernel's OOM killer stopped it at 23 GB, with sign-off's run beside it. It was not
started again, since its route, final stage and a sign-off run of its result would not have ended
within this session.

Own checks
----------

On sign-off's netlist and parasitics of this pass (run sb_fifth for the top, run channel_full of
this session for the partition), with ``FLAT_TOP_NETLIST`` and ``FLAT_TOP_SPEF_DIR`` pointed at
run sb_fifth:

================================ ============================================ ========== ==========
check                            figure                                       fourth     outcome
================================ ============================================ ========== ==========
flat timing, func, SS            setup -162.0 ps, hold -41.3 ps               -118.2,    fail
                                                                              -45.4
flat timing, func, FF            setup +211.4 ps, hold -37.2 ps               +238.2,    fail
                                                                              -61.8
flat timing, shift, SS           setup -1,188.9 ps, hold -41.3 ps             -1,266.3,  fail
                                                                              -23.2
flat timing, shift, FF           setup +684.3 ps, hold -32.0 ps               +609.5,    fail
                                                                              -44.3
insertion and skew (func, SS)    insertion 549.0 ps, skew 193.6 ps            544.0,     fail
                                                                              163.0
SLVT share                       top 3.8%, partition 4.7%, block 4.4%         3.7, 4.7,  pass
                                                                              4.4
channels between partitions      widest 10.10 um                              10.10      pass
scan shift simulation, 40 chains 3,798 cycles, 0 failures                     pass       pass
================================ ============================================ ========== ==========

The worst functional setup path is the same as in the fourth pass, queue head
``g_queue[5].u_queue/_1932_`` into ``u_tx_beat/_8676_``, now 44 ps worse. Its launch clock
arrives at 508.7 ps (510.9 before). The arbiter's nine levels end at 1,008.7 ps, and three
``BUFx16f`` buffers of the grant's fanout (44, 37 and 62 loads) bring it to the ``AO222`` at
1,330.5 ps with 193.7 ps of slew; an ``OR3x1`` with 122.9 ps of output slew follows. The route
stage repairs slew but not setup, so the detailed route's detours stay in the path. It still needs
the grant-to-pop RTL change.

The worst functional hold at FF is on mesh inputs again, now on partitions 2 and 3 (-37.2 ps on
``u_channel_2/u_ingress/_5535_``), with partitions 0, 1 and 4 to 7 at -2.1 to -13.3 ps. The path
leaves the port at the input delay's clock reference (252.8 ps), passes two ``BUFx2`` (23.6 ps),
and the ingress register's clock arrives at 301.8 ps. The tree trial's +17.7 ps at FF read the
partition's timing view (its FF Liberty) on the flow's global-route parasitics; flat timing reads
the partition's own registers and extracted wires, and gives less. The worst functional hold at SS is on queue registers
(``g_queue[4].u_queue/_1954_``, -41.3 ps). Skew is 30.6 ps wider than in the fourth pass, between
the partitions' publishers (355.3 ps) and ``tx_beat`` (549.0 ps).

Sign-off, part of a run
-----------------------

``signoff run signoff/crayfish_sb.toml --only slack,clocks,ir,routing,electrical,macros,grid,lvs,parasitics,power -j 10 --out build/signoff/sb_fifth``
on this pass's final database and GDS, from 03:37 UTC. The checks that had reported by 04:56:

============ ======== ====================================================================
check        outcome  figure
============ ======== ====================================================================
lvs          pass     7 of 7, with the partition LEF's supply pins in pieces
grid         pass     7 of 7
parasitics   pass     3 of 3
electrical   pass     13 of 13
power        pass     3 of 3
slack        open     23 of 30 items pass; see below
============ ======== ====================================================================

clocks, ir, routing and macros had not reported when this record was committed (the run went on
in the background and is not recorded here). The full run of this pass came later (run sb_full,
record "Top, fifth pass: full sign-off"): clocks, ir and macros pass there, routing keeps the six
M3 spacings.

Slack in sign-off's own words::

  fail setup/func/SS: -0.16203 ns (at least 0), g_queue[5].u_queue/_1932_/QN to u_tx_beat/_8676_/D; 1023 of 32898 endpoints miss, by 54.28 ns in all
  fail hold/func/SS: -0.012333 ns (at least 0), u_phy/tx_ready to u_tx_beat/_9758_/D; 5 of 32897 endpoints miss, by 0.03549 ns in all
  fail hold/func/TT: -0.006609 ns (at least 0), g_queue[2].u_queue/_2313_/QN to g_queue[2].u_queue/_2571_/SI; 155 of 32897 endpoints miss, by 0.3217 ns in all
  fail hold/func/FF: -0.012072 ns (at least 0), g_queue[2].u_queue/_2313_/QN to g_queue[2].u_queue/_2571_/SI; 243 of 32897 endpoints miss, by 1.465 ns in all
  fail hold/shift/SS: -0.001178 ns (at least 0), u_phy/rx_valid to u_rx_beat/_1141_/D; 2 of 32936 endpoints miss, by 0.001339 ns in all
  fail hold/shift/TT: -0.006609 ns (at least 0), g_queue[2].u_queue/_2313_/QN to g_queue[2].u_queue/_2571_/SI; 155 of 32936 endpoints miss, by 0.3217 ns in all
  fail hold/shift/FF: -0.012072 ns (at least 0), g_queue[2].u_queue/_2313_/QN to g_queue[2].u_queue/_2571_/SI; 243 of 32936 endpoints miss, by 1.465 ns in all

================================ ===================== =====================
sign-off slack                   fourth pass (sb_full) fifth pass (sb_fifth)
================================ ===================== =====================
setup, func, SS                  -118.2 ps, 860 ends   -162.0 ps, 1,023 ends
hold, func, FF                   -30.6 ps, mesh inputs -12.1 ps, queue SI
hold, worst at SS and TT         -3.9 to -5.7 ps       -12.3 ps (SS), -6.6 ps (TT)
================================ ===================== =====================

Sign-off times the partitions by their Liberty views, and no mesh input misses hold in any mode
or corner now: the endpoint table of each timing run (``timing/MODE/CORNER/sta.tsv``) gives the
mesh inputs at least +16.5 ps at FF, +47.4 ps at TT and +96.8 ps at SS. The remaining hold misses are small and spread over queue scan inputs and two
PHY pins into ``tx_beat`` and ``rx_beat``: the size of repair that the ECO stage was built for,
once it can run without sign-off beside it. Setup is worse on the same path, for the reasons
above, and stays with the RTL change.

What this pass decided
----------------------

- The tree settings stay on: sign-off's hold at FF went from -30.6 ps on 1,054 mesh inputs to
  -12.1 ps on 243 queue scan inputs, and the partitions' clocks arrive within 2.5 ps of one another.
- The partition's LEF gives its supply pins in pieces. The drop that the fourth pass's sign-off put
  inside partition 2 was the model of a whole-strap pin, not the grid.
- Open, in order: a hold ECO on the routed database (about -12 ps, a few hundred endpoints),
  taking up the six M3 markers in the same detailed route; sign-off's clocks, ir and routing on
  this pass; the grant-to-pop RTL change for setup; skew (193.6 ps against 100).

Layout picture: ``runs/top_route.png``, drawn from this pass's GDS (``make top-picture``).
