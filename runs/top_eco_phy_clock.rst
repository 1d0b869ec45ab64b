Top ECO on the PHY clock
========================

This record closes the routed top of record "Top, reset copies" by ECO. Sign-off of that
database (run sb_full) missed hold by 15.1 ps at SS on 306 paths from the PHY's receive outputs
into ``u_rx_beat``, setup by 57.2 ps at SS on 10 endpoints of the outer channels' link edge, and
the slew limit on three pins of ``u_tx_beat``. The ECO runs on the route repair stage's database
with the parasitics of its own extraction, read as sign-off reads them (``make top-eco TOP_ECO=1
TOP_THREADS=8``, then ``make top-final TOP_ECO=1``).

Where the hold went
-------------------

The tree stage had met hold from the PHY into ``u_rx_beat`` with 20 ps of margin on placement
parasitics. A timing session on the final database, once with the tree stage's estimate and once
with the extracted SPEF, puts the arrivals side by side (mode func, slow corner, mean arrival of
each group's clock pins in ps)::

               rx_beat  tx_beat  queues  other hub  partition pins  PHY pin
  estimate     409.0    404.0    385.5   397.8      180.4 to 181.7  248.7
  extracted    456.5    450.9    430.0   435.3      195.6 to 198.6  257.4

The hub's registers came out 38 to 48 ps later than estimated, the partitions' pins 14 to 18 ps
and the PHY pin 9 ps. The loss builds up along the hub's register tree, level by level, on the
way to ``u_rx_beat/_1676_``::

                     clock_hub  clkbuf_0  clkbuf_1_0_0  delaybuf_12  leaf_13  rx gate  rx root  rx branch  flop
  estimate           115.4      190.9     211.7         237.0        281.8    328.9    353.7    380.4      411.9
  extracted          116.1      199.1     226.0         260.6        317.5    371.8    396.7    422.7      463.1

and the wire of each net on it extracted at two to three times the estimate's capacitance,
while the trunk's net to the hub kept its figure::

  net                    estimate   extracted
  clock_hub20479         17.21 fF   18.31 fF    trunk, twice the spacing
  clknet_0_clk            4.94 fF   12.51 fF
  clknet_1_0_0_clk        4.90 fF   11.76 fF
  delaynet_12_core_clk   15.89 fF   32.34 fF
  clknet_leaf_13_clk      8.17 fF   12.98 fF

The tree stage estimates every clock wire at 0.093 fF/um, the figure of the trunk's nets routed
at twice the spacing. The route stage gives that spacing to the trunk alone: with it on the
tree's 1,879 nets the global router restarted without end (GRT-0273), so the register tree is
routed at the layer's own spacing. The hub therefore came out later than the partitions and the
PHY than the tree stage had balanced it, which cost the PHY's hold into ``rx_beat`` and the link
setup out of it at once. The cause is in the tree stage's estimate, and a new pass from the tree
stage would fix it there (below). On this routed database the PHY's clock moves instead.

ECO stage
---------

``flow/top/eco.tcl`` now first moves the PHY's clock. Delay buffers (BUFx4, as in the PHY's
branch) go in front of ``u_phy/clk``, beside the branch's last buffer, one at a time while hold
from the PHY's outputs is short of ``TOP_ECO_PHY_HOLD`` (8 ps) at either corner, as long as
hold into the PHY's inputs is expected to keep that much. Each buffer is judged by what the last
one cost into the PHY, since the fast corner binds there and the slow corner on the other side.
Then slew and setup are repaired with a setup margin of 5 ps for the nets that are routed again,
and hold with a margin of 2 ps (was 4). Every scan enable net was routed again from the start in
the earlier ECO (273 nets); that is now a setting (``TOP_ECO_ENABLE_NETS``), off.

The earlier ECO was meant to start from the route repair stage's database, and did not:
``mk/top.mk`` chose the database before it set ``TOP_ROUTE_FIX``, which was still empty there,
so that ECO started from the route stage's own database and its 9 markers. The settings are now
in order, and this ECO started from the route repair's database, clean::

  eco: PHY hold, from its outputs -15.1 ps, into its inputs 33.2 ps
  eco: delay buffer 1 before the PHY pin beside clock_delay520485, hold from the PHY 2.9 ps, into it 20.9 ps
  eco: delay buffer 2 before the PHY pin beside clock_phy_delay1667, hold from the PHY 22.1 ps, into it 7.1 ps
  eco: 2 delay buffers before the PHY pin
  eco: setup from the PHY at the slow corner 316.2 ps
  eco: setup from the PHY at the fast corner 473.9 ps
  Found 42 endpoints with setup violations.
     Iter | Removed | Resized | Inserted | Cloned |    WNS  | StTNS  | EnTNS | Viol
       0* |       0 |       0 |        0 |      0 | -57.166 | -296.1 | -307.0 |  42
    final |       0 |      50 |        1 |      1 |   5.067 |    0.0 |    0.0 |   0
  Resized 50 instances: 7 up, 0 up match, 0 down, 43 VT
  eco: after slew and setup repair: setup 5.1 ps, hold 3.2 ps
  No hold violations found.
  eco: 51 cells new, resized or moved
  eco: wires removed from 101 nets, 106 nets to route, 80251 keep their wires

A first run of the same stage stopped after one delay buffer, with hold from the PHY at +2.9 ps,
since it judged the next buffer by its gain at the slow corner; it was stopped before routing
and the rule above replaced it.

The 42 setup endpoints in the flow's mode are the ten of sign-off and the mesh inputs behind the
mesh hold delay cells (``u_channel_6/mesh_in_data[156]`` -19.1 ps and 18 more), which sign-off
counts under the partitions' instances. The repair took them with threshold swaps (43), seven
larger cells, one buffer to split a load and one clone.

The router started from the route repair's wires and routed the 106 nets in seven rounds::

  rounds 0 to 6: 1,023  61  48  5  4  4  0 violations

The stage took 40 minutes with 8 threads, 34 of them in the router (peak 27.7 GB).

Threshold swap
--------------

Extracted, the ECO's result read setup -0.6 ps at SS on ``u_tx_arbiter/_2728_/D``, the queue head
through 14 levels of the arbiter, which had been -3.1 ps before and +5 ps in the ECO's repair;
hold was +15.7 ps at SS and +3.2 ps at FF. The routing of the changed nets had taken the margin.

A second stage, ``flow/top/eco_vt.tcl`` (``make top-eco-vt``), reads the extraction of the ECO's
database and gives cells on the worst failing paths the SLVT twin of their cell. The kit's three
thresholds of a cell differ only in the implant layers of the obstruction, so the pins and outline
stay and every wire stays as routed. The stage stops if any cell changes otherwise, is added or
removed, or if a net on a swapped cell has lost its wires.

Its first form used the repair's own threshold moves (``repair_timing -sequence vt_swap``). It
stopped with signal 11 in ``grt::GlobalRouter::addDirtyNet`` until a global route set up the
router in the session, and then the incremental global route behind the repair removed the wires
of the seven nets on the three cells it swapped: the final stage found 7 unannotated drivers. The
stage now swaps on the database itself, a whole failing path at a time::

  eco_vt: before, setup -0.6 ps, hold 3.2 ps
  eco_vt: round 1, setup now 1.0 ps     14 cells on the path to u_tx_arbiter/_2728_/D
  eco_vt: round 2, setup now 5.3 ps     7 buffers on the path to u_channel_7/link_clear
  eco_vt: 21 cells swapped, setup 5.3 ps, hold 3.2 ps

Final stage
-----------

::

  slow setup worst slack 5.3 ps
  slow hold worst slack 15.7 ps
  fast setup worst slack 273.0 ps
  fast hold worst slack 3.2 ps
  tns max 0.0
  tns min 0.0
  Found 0 unannotated drivers.
  Found 0 partially unannotated drivers.
  max slew: u_tx_beat/_08671_/A2 307.86 ps against 320 (MET)

The ECO's slew repair found one net over the limit and buffered it, and the final stage finds
no pin over it: the three pins of ``u_tx_beat`` that sign-off had reported now pass.

What the next pass from the tree stage needs
--------------------------------------------

The PHY's delay buffers restore the balance that the tree stage meant: the PHY pin had led the
register mean by 168.6 ps where the plan says about 150. They do not remove the cause, which is
the estimate of the register tree's wires. A new pass from the tree stage should give the tree
stage an estimate of the hub's tree nets that matches their routing: either the double spacing
on the upper levels of the hub's tree as well (a few hundred nets, against the 1,879 that stopped
the global router), so that the trunk's figure holds for them, or an estimate of those nets at
the capacitance they extract at (two to three times the trunk's, above). Neither was run in this
record, since a pass from the tree stage takes about four hours before sign-off.

Flat timing after the ECO
-------------------------

Flat timing of both levels at SS in func (``make flat-timing-func-SS``, on the netlists and
parasitics of sign-off run sb_full of the threshold swap's database) read hold +15.7 ps, where
it had read -15.1 ps, and every mesh input met setup (+3.9 ps at least, against -18.8 ps). It
still missed setup on 36 endpoints, all link inputs of ``u_channel_0``, the westmost partition::

  setup WNS -60.4 ps, TNS -644.7 ps, 36 failing endpoints, worst from u_rx_beat/_1677_/QN to u_channel_0/u_rx_lanes/_1588_/D
  hold WNS 15.7 ps, TNS 0.0 ps, 0 failing endpoints
  u_channel_0 link side inputs: setup -60.4 ps, hold 414.8 ps, outside uses 839.2 of 500 ps (over the budget)

The flat path crosses the band on five BUFx16f repeaters, and inside the partition it meets the
hold cell of the link input's 30 ps hold budget, an HB4xp67 that takes 168.5 ps at the 147.5 ps
edge that arrives there::

   463.4  u_rx_beat/_1677_/CLK
   585.2  u_rx_beat/_1677_/QN            121.8  SDFHx1
   640.8  u_rx_beat/_0575_/Y              37.3  INVx4
  1054.7  wire15466 .. wire15460         five BUFx16f, 44.5 to 64.1 each
  1102.9  u_channel_0/hold7063/A         slew 147.5 ps
  1271.5  u_channel_0/hold7063/Y         168.5  HB4xp67
  1339.3  u_channel_0/u_rx_lanes/_1588_/D
  slack -60.4 ps against the register's clock at 377.2 ps

The partition's views give each input a scalar setup arc, for a sharp edge at the pin, so the
top's own timing and sign-off, which time the partitions by their views, see none of what the
slow edge costs inside: sign-off read +5.3 ps on the same inputs. The views' input arcs are
``write_timing_model``'s, and the hand-off check of record "Top, reset copies" had found the
same gap on the mesh inputs (up to 35.5 ps at SS).

Threshold swaps chosen on flat timing
-------------------------------------

``scripts/flat_vt_swap.tcl`` (``make flat-vt-swaps``) runs the flat session of
``scripts/flat_timing.tcl`` at SS in func on sign-off's netlists and parasitics, and on every
path short of 5 ps gives each logic cell of the top the SLVT twin of its cell, in OpenSTA's
netlist, until flat setup has the margin. Partition cells, registers, clock gates and the PHY
stay as they are. It writes the swaps to ``flow/top/eco_flat_swaps.txt``, a generated file that
is committed, and the top's stage ``eco_flat`` (``flow/top/eco_flat.tcl``) makes them on the
threshold swap's database, on the same footprints, so every wire stays as routed::

  flat_vt_swap: before, setup -60.4 ps, hold 15.7 ps
  flat_vt_swap: round 1, 269 cells on 45 paths, setup now 6.0 ps
  flat_vt_swap: 269 cells, setup 6.0 ps, hold 15.7 ps
  eco_flat: 269 cells swapped

  221 BUFx16f_ASAP7_75t_R to _SL      38 INVx4_ASAP7_75t_R to _SL
    6 BUFx6f_ASAP7_75t_L to _SL        2 BUFx2_ASAP7_75t_R to _SL
    1 HB4xp67_ASAP7_75t_R to _SL       1 BUFx3_ASAP7_75t_L to _SL

A first form of the session swapped the cells of one path a round and stopped at 40 rounds with
flat setup at +1.3 ps; each round now takes every path short of the margin. Given a list that
names a cell of another size, the stage stops before it writes anything (run by hand on this
build, not in CI)::

  eco_flat: BUFx16f_ASAP7_75t_R to BUFx12f_ASAP7_75t_SL is not a threshold swap

This is a correction on flat timing that the views cannot see, made where the path can be made
faster without moving a wire. It does not remove the cause, which is the views' scalar input arcs
(and the slow edges that the top gives the outer partitions' link inputs).

Sign-off
--------

The threshold swap's final database was signed off in whole before the swaps chosen on flat
timing (``signoff run signoff/crayfish_sb.toml --record -j 12 --out build/signoff/sb_full``, 80
minutes)::

  PASS  slack        30 of 30 items passed    setup +5.3 ps (SS), hold +3.2 ps (FF)
  PASS  electrical   13 of 13 items passed    worst slew u_tx_beat/_08671_/A2 0.3079 ns (at most 0.32)
  PASS  drc          3 of 3 items passed      the deck ran on 558 of the die's 2790 windows
  PASS  routing      6 of 6 items passed      0 of 80357 signal nets open, 0 shorts
  PASS  levels       1 of 1 items passed
  SIGNOFF PASS crayfish_sb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

A first start of that run was stopped after 12 minutes: the pending rows of the slack and the
slew limit were still in ``signoff/pending``, and a row under which nothing fails fails the run.
They were removed first.

The final database with the swaps chosen on flat timing was signed off the same way (``signoff
run signoff/crayfish_sb.toml -D top_dir=build/top_flat --record -j 8 --out
build/signoff/sb_flat``), its final stage run into a folder of its own while the first sign-off
still read ``build/top``; ``make top-final`` then gave the same netlist in ``build/top``::

  PASS  slack        30 of 30 items passed    setup +8.9 ps (SS, u_config_regs/_7925_ to _7956_), hold +3.2 ps (FF)
  PASS  electrical   13 of 13 items passed    worst slew u_tx_beat/_08671_/A2 0.3079 ns (at most 0.32)
  PASS  drc          3 of 3 items passed      the deck ran on 558 of the die's 2790 windows
  PASS  lvs          7 of 7 items passed
  PASS  routing      6 of 6 items passed      0 of 80357 signal nets open, 0 shorts
  PASS  ir           2 of 2 items passed      VSS 1.15% (8.06 mV), VDD 1.11%
  PASS  levels       1 of 1 items passed      partition run channel_reset_rec
  SIGNOFF PASS crayfish_sb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

It took 78 minutes at ``-j 8``, the first 40 beside the other run. Power reads 399.4 mW.

Own checks
----------

On the netlists and parasitics of run sb_flat and of the partition's run channel_reset_rec:

=========================== ======================================== ======================================
check                       before the ECO (record "Top, reset       this record
                            copies")
=========================== ======================================== ======================================
flat func SS                setup -124.1 ps (63), hold -15.1 ps      PASS, setup +6.0 ps, hold +15.7 ps
flat func FF                PASS, hold +3.2 ps                       PASS, setup +268.4 ps, hold +3.2 ps
flat shift SS               hold -15.1 ps (306)                      PASS, setup +6,216.0 ps, hold +15.7 ps
flat shift FF               PASS, hold +3.2 ps                       PASS, setup +6,478.3 ps, hold +3.2 ps
insertion, skew             466.3 ps, 72.6 ps                        466.2 ps, 72.9 ps (PASS)
PHY clock pin               -168.6 ps from the register mean         -124.8 ps (planned about -150)
SLVT share                  4.0%                                     4.2% (top 3.1%, partition 4.7%)
widest channel              10.03 um                                 10.03 um
scan shift, 40 chains       PASS                                     PASS, 4,084 cycles
drop at the PHY's pins      0.65% VDD, 0.96% VSS                     0.65% VDD, 0.96% VSS
=========================== ======================================== ======================================

Flat timing at SS in func, by partition (cycle used outside the partition, and flat setup):

============ ================= ================= ======================
partition    link inputs (ps)  link outputs (ps) mesh inputs (ps)
============ ================= ================= ======================
u_channel_0  808.3, +6.0       584.3, +103.3     752.6, +16.0
u_channel_1  712.6, +77.5      644.8, +53.6      751.7, +7.4
u_channel_2  616.1, +196.3     459.7, +197.3     760.7, +14.8
u_channel_3  490.3, +289.4     419.5, +270.5     750.8, +15.9
u_channel_4  425.3, +345.4     393.1, +256.9     749.0, +6.8
u_channel_5  566.9, +206.1     418.4, +259.0     764.9, +8.4
u_channel_6  671.2, +79.1      547.0, +144.4     757.9, +15.1
u_channel_7  785.2, +15.5      659.2, +25.3      751.9, +14.3
============ ================= ================= ======================

The PHY's clock pin now leads the register mean by 124.8 ps, 25 ps less than the plan's 150. The
two buffers moved it 43.5 ps in flat timing, where the ECO's session, with the new nets not yet
extracted, had counted about 36 ps.

Hand-off views
--------------

``make handoff`` on this build (views from the netlist and parasitics of run sb_flat) passes 24 of
26 items, as before the ECO::

  PASS SS clock insertion: view 267.0 to 429.0 ps, flat 265.8 to 466.2 ps at derates 0.95 and 1.05
  FAIL SS mesh input setup: ... within 21.3 ps (at most 10) at mesh_in_data[76] and mesh_in_valid
  FAIL SS mesh input hold: ... within 20.7 ps (at most 10) at mesh_in_data[80]
  PASS FF mesh inputs and the mesh outputs at both corners (0.5 to 6.1 ps)
  handoff_check: FAIL, 24 of 26 checks pass, tolerance 10 ps

The two misses are the scalar input arcs of the views at SS (record "Top, reset copies"); they
stand in ``signoff/pending`` as ``handoff_views``.

What this record decided
------------------------

* The hold misses from the PHY into ``rx_beat`` came from the tree stage's estimate of the hub's
  register tree, whose nets routed at about twice the capacitance it assumed. On the routed
  database two delay buffers before the PHY's pin closed them.
* The ECO now starts from the route repair's database, as meant, and an ECO of about 50 cells
  routes clean in seven rounds when the scan enable nets keep their wires.
* A threshold swap needs no routing in this kit, and the top's last setup paths and the paths
  that only flat timing sees were closed that way.
* The top signs off (SIGNOFF PASS) and flat timing passes in both modes at SS and FF. Still open:
  a clean ``make signoff``, the views' input arcs at SS, and, for the next pass from the tree
  stage, an estimate of the hub's tree that matches its routing.
