Channel partition: clock tree, routing and GDS
==============================================

This run takes the placed channel partition through the stitched scan chains, the clock tree,
global and detailed routing, fill and the GDS, with ``make partition-final``. Repair works on
the slow and fast corners in one session. Every figure below rests on the typical-only fakeram
views, derated by 10%, so each is an estimate where a path touches an SRAM.

Clock tree
----------

The tree is built from the ``clk`` pin at the middle of the north edge with SLVT buffers
(``BUFx12`` at the root, ``BUFx4`` to ``BUFx12`` below) and with clock wires estimated on M5.
The ten clock gates each get a subtree of their own. The six SRAM clock pins are taken off the
net before the tree is built and put back afterwards, and where they went decided the hold
repair.

First, each SRAM joined the leaf net of the nearest register on the ungated clock. Those
registers sit in the middle of the core, up to 65 um from the far SRAMs, and the slow corner
read::

  370.3 network latency u_landing/g_bank[1].u_bank/u_macro/clk
  [INFO RSZ-0046] Found 3056 endpoints with hold violations.
  [ERROR RSZ-0060] Max buffer count reached.

The SRAMs were clocked about 110 ps after the registers around them, and their 50 ps hold time
came on top. Hold repair stopped at 2,951 buffers with -106 ps left.

Each SRAM now gets a twin of the nearest leaf buffer of the ungated register tree, placed at its
clock pin. What feeds the twin sets the SRAM's latency:

======================================= ============== =========== ============ ==========
twin fed from                           SRAM latency   setup WNS   hold WNS     utilization
======================================= ============== =========== ============ ==========
leaf buffers' own net                   about +50 ps   -6.1 ps     -32.2 ps     not read
one level above                         +10 to +23 ps  +1.9 ps     -9.3 ps      58.7%
two levels above (kept)                 -23 to -2 ps   +2.5 ps     +2.9 ps      57.4%
======================================= ============== =========== ============ ==========

The latency is the SRAM's against the registers' mean at the slow corner, and the slacks are
after repair with placement parasitics. The kept form clocks the SRAMs a little ahead of the
registers. That spares hold buffers on their inputs and takes the 172 ps delay cell off the
deepest write path, which the first forms had to put on the same ``wd_in`` pin that
``rx_lanes`` drives. The SRAM reads have about 500 ps to spare, so the earlier launch costs
nothing there.

Global route
------------

With the kit's usual 25% capacity reserve on M2 to M6 the router was still removing overflow
after 14 extra rounds of about 15 s each, and it was stopped. Trials at 20% (still overflowing
after 15 rounds) and 15% (3 overflows on M6 after 15 rounds) followed. At 10% it routed without
overflow and without extra rounds::

  M3              223241        151745           67.97%             0 /  0 /  0
  M5              251615        140243           55.74%             0 /  0 /  0
  Total          1064136        449664           42.26%             0 /  0 /  0

The vertical layers carry the north-south buses between the SRAM columns, as at placement.

Repair on the global routes ran in two incremental rounds. The first met setup, but legalizing
its 128 hold buffers moved neighbours by up to 35 um, and the reroute left a flit output at
-44.5 ps. A second setup round on the new routes closed that.

==================== ============ ============ ============
figure               before       one round    two rounds
==================== ============ ============ ============
setup WNS (slow)     -54.9 ps     -44.5 ps     +0.1 ps
setup TNS (slow)     -483.3 ps    -75.4 ps     0 ps
hold WNS (fast)      -2.6 ps      +1.2 ps      +1.2 ps
hold WNS (slow)                                +9.4 ps
==================== ============ ============ ============

Detailed route
--------------

Fill and decap cells of each threshold voltage went in before detailed routing, so the router
worked around their rails. Detailed routing took 35 minutes on six threads (peak 10.4 GB). The
router's counts by round were::

  [INFO DRT-0199]   Number of violations = 9490.
  [INFO DRT-0199]   Number of violations = 2605.
  [INFO DRT-0199]   Number of violations = 2419.
  [INFO DRT-0199]   Number of violations = 260.
  ...
  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.

Most of the early markers were on M3 (512 spacing and 224 shorts in the third round), the layer
that the global route had filled to 68%. The routed partition has 261,890 um of wire and
209,837 vias. ASAP7's technology LEF carries no antenna rules, so the antenna check has
nothing to find and no repair ran.

Extracted timing
----------------

Extracted parasitics read slower than the global-route estimate, not faster as ``signoff help
closing`` leads one to expect::

  setup_wns_ps_slow -25.2
  setup_tns_ps_slow -522.7
  hold_wns_ps_fast -2.4

The worst paths run from the registered link inputs of the partition's top module through the
``tx_stream`` and ``ingress`` write select into the staging header SRAM's ``wd_in``. The
launching register is clocked at 289 ps and the SRAM at 217 ps, so this path pays for clocking
the SRAMs early. Hold missed on two mesh data inputs by 2.4 and 1.1 ps.

A repair round on the extracted parasitics, with an incremental reroute, reached +14.9 ps of
setup (18 cells resized, 17 of them to a faster threshold voltage) and +8.0 ps of hold (76
buffers) before routing. Its detailed route then stopped on a pin that the repair had not
touched, as the closing notes warn::

  [ERROR DRT-1231] Pin u_rx_lanes/_1809_/SI does not have access point

That round is the ``repair`` stage of the flow, and it has not yet completed. The final
database, GDS and views below come from the routed database without it.

The electrical report also lists 142 pins over the 320 ps slew limit, up to 527 ps, all on one
net of ``rx_lanes`` with 131 loads. It had 55 loads after the tree. Buffer removal in the global
route's setup round joined it with its neighbour, and no ``repair_design`` followed, so that
step now follows each setup round. This is not yet rerun.

Final figures
-------------

Figures of ``build/partition/final.odb``, with extracted parasitics at each corner:

================================= =================== ===================
figure                            placement           routed
================================= =================== ===================
setup WNS, slow corner            +36.1 ps (ideal)    -25.2 ps
setup TNS, slow corner            0 ps                -522.7 ps
hold WNS, fast corner                                 -2.4 ps
hold WNS, slow corner             +18.3 ps (ideal)    +2.5 ps
clock latency, slow corner        ideal               195 to 295 ps
cells (no fill)                   13,945              17,531
SLVT share                        0%                  4.2%
standard-cell area                2,049.2 um2         2,467.4 um2
utilization (specification)       48.0%               57.8%
global-route overflow             655                 0
router violations                                     0
================================= =================== ===================

The clock latency is the early and late arrival at the registers, with the 5% derates, from
``report_clock_latency``. Hold buffers are most of the growth in area (2,762 cells, 282 um2),
and the utilization is 3.8 points over the specification's 54%. Scan shift paths through SI
are repaired with the functional paths, since the flow leaves ``scan_en`` free.

Sign-off
--------

The full sign-off run on this database (``signoff run signoff/crayfish_channel.toml -j 4``)
took about ten minutes and ended ``SIGNOFF FAIL``. Every check passed its own items except
these::

  fail setup/func/SS: -0.025224 ns (at least 0), _17_/QN to u_staging/u_header/u_macro/wd_in[9]; 83 of 8282 endpoints miss, by 0.527 ns in all
  fail slew/func/SS: 142 pins over; worst u_rx_lanes/_1257_/A1 0.5271 ns (at most 0.32)
  fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[2], scan_in[3]
  fail final/test=scan: ... BENCH FAIL scan cycle 795: mesh_out_valid[0] high inside reset or scan shift

The slew misses repeat in both modes at every corner (142, 88 and 83 pins). The other failures
are rows of the pending list under which nothing fails any more. Hold passed at every corner,
but by only 3.4 ps (fast corner, functional mode), which leaves nothing for the 4 to 6 ps that
flat timing takes off hold inside a block.

The scan failure appears with the stitched chains. In the netlist ``mesh_out_valid`` is an AND
of ``egress_valid``, ``!scan_en`` and the partition's registered reset (``reset_n``), which is
itself a scan flop. After a shift that flop holds chain data for the cycle after ``scan_en``
falls, while ``rst_n`` is still low, so the output can rise in that cycle. ``mesh_in_ready`` is
gated the same way. We have not traced the failing cycle to confirm this. The synthesized
netlist, which has no chains, passes the same test.

============================ =================
sign-off figure              value
============================ =================
setup slack, slow corner     -25.2 ps
hold slack, fast corner      +3.4 ps
clock latency                250.6 ps
clock skew                   62.8 ps
clock slew                   25.1 ps
port skew                    39.4 ps
static drop                  0.51%
power                        40.2 mW
router violations            0
DRC markers judged           0
============================ =================

Second pass
-----------

The first pass left four misses, and the second pass takes each one into the flow before the
clock tree, so ``make partition-final partition-abstract`` rebuilt the partition from the
stitch stage on six threads:

* the scan gate simulation and the unbuffered ``scan_in`` ports, through the stitch script
  (record "Scan chains and shift simulation"): the reset register stays off the chains;
* the 131-load ``rx_lanes`` net, through ``repair_design`` after each setup round;
* the 25 ps that extraction lost against the global-route estimate, through a setup margin of
  25 ps in the global-route repair (``GROUTE_SETUP_MARGIN``);
* the repair after routing, which now passes a routed database that meets setup and hold on as
  it is, since its incremental global route stopped on a net it could not rebuild::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_landing/place3246/Y' and
    net 'u_landing/net3246' at grid (75525, 65835): found route to 1 pins, expected 7

The global route had no overflow at the 10% reserve and detailed routing ended clean in about
33 minutes::

  Total          1064139        450274           42.31%             0 /  0 /  0
  [INFO DRT-0199]   Number of violations = 0.

================================== ============ ============
figure (flow, extracted)           first pass   second pass
================================== ============ ============
setup WNS, slow corner             -25.2 ps     +12.6 ps
setup TNS, slow corner             -522.7 ps    0 ps
hold WNS, fast corner              -2.4 ps      +0.3 ps
cells                              17,531       17,514
utilization (specification)        57.8%        57.7%
router violations                  0            0
================================== ============ ============

The full sign-off of the second pass (``signoff run signoff/crayfish_channel.toml -j 4 --record
--out build/signoff/channel_full2``) passed 24 checks. It failed ``gatesim``, ``slack`` and
``record`` only through pending rows that no longer had a miss under them, which are now
removed, and its figures are the first row set of ``runs/signoff.csv``. One check stays open::

  OPEN  electrical   11 of 13 items passed, 105 s
          fail slew/func/SS: 40 pins over; worst u_publisher/u_word0_gate/u_icg/ENA 0.3819 ns
          (at most 0.32), output1946/A 0.3765 ns (at most 0.32)

====================== ==================
sign-off figure        second pass
====================== ==================
setup slack            +12.6 ps
hold slack             +0.6 ps
checks passed          24
checks open            electrical (slew)
====================== ==================

Hold inside the partition is only 0.6 ps at sign-off, which is less than the 4 to 6 ps that
flat timing may take off it. Utilization stays at 57.7% on the first outline. The
specification's frozen outline, 2.35 um wider, gives 54% for the same cells.

Slew ECO
--------

The last miss of the second pass, 40 pins over the slew limit, was closed on the routed
database by a scripted stage (``flow/partition/eco.tcl``, stage ``eco`` between ``repair`` and
``final``). It repairs slew on the extracted wires, legalizes only new and resized cells around
the held ones, and routes again the nets of every changed cell. It ran once by hand on four
threads from a copy of ``repair.odb``, with the stage's stamp written to match, and make then
built the final database, GDS and views from it::

  [INFO RSZ-0034] Found 23 slew violations.
  [INFO RSZ-0039] Resized 2 instances.
  [INFO RSZ-0038] Inserted 21 buffers in 23 nets.
  eco: 23 cells new, resized or moved
  eco: 25 nets to route again
  router violations 0

The final report read setup +14.1 ps at the slow corner and hold +0.7 ps at the fast corner, on
17,535 cells (4.4% SLVT). The full sign-off run that followed
(``signoff run signoff/crayfish_channel.toml -j 4 --out build/signoff/channel_full``) ended::

  SIGNOFF PASS crayfish_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

What is open
------------

- Hold inside the partition has 0.6 to 0.7 ps, less than flat timing may take off it.
- Utilization 57.7% against 54% on the first outline.
- The ECO ran on four threads and make's default is six, so a rebuild may route those 25 nets
  a little differently.
