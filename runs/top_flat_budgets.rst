Top on the partition of the flat budgets
=======================================

This record builds the top again on the partition of record "Channel partition on the flat
budgets" (run channel_full), signs it off, and runs flat timing across both levels to judge the
partition port budgets. The top's stages ran with ``make top-final TOP_THREADS=12`` in the working
checkout. Synthesis, floorplan, grid, placement, stitching and the tree stage had run before the
route stage on the same inputs, and their stamps held.

Placement and tree
------------------

Placement put 46,525 cells at 46% utilization. The tree stage balanced the hub, the partitions and
the PHY as before (slow corner, estimated parasitics, ps)::

  group                        mean    early     late
  hub registers               388.0    368.6    408.0
  partition 0 registers       391.2    357.0    425.4
  partition 7 registers       389.9    355.7    424.1
  PHY pin                     247.7
  insertion 425.4 ps at most, skew 69.6 ps, rx_beat -16.5, tx_beat -3.4, PHY pin -140.3 against the hub

Its mesh hold rounds put 8,396 delay cells behind the mesh input ports. Before its repair it read
setup -50.2 ps and hold -87.9 ps.

Route
-----

The global route had no overflow on any layer (9.25% of the resources used, 1,630,394 um). Setup
read -110.8 ps on the global routes, -82.0 ps after repair_design and +1.5 ps after the setup
repair, with hold at +5.5 ps. The detailed router ended at 0 violations after eight rounds::

  rounds 0 to 7: 32,347  6,456  4,900  202  7  3  3  0 violations

It took 67 minutes on 12 threads (peak 26.0 GB). The route repair stage found no marker.

ECO
---

On the route stage's extracted wires the ECO read setup -24.9 ps on 32 endpoints and hold +1.3 ps.
Hold from the PHY's outputs was 22.2 ps and into its inputs 15.8 ps, both above the 8 ps that the
stage aims at, so no delay buffer went before the PHY's clock pin. The tree stage's estimate of
the hub's clock wires, which record "Top ECO on the PHY clock" found two to three times short, did
not cost the PHY's hold on this build. The slew repair added two buffers, the setup repair resized
five cells and added one buffer (+5.4 ps), and the hold repair added one buffer on a scan input
(+4.6 ps). Nine cells changed, and 21 nets were routed again.

The router stopped twice at a scan enable pin that had no access point (DRT-1231), on flops of
``g_queue[5]`` and ``g_queue[4]`` that the ECO had not touched. The stage routed each cell's nets
again, as designed, and the third attempt ran its eight rounds and stopped at 165 markers, the
same from its third round to its eighth: shorts and spacing between signal wires of
``u_config_regs``, ``u_tx_beat`` and the queue heads, and the supply rails, in a hub area about
80 by 80 um. The stage took 55 minutes, 37 of them in the router (peak 26.6 GB).

A new stage, ``eco_fix``, runs the route repair's script on the ECO's database and its markers
(``make top-eco-fix``, on by default with ``TOP_ECO_FIX = 1``). Its first pass removed the wires of
the 79 signal nets that the markers name and routed them again, and its second pass found none::

  route_fix: pass 1, 165 markers on 79 signal nets
  rounds 0 to 6: 554  32  23  3  2  2  0 violations
  route_fix: pass 2, 0 markers on 0 signal nets

It took 39 minutes (peak 21.5 GB). The threshold swap stage then gave 15 cells on the path to
``u_link_restart/_777_/D`` their SLVT twins (setup +4.9 to +7.7 ps). The final stage reads::

  slow setup worst slack 7.7 ps
  slow hold worst slack 18.2 ps
  fast setup worst slack 282.0 ps
  fast hold worst slack 4.4 ps
  Found 0 unannotated drivers.

Sign-off
--------

``signoff run signoff/crayfish_sb.toml -j 8 --record --out build/signoff/sb_full`` on the final
database (run sb_full) took 113 minutes from 20:26 UTC::

  SIGNOFF OPEN crayfish_sb (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record
  OPEN  levels       0 of 1 items passed
        fail crayfish_channel: build/signoff/channel_full/report.json says OPEN [open: listed at the block's level]

Every check of the top passes: slack (setup +7.7 ps at SS, hold +18.2 ps at SS and +4.4 ps at FF
in func, and shift), routing (0 violations, opens and shorts), drc (on 558 of 2,790 windows), lvs,
ir (1.12% on VDD), clocks, sdc, constrained, power and the bench, coverage, mutants (28 of 30, 20
of 20 in control logic) and gate-level runs. The only open item is ``levels``, which reads the
partition's own verdict, OPEN on its listed misses.

Own checks on this build (``make partition-channels clock-insertion slvt-share scan-sim-sb``,
``make ir-phy-pins SIGNOFF_IR_DIR=build/signoff/sb_full``)::

  widest channel 10.03 um (limit 12 um)
  insertion max 460.1 ps, skew 80.8 ps (limits 595 and 100)
  PHY clock pin 253.1 ps, -165.3 ps from the register mean of 418.4 ps (planned about -150)
  block: 18488 SLVT of 192281 cells, 9.6% (limit 25%)
  IR_PHY_PINS PASS: worst 0.96% against 2%
  SCAN_SHIFT 40 chains, 4084 cycles, 0 failures

``make handoff`` on this build passed its check, 26 of 26 items. The views' mesh arcs agree with
flat timing between channels within 2.5 ps at SS and 2.9 ps at FF, where the build of commit
65df67a had differed by up to 21.3 ps.

Flat timing
-----------

``make flat-timing-RUN OWN_THREADS=2`` for the six runs, three at a time, on sign-off's netlists
and parasitics of both levels (runs sb_full below and channel_full), 192,338 instances, about
3.5 minutes a run. Every run ended in FAIL. Timing across both levels, in ps::

  run               setup WNS   hold WNS   failing
  func SS            -4.9       +18.2      8 setup endpoints, one in each copy
  func FF          +275.5        +4.4      none
  shift SS        +6200.5       +18.2      none
  shift FF        +6475.0        +4.4      none
  shift SS, open  +6200.5       +18.2      none
  shift FF, open  +6475.0        +4.4      none

The eight setup endpoints are the same path in each copy, from ``_21_`` through ``u_rx_lanes``,
``u_landing`` and a BUFx3 that drives 40 loads (90 ps) to the address of the landing's bank 1
SRAM, which the tree clocks about 60 ps before the registers. The partition alone reads the same
-4.9 ps on this path with sign-off's parasitics, one of the partition's listed setup misses.

Shift with open clock gates times the 5,120 registers behind the skid's spare gates, which the
plain shift runs leave without a clock: hold at their SI pins is +30.0 ps at SS and +9.6 ps at FF.

The budgets were judged in every run. In ``func`` at SS the top uses, before each copy's pins
(ps; budget in brackets)::

  copy   link inputs (820)   link outputs (680)   mesh inputs (780)   mesh outputs (440)
  0      812.9               647.2                653.0               364.2
  1      700.3               596.5                656.0               363.9
  2      558.0               427.7                652.5               366.3
  3      440.2               390.5                652.6               364.7
  4      384.1               424.0                652.3               365.8
  5      507.6               378.4                645.4               369.3
  6      664.5               548.7                654.5               362.5
  7      777.1               655.2                654.5               362.7

so every setup budget holds, the outer link inputs within 7.1 ps. The hold budgets do not hold.
The mesh inputs change 49.8 to 59.8 ps after the partition's mean clock at SS in seven copies,
and 16.2 to 24.0 ps at FF in all eight, against the 60 ps that the partition was signed off with.
The link inputs of copies 2 to 5 change 43.2 to 78.3 ps after it at FF, against 80 ps. The top's
tree stage puts its delay cells behind the mesh ports until the partition views' own hold arcs
have 30 ps of margin, and judges nothing against the budget, so the inputs reach the pins early
at FF. Hold itself is met across both levels (+4.4 ps at FF, mesh inputs +40.6 ps at the pins).

In ``shift`` the partition's budget is 30% of the 10 ns period on every port, the same as the
top's own ports, so the top's wire and cells between its pins and a partition's come on top of
it: the mesh inputs use 3,295.0 to 3,305.5 ps, the mesh outputs 3,012.9 to 3,019.8 ps and the
scan ports up to 3,556.9 ps (inputs) and 3,476.4 ps (outputs), against 3,000. The shift paths
themselves have over 6 ns of setup slack.

The runs show that ``flat_timing.py`` fails on a build that overruns its budgets, here the block
itself. All three misses stand in ``signoff/pending`` (``flat_timing_setup``,
``partition_hold_budgets``, ``partition_shift_budgets``). Each needs a new build of the partition
and the top: the partition's margin on the SRAM address path, shift budgets that allow for the
top's share, and delay cells at the top sized against the hold budgets, or hold budgets that the
top can keep with the partition's own delay cells behind them.
