Top, fourth pass: grid vias, slew repair on the global routes, longer routing
=============================================================================

This pass reruns the top's route stage from the tree database of the third pass, on 14
threads, and takes it through the final stage, the GDS and a full sign-off run. The floorplan,
grid, placement and tree are those of the third pass.

Changes
-------

Grid vias
  The third pass's sign-off found 94,556 V6.S.1-2-3 markers: pdngen builds the grid's M2 to M7
  via stacks with eight V6 cuts at a 66 nm pitch, 34 nm apart, where the deck wants 45 nm.
  ``-cut_pitch`` on that connection would thin V2 to V5 too, so ``flow/top/grid_vias.tcl``
  rebuilds only the V6 arrays, before the router reads them: six cuts at the kit's generate
  pitch of 78 nm, in the same M6 and M7 shapes. It changed 51,833 arrays
  (``via6_7_544_36_1_8_66_66`` to ``via6_7_544_36_1_6_78_78``). The stack's V5 has one cut, so
  the path through it is no narrower.

Slew repair on the global routes
  The third pass's sign-off found 352 pins over the 320 ps slew limit at the slow corner. They
  lie on 101 nets, 94 of them queue heads (``head_flit``) driven by x1 gates across about
  105 um into ``tx_beat``. The stage now runs ``repair_design`` on the global routes. With a 10%
  slew margin it found 91 nets; sign-off's extraction reads those wires slower than the global
  routes do, so the margin is 30% (``TOP_ROUTE_SLEW_MARGIN``), and repair found 680 nets and
  inserted 1,189 buffers. New cells in or just under the port strip join its group, and those in
  the hub's region join the hub's, before legalization.

Hold repair on the global routes, left out
  Hold repair with the incremental global route reran FastRoute after every buffer: three
  samples of its stack were all inside ``FastRouteCore`` under ``RepairHold::makeHoldDelay``, and
  after 35 minutes it had not finished its first pass through 7,538 endpoints. It was stopped and
  is off (``TOP_ROUTE_HOLD_REPAIR`` = 0).

Routing rounds
  ``TOP_ROUTE_ITERATIONS`` is 20 (rounds 0 to 20); the router stops early at no violations.

Two restarts
------------

The first run of the changed stage stopped at ``check_placement`` after the repair
(``DPL-0033``, region check failed on 17 cells). Those were the clock trunk's buffers in the
port strip: the tree stage fixes them where they stand, outside the strip's group, and the new
loop had put them in the group. Only placed, unfixed cells join it now. A run before that had
been stopped in the hold repair (above). Each restart cost the global route again, about
12 minutes.

Global route and repair
-----------------------

The global route is the third pass's (one overflowing track, setup -163.3 ps, hold -16.2 ps).
``repair_design`` at the 30% slew margin found 680 slew violations, resized 7 cells and inserted
1,189 buffers in 673 nets. 227 new cells joined the port strip and 503 the hub group;
legalization moved 15,571 cells, at most 63.1 um. Setup on the global routes then read
-159.2 ps, hold -16.2 ps.

Detailed route
--------------

21 rounds (0 to 20) took 55 minutes on 14 threads, with 27 GB at the peak::

  round  violations  minutes     round  violations  minutes
  0          36,245     11.6     11            119      1.3
  1           8,966     13.3     12             37      0.7
  2           7,288      6.6     13              6      0.4
  3           1,369      4.8     14              5      0.1
  4             739      2.3     15              5      0.1
  5             606      2.0     16              1      1.0
  6             511      1.6     17              1      0.1
  7             500      1.5     18              1      0.1
  8             459      1.8     19              1      0.3
  9             410      2.7     20              1      0.1
  10            345      2.6

The one marker left is an M3 spacing between VSS and ``net21060`` at (326.84, 111.26) um, in
the hub region. The third pass stopped after round 4 with 603.

Final stage
-----------

Its own report (flow mode, scan enable free, the final stage's extraction)::

  slow setup worst slack -124.9 ps   (third pass -139.1)
  slow hold worst slack -16.3 ps     (-16.5)
  fast setup worst slack 85.8 ps     (69.8)
  fast hold worst slack -40.1 ps     (-41.9)

The GDS is 487 MB. ``runs/top_route.png`` is drawn from it.

Own checks
----------

On the final netlists and sign-off's parasitics of both levels (run sb_full for the top, run
channel_full for the partition):

================================ =========================================== ========
check                            figure                                      outcome
================================ =========================================== ========
flat timing, func, SS            setup -118.2 ps, hold -45.4 ps              fail
flat timing, func, FF            setup +238.2 ps, hold -61.8 ps              fail
flat timing, shift, SS           setup -1,266.3 ps, hold -23.2 ps            fail
flat timing, shift, FF           setup +609.5 ps, hold -44.3 ps              fail
insertion and skew (func, SS)    insertion 544.0 ps, skew 163.0 ps           fail
SLVT share                       top 3.7%, partition 4.7%, block 4.4%        pass
channels between partitions      widest 10.10 um                             pass
scan shift simulation, 40 chains every chain                                 pass
================================ =========================================== ========

The worst functional setup path is still the queue head ``g_queue[5].u_queue/_1932_`` into
``tx_beat``. Its launch clock arrives at 510.9 ps, and the arbiter's grant then fans out to
544 bits through three ``BUFx16f`` buffers with 37 to 52 loads each; the last wire brings the
slew to 206 ps at the ``AO222`` input, inside the repaired limit. The path needs the
grant-to-pop RTL change of the earlier records, not more repair. The hold misses are the mesh
inputs, worst on partition 5 (-45.4 ps at SS, -61.8 ps at FF), as in the third pass, since
hold repair after the tree was left out here.

Sign-off
--------

``signoff run signoff/crayfish_sb.toml -j 12 --record --out build/signoff/sb_full`` on the
final database and GDS of this pass. Checks reported when this record was written (about
two hours into the run):

============ ======== ====================================================================
check        outcome  figure
============ ======== ====================================================================
lock, size,  pass     29 of 30 mutants and 20 of 20 in control logic caught
design,
bench,
coverage,
mutants
structure,   pass     scan_en held at 0 for the comparisons
equiv, rtl,
gatesim
placement,   pass
grid,
corners,
parasitics
crossings    pass     the static entry for scan_in in func now judged
antenna      N/A      the kit has no antenna rules
drc          pass     no marker judged; the V6 arrays are clean (third pass 94,556)
lvs          pass     no open or short (third pass 60 shorts)
electrical   pass     no pin over the slew limit (third pass 352)
macros       pass
slack        open     setup -118.2 ps (SS, func, 860 endpoints); hold -30.6 ps (FF, mesh
                      inputs of partition 5, 1,054 endpoints); hold -3.9 to -5.7 ps at SS
                      and TT on one config_regs scan input
============ ======== ====================================================================

Later in the same run, after the timing audits (about three hours in):

============ ======== ====================================================================
check        outcome  figure
============ ======== ====================================================================
sdc,         pass
constrained,
exceptions
clocks       open     5 of 7 items; clock slew 92.0 ps against 60 at TT on
                      ``u_link_restart/_854_/CLK``, in both modes
============ ======== ====================================================================

ir, routing, levels, goals, faults and record had not reported when that session ended, and
the run stopped with it.

drc, lvs, electrical and macros report FAIL in this run only because their pending rows were
still in place, and nothing under them fails. Those rows are removed.

Second full run
---------------

The full run was repeated on the same database and GDS, with the same command and output
folder, from 18:32 to about 23:05. It ended::

  SIGNOFF OPEN crayfish_sb (not signed off): 25 passed; open: routing, ir, slack, clocks;
  not applicable: frozen, antenna, rebuilt, faults, record

Every check that the first run had reported gave the same outcome and figures, now with drc,
lvs, electrical and macros as plain passes. The rest:

============ ======== ====================================================================
check        outcome  figure
============ ======== ====================================================================
ir           open     VSS 2.18% (15.3 mV) against 2%, at (276.90, 235.68) um inside
                      partition 2, at its clock pin column; VDD 1.81%, within the limit
routing      open     5 of 6 items; one M3 spacing, VSS to ``net21060`` at (326.853,
                      111.264) um, the router's own last marker
levels       pass     the partition's run channel_full passed on the same GDS and RTL
goals        pass     4 of 4 (transmit 0.625 and receive 0.624 stores per cycle, token to
                      publish 6 cycles, freed slot to credit 3)
faults       N/A      no [[fault]] is listed for the top
record       N/A      20 figures written to ``runs/signoff.csv`` (``--record``), not compared
============ ======== ====================================================================

``make ir-phy-pins SIGNOFF_IR_DIR=build/signoff/sb_full`` reads this run's drop at the PHY's
supply pins: 4.05 mV VDD (0.58%) and 5.16 mV VSS (0.74%), within 2%. The flow's estimate on the
bump plan had given 0.56% and 0.72%. At the partitions the flow's estimate (1.03% VDD,
1.23% VSS) reads low against sign-off's 1.81% and 2.18%.

The run's timing audits took about an hour each, and the routing check, which tiles the die
three times at shifted sizes, about 45 minutes. The run took close to four hours on 12 jobs. The tree trial of the fifth pass ran beside it (record
"Top, tree trial for the fifth pass").
