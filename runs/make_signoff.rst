``make signoff`` from a clean checkout
======================================

``make signoff`` rebuilds both levels and then runs sign-off and the project's own checks
(``mk/signoff.mk``). The first two runs below were made in a fresh clone of the repository, with
an empty ``build`` folder and an empty ``HOME``, as
``make signoff FLOW_THREADS=6 TOP_THREADS=6 SIGNOFF_JOBS=4``, when the parts ran one after
another.

First run, at commit 8985dfb
----------------------------

The partition's slew ECO stage stopped, because the stage wrote its reports into a folder that
only an earlier run by hand had made::

  eco: 23 cells new, resized or moved
  eco: 25 nets to route again
  [ERROR ODB-0269] Unable to open build/partition/reports/eco_congestion.rpt to write markers
  Error: eco.tcl, 74 ODB-0269

Every later part failed for want of its inputs, and the summary read
``0 passed, 15 failed, 3234 s in all``. Each partition stage now makes its reports folder
first (``mk/partition.mk``), which changes no stage's inputs.

Second run, from commit 19616cc
-------------------------------

While this run was in the partition's stages, the running top of the working build found
faults in the top's later stages, and each fix was pulled into the clone before its stage began
there (commits 479b90b, 1ef1adb, 7907fb3 and 8b276c0: the tree's lead, no repair on the global
routes, the router's layer flags and the final report). None of them touches a file that the
partition's stages read. The summary names the last commit::

  make signoff at commit 8b276c0, started 2026-12-23 00:41 UTC
  pass build-partition 3783 s
      utilization_pct 57.8
  fail build-top 3911 s
  pass signoff-channel 615 s
      SIGNOFF PASS crayfish_channel: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
  fail signoff-sb 341 s
      SIGNOFF FAIL crayfish_sb (not signed off): 4 passed; failed: size, sdc, constrained, exceptions, goals; open: gatesim, ...
  fail flat-timing-func-SS 1 s
      FAIL input missing: build/signoff/sb_full/layout/final.v
  ...
  pass partition-utilization 2 s
  pass scan-sim-channel 19 s
      SCAN_SHIFT 4 chains, 2434 cycles, 0 failures
  fail scan-sim-sb 1 s
  fail ir-phy-pins 1 s
  4 passed, 11 failed, 8682 s in all

So the partition goes from a clean checkout to GDS, views and SIGNOFF PASS in about 73 minutes
on 6 threads. The top got through synthesis, floorplan, grid, placement, stitching and its
clock tree (insertion 585.4 ps, skew 176.9 ps, the figures of the working build's tree), and
then stopped in detailed routing at the PHY's pins::

  [ERROR DRT-0073] No access point for u_phy/tx_beat[1] (d2d_phy).
  Error: route.tcl, 77 DRT-0073

Every part that reads the top's final database or its sign-off run then failed for want of its
input, as each should. The PHY views were changed for that fault afterwards (record "Top, second
pass"), and ``make signoff`` has not been run from a clean checkout since.

Third run, from commit a7275e1
------------------------------

By then the parts ran side by side where their inputs allow (the partition's sign-off beside
the top's build), at the fifth pass's thread counts (8 for the partition, 12 for the top), and
the top's fill had shrunk its database from 1.18 GB to 264 MB (record "Top fill: fillers where
cells stand"), so that the top's sign-off could run its tools side by side. The run was started
in a fresh clone under ``/var/cache`` as ``make signoff SIGNOFF_JOBS=6``, while the same
machine ran the fill trial's sign-off and a branch's synthesis, tree and function checks.

The partition did not come out as in the fifth pass. Every stage up to the tree matched the
fifth pass's log line for line; the tree stage's legalization then differed after mirroring, and
from there on every figure drifted::

  fifth pass    [INFO DPL-0022] HPWL after           220234.6 u
  clean run     [INFO DPL-0022] HPWL after           220234.9 u

The stages ran on 8 threads in both. The routed partition then missed setup at the slow corner
by 7.8 ps (``u_landing/g_bank[1].u_bank/u_macro/wd_in[34]``), where the fifth pass met it and
skipped its repair after routing, and hold met by 0.5 ps. That repair, run for the first time
since the partition's second pass, stopped::

  [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_landing/place3246/Y' and net 'u_landing/net3246' at grid (75525, 65835): found route to 1 pins, expected 7

The summary read ``fail build-partition 2392 s``. Each of the following fixes was committed and
pulled into the clone, and ``make signoff`` started again; the stages before the repair were
kept by their stamps:

======================================================== ===================================
change                                                   what the repair stage did next
======================================================== ===================================
global routes made afresh before the incremental round   the same RSZ-0074
repair_design only where a slew, capacitance or fanout   the same RSZ-0074 (36 such
limit is broken                                          violations on the extracted wires)
repair on the extracted wires with no global routes      crash in the global router's
                                                         database callback (``addDirtyNet``
                                                         from ``swapMaster``)
no repair_design in this stage (the slew ECO follows)    setup mended by one threshold-voltage
                                                         swap, 51 hold buffers; the router
                                                         stopped at a pin without access
                                                         (DRT-1231 at u_rx_lanes/_1976_/SE)
the retry that removes that cell's wires reads the pin   the retry ran, and the router stood at
from the router's output (the Tcl error carries only     952 violations after 12 rounds; the
the message number, so the retry had never matched)      run was stopped
each side repaired only where it misses                  one swap, no hold buffers; DRT-1231
                                                         again, then 83 violations up to the
                                                         router's last round, and the report
                                                         path reached tee unsubstituted
                                                         (ODB-0269)
the router not run when repair only swapped threshold    router not run; the stage passed
voltages; the report path passed to tee as a list
======================================================== ===================================

The slew ECO stage then stopped at the same pin (``DRT-1231`` at ``u_rx_lanes/_1976_/SE``), and
its second router run ended at 444 violations, 171 of them shorts, spread over the partition
(the fifth pass's ECO routed clean in six rounds on its first run). Plain fillers in place of
decaps after routing gave the same 444 and were reverted. The build part passes despite router
violations (``pass build-partition 1388 s``), since only sign-off judges them; the partition's
scan shift simulation and utilization passed beside the top's build (57.8%). The run was then
stopped, since a partition with 444 violations fails sign-off's routing check, and the top's
build and sign-off would have ended after the session.

So ``make signoff`` has still not run through from a clean checkout. Open:

* The partition's stages do not repeat exactly at a fixed thread count: the tree stage's
  legalization differed by 0.3 um of wire length with the machine shared by other runs. The
  fourth and fifth passes, built on quiet machines, agreed figure for figure. That the load is
  the cause is a guess, not a finding.
* When the routed partition misses, its repair and slew ECO can meet a pin without access
  (DRT-1231), and the router's second run does not recover.
* The three parts are about 54 minutes (partition), 2 hours 17 minutes (top) and, from the
  trial's checks, perhaps one to two hours for the top's sign-off with the smaller database,
  which is to be started at the beginning of a session on an otherwise idle machine.

Fourth run, from commit 0c2e648
-------------------------------

Commit 0c2e648 changed the repair and the slew ECO after routing: where the router, run on the
routed wires, stops at a pin without access or leaves violations, every signal wire is removed
and the partition is routed again on the global routes (``flow/partition/reroute.tcl``).

That path was tried first on the third run's repaired partition, whose slew ECO had ended at 444
violations (openroad ``flow/partition/eco.tcl`` on a copy of its ``repair.odb``, 4 threads).
The first router run stopped as before::

  [ERROR DRT-1231] Pin u_rx_lanes/_1976_/SE does not have access point
  reroute: detailed route on the routed wires stopped at pin u_rx_lanes/_1976_/SE without an access point (DRT-1231)
  reroute: wires of 18267 nets removed; every net is routed again on the global routes

and the second, from no wires at all, ended at ``router violations 444`` after 65 rounds: the
same figure: 171 shorts, 105 end-of-line keep-outs, 96 spacings and 72 others. The nets most
often named are the ECO's new ones (the wire buffers that repair_design put on long nets to the
north edge's output buffers, ``net7009`` to ``net7026``), and 133 of the 444 lie in the 1.08 um
margin east of the SRAM column. So the cause lies
in the ECO's buffers and global routes for that placement, not in where the router starts; the
case stays open, and the comment in ``reroute.tcl`` says so.

The run itself was started in a fresh clone under ``/var/cache`` as
``make signoff SIGNOFF_JOBS=6`` at the start of a session, at 22:32:56 UTC. Beside it ran the
trial above (until 23:48), a branch's function checks (about 25 minutes) and, from 23:49, a
partition build of a branch on 4 threads.

* Partition: every stage's log matched the fifth pass's line for line, apart from times and
  memory (``HPWL after 220234.6 u`` at the tree, where the third run had 220234.9). The routed
  partition met timing (``routed timing met (setup 12.6 ps, hold 0.3 ps): no repair``), and the
  slew ECO routed clean (``router violations 0``). ``pass build-partition 3865 s``.
* Beside the top's build: ``pass partition-utilization`` (57.8%), ``pass scan-sim-channel``
  (4 chains, 2,434 cycles, 0 failures), and ``pass signoff-channel 565 s``:
  ``SIGNOFF PASS crayfish_channel: 27 passed``.
* Top: every stage's log matched the fifth pass's up to the route stage's fill, which is now the
  smaller one (``fill: 5334 rows cut into 20709 stretches to fill, 442726 fillers``, as in the
  fill trial); the router's rounds gave the same counts, ending at 6 violations.
  ``pass build-top 9364 s`` (2 hours 36 minutes, the route stage about 1 hour 45 minutes of it
  with the branch's partition build on 4 threads beside it). The final database is 264 MB.
* Top sign-off (``signoff run signoff/crayfish_sb.toml -j 6``, 5,351 s, from 02:13): on the
  264 MB database the tools ran side by side (lvs 1,390 s, drc's 552 windows about 80 minutes
  with up to six at once, the timing audits about 50 minutes each). It ended in SIGNOFF OPEN,
  every miss on a pending row::

    SIGNOFF OPEN crayfish_sb (not signed off): 26 passed; open: routing, slack, record; not applicable: lock, frozen, antenna, rebuilt, faults

  slack gave the fifth pass's figures (setup -162.0 ps on 1,023 endpoints, hold -12.3 ps at SS,
  -12.1 ps at FF), routing the six M3 spacings, and record the setup figure that differs from
  the fourth pass's recorded one. ``make signoff`` counts the part as failed, since it asks for
  SIGNOFF PASS.
* The own checks after it, three at a time: flat timing in both modes at SS and FF (143 to 166 s
  each, the fifth pass's figures: func setup -162.0 ps, hold -41.3 ps at SS and -37.2 ps at FF;
  shift setup -1,188.9 ps at SS, hold -32.0 ps at FF), insertion and skew (549.0 ps, skew 193.6
  ps against 100), SLVT share (block 4.4%), channels (10.10 um), the top's scan shift (40 chains,
  3,798 cycles, 0 failures) and the drop at the PHY pins (0.74%).

Its summary (``build/signoff_summary.txt``, figure lines left out)::

  make signoff at commit 0c2e648, started 2026-12-24 22:32 UTC
  pass build-partition 3865 s
  pass build-top 9364 s
  pass signoff-channel 565 s
  fail signoff-sb 5351 s
  fail flat-timing-func-SS 166 s
  fail flat-timing-func-FF 154 s
  fail flat-timing-shift-SS 146 s
  fail flat-timing-shift-FF 143 s
  fail clock-insertion 1 s
  pass slvt-share 2 s
  pass partition-channels 5 s
  pass partition-utilization 2 s
  pass scan-sim-channel 34 s
  pass scan-sim-sb 134 s
  pass ir-phy-pins 3 s
  9 passed, 6 failed, 18877 s in all

So ``make signoff`` ran through from a clean checkout in 5 hours 15 minutes: both levels rebuilt
to GDS and views, each sign-off run and each own check made, every failure one of the misses
that ``signoff/pending`` lists (slack, routing, record, flat timing, skew). The partition's
utilization part passes because it reports the figure; the 57.8% against 54% stays a pending
row. ``make`` exits 2 on the failed parts, as it should while the block is not signed off.

Still open from these runs:

* A partition that comes out otherwise than the fifth pass can need the repair and slew ECO
  after routing, and on the third run's partition that ECO ends at 444 router violations
  whichever way the router starts. On the frozen outline (branch ``grant-pop``, record "Channel
  partition on the frozen outline") the repair and the ECO both routed to 0 violations.
* The third run's drift at the tree stage (0.3 um of wire length) was not seen again on a quiet
  machine; its cause is not known.


Fifth run, from commit c6443cf
------------------------------

At commit 305dde9, ``make signoff`` from a clean checkout stops in the partition's repair after
routing, at the incremental global route (``route_repair.tcl``, line 69, GRT-0116), and every later
part then fails for want of its input. The partition's stages were run here from an empty
``build`` folder on a new machine as ``make build/own/signoff/build-partition.result`` (8 threads,
the machine otherwise idle). Placement read setup -65.0 ps and the tree stage -45.2 ps (slow
corner, estimated parasitics), the figures of the committed scripts' earlier runs, and the router
ended at 0 violations. The routed partition missed setup at the slow corner by 51.9 ps on 508
endpoints, so the repair ran. Its setup repair, which on the build of record "Channel partition
on the flat budgets" had stopped on RSZ-0074 and passed the routed database on unchanged, here
ran to its end: it resized 503 cells and swapped pins on 78, for -50.8 ps, and legalization moved
cells by up to 4.9 um. The incremental global route then ended in congestion::

  [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

So the stage's outcome hung on where the setup repair happened to stop, which differed between
this machine and the one of that record at the same commit and thread count. Two fixes:

* Commit c6443cf: where the incremental global route ends in congestion, or the hold repair
  stops, the repair stage passes the routed database on unchanged, as it already did where the
  setup repair stopped. This run took that branch::

    repair: incremental global route stopped (GRT-0116), routed database passed on unchanged

* Commit 753485f: that copy kept the routed database's date, older than the stage's stamp, so
  each later make call ran the repair again (about 3.5 minutes each; ``make signoff`` ran it
  once more in its partition part). Each partition stage now touches its output before moving it
  in place. On a copy of this build, a second ``make build/partition/repair.odb`` ran nothing.

``make signoff SIGNOFF_JOBS=6`` was then started in the same checkout at 06:39 UTC, at commit
c6443cf, with the machine otherwise idle. The partition's stages were kept by their stamps.

* ``pass build-partition 214 s``, most of it the repair stage run once more (the date fault
  above, mended by hand in the build folder before the top's build read the views).
* ``fail signoff-channel 608 s``: ``SIGNOFF OPEN crayfish_channel (not signed off): 27 passed;
  open: slack, constrained``, both on their pending rows. The record check passed, every figure
  within 2% of ``runs/signoff.csv`` (a slack within 2% of the period): setup -55.1 ps at SS (-55.8 in that file), hold +8.2 ps
  (+8.6), 199 setup endpoints missing (175), cell area 2,362.7 um² (2,378.8), wire length
  260,820 um (261,182), power 40.30 mW (40.33). ``make`` counts the part as failed, since it asks
  for SIGNOFF PASS.
* ``pass partition-utilization`` (52.5%, against 52.8% on the earlier build) and
  ``pass scan-sim-channel`` (4 chains, 2,430 cycles, 0 failures).
* ``pass build-top 11669 s`` (3 hours 15 minutes on 12 threads). The tree stage read an insertion
  of 432.3 ps at most and a skew of 79.6 ps, and setup -50.2 ps and hold -88.0 ps before its
  repair (-50.2 and -87.9 on the earlier build). The global route had no overflow (9.25% of the
  resources used); setup read -92.7 ps on the global routes and -0.2 ps after repair, hold
  +5.4 ps. The router ended at 0 violations after eight rounds (32,388, 6,141, 4,945, 265, 24, 7,
  7, 0) in 61.5 minutes, peak 25.9 GB, and the route repair found no marker. The ECO read setup
  -27.3 ps and hold +2.4 ps on the extracted wires, resized 16 cells, cloned one and added one
  slew buffer (setup +15.6 ps); its router stopped twice at a scan enable pin without access
  (DRT-1231 at ``u_tx_beat/_12965_/SE`` and ``g_queue[5].u_queue/_4330_/SE``) and ended its third
  attempt at 78 markers. The ECO's route repair routed the 48 nets they name again and its second
  pass found none (30 minutes). The threshold swap stage swapped no cell. The final stage reads
  setup +15.4 ps and hold +16.6 ps at SS, hold +2.4 ps at FF, with 0 unannotated drivers.
* ``pass targets 8 s``: ``check_targets: 118 passed, 0 failed`` on the placed and the final
  partition and the final top.

Routed partition of this run (``make signoff`` at commit c6443cf), drawn from its database by
``scripts/partition_picture.py``: ``runs/make_signoff_partition_route.png``.

The top's sign-off (``signoff run signoff/crayfish_sb.toml -j 6``) started at 09:57:39 UTC.
Every check that had ended by 11:31 UTC passed: lock, size, structure, design, placement,
crossings, equiv, bench, coverage, parasitics, electrical, slack (30 of 30 items), corners, power,
grid, gatesim, macros, rtl, ir, mutants, exceptions, clocks, constrained, sdc, lvs (5,023 s) and
drc (5,298 s), 26 checks, with antenna, frozen and rebuilt not applicable. Its routing check was
then on the tiles of its last strip (``tile17-1`` to ``tile17-9``), and the levels, record and
goals checks had not reported. Some of those tiles' logs report router markers in the hub
(``MARKERS 58`` in ``tile17-4``, around ``g_queue[3].u_queue`` and ``u_tx_beat``; 2, 8, 4 and 5 in
four others), where the ECO's route repair had ended at 0; whether the check counts them in its
verdict is not known from this run. The levels check reads the partition's verdict, which is
OPEN. The run did not end within the working session, so the top's verdict and the flat timing,
insertion, SLVT, channel, scan and drop parts that run after it are not known from it; the sixth
run below gives them for the same build.

``make signoff`` itself is unchanged: a part that gives SIGNOFF OPEN counts as failed, and the
target exits 2 while any miss is listed.

Sixth run, at commit d3bd768
----------------------------

Commit d3bd768 differs from c6443cf in ``mk/partition.mk`` (commit 753485f: each partition stage
touches its output before moving it in place, which changes no result) and otherwise only in the
README, the integration notes, the specification, this record and the pending list; no file of
``rtl``, ``flow``, ``scripts``, ``views`` or the sign-off configurations changed. ``make signoff SIGNOFF_JOBS=6`` ran in a fresh clone of that
commit (``/work/ms``, beside the locked limits, so that the lock check compares them), with
``build`` a link to the build folder of the fifth run, from 12:31 UTC, the machine otherwise idle.
The stages compare the hashes of their inputs, so every build stage was kept from the build that
the fifth run made from an empty folder:

* ``pass build-top 5 s``: no stage of the top ran.
* ``pass build-partition 41 s``: make wrote the partition's final summary and its three timing
  views again, since their rules go by the dates of the committed scripts, which the clone made
  new. The top's stamps hash those views and did not change, so the views were written the same.

Summary (``build/signoff_summary.txt``, figure lines shortened)::

  make signoff at commit d3bd768, started 2026-12-27 12:31 UTC
  pass build-partition 41 s
  pass build-top 5 s
  fail signoff-channel 629 s
      SIGNOFF OPEN crayfish_channel (not signed off): 27 passed; open: slack, constrained;
      not applicable: frozen, antenna, rebuilt, levels, faults
  fail signoff-sb 5540 s
      SIGNOFF OPEN crayfish_sb (not signed off): 29 passed; open: levels;
      not applicable: frozen, antenna, rebuilt, faults
  fail flat-timing-func-SS 170 s
      setup WNS -11.5 ps, TNS -124.7 ps, 24 failing endpoints, worst from u_channel_2/_17_/QN
      to u_channel_2/u_staging/u_header/u_macro/wd_in[44]
      hold WNS 16.6 ps, TNS 0.0 ps, 0 failing endpoints
      FAIL budget: u_channel_0 link_* inputs use 842.3 ps outside the partition, above the
      budget of 820 ps
  fail flat-timing-func-FF 169 s      (12 hold budget lines, mesh and link inputs)
  fail flat-timing-shift-SS 165 s     (33 budget lines)
  fail flat-timing-shift-FF 161 s     (44 budget lines)
  fail flat-timing-shift-open-SS 154 s
  fail flat-timing-shift-open-FF 161 s
  pass clock-insertion 2 s            insertion max 461.3 ps, skew 87.4 ps, PHY clock pin
                                      -161.5 ps from the register mean of 415.8 ps
  pass slvt-share 2 s                 block 9.0%, top 2.3%, partition 13.0%
  pass partition-channels 5 s         widest channel 10.03 um
  pass partition-utilization 3 s     52.5%
  pass scan-sim-channel 26 s          4 chains, 2430 cycles, 0 failures
  pass scan-sim-sb 130 s              40 chains, 4084 cycles, 0 failures
  pass ir-phy-pins 3 s                VDD 0.65%, VSS 0.96% at u_phy
  pass targets 8 s                    check_targets: 118 passed, 0 failed
  10 passed, 8 failed, 6669 s in all

Every part that fails, fails on a pending row that gives this run's figures:

* signoff-channel: the rows ``crayfish_channel:slack:*setup/func/*`` (setup -55.1 ps at SS on 199
  endpoints, -11.6 ps at TT) and ``crayfish_channel:constrained:inputs``. The record check passed
  (23 of 23 figures within 2% of ``runs/signoff.csv``). The tool row was tried again with signoff
  1.6d (``--only constrained``, 12:05 UTC) and fails as before: ``scan_in[2]`` is timed in no mode.
* signoff-sb: ``levels`` alone, since the partition's verdict is OPEN. Slack passed 30 of 30 items:
  setup +15.5 ps at SS, +214.9 ps at TT, +281.3 ps at FF; hold +16.6 ps at SS, +10.1 ps at TT,
  +2.4 ps at FF, the same in shift. Routing passed 6 of 6 items with 0 violations, opens and
  shorts, wire length 1,502,139 um. DRC passed on 558 of 2,790 windows, LVS passed, IR drop 1.08%
  on VDD and 1.16% on VSS, power 399.4 mW, mutants 28 of 30 and 20 of 20 in control logic, the
  record check 24 of 24.
* flat timing: the rows ``flat_timing_setup``, ``partition_hold_budgets`` and
  ``partition_shift_budgets``. Hold across both levels is met in every run (+16.6 ps at SS,
  +2.4 ps at FF; the 5,120 registers behind the spare clock gates +27.6 and +8.2 ps with the gates
  open). One miss is new on this build: the top uses 842.3 ps outside ``u_channel_0`` on its link
  inputs, against 820 ps, where the earlier build used 812.9. The latest of them comes from
  ``u_rx_beat/_1659_``, clocked 13.9 ps after that copy's mean, through an inverter and six
  ``BUFx16f`` repeaters of RVT, whose wires reach the next repeater with 134 to 179 ps edges;
  828.4 ps from the launching clock to the pin. Flat setup at those pins is met by 19.4 ps.
  ``scripts/flat_vt_swap.tcl`` chooses swaps on slack, and stops where the worst path lies inside a
  partition, so it could not choose swaps for this budget; the seventh run below makes them.

The routing check's strips. It runs the router's checker over ten x-strips of the die in tiles of
17 um, and again in tiles of 21 um; a bare ``drt::check_drc`` also reports false markers at its
tiles' edges, which the check leaves out (``signoff help layout``). Its logs give::

  tile 17, strips 0 to 9: MARKERS 0 0 0 2 58 8 4 5 0 3
  tile 21, strips 0 to 9: MARKERS 0 0 5 2 23 7 1 0 0 0
  PASS  routing      6 of 6 items passed, 5526 s

so the markers that the fifth run's unfinished routing check showed are not violations by the
check's verdict. A separate ``signoff run signoff/crayfish_sb.toml --only routing`` on the same
database, from 12:00 UTC, passed in the same way (1,746 s). A probe of ``drt::check_drc`` on strip 4
alone, in tiles of 17 um, gave the same 58 markers on the final database and on the route repair's
database from before the ECO, so they were not made by the ECO.

Routed top of this build, drawn from its GDS by ``make top-picture``: ``runs/top_route.png``.

Seventh run, at commit 65731b5
------------------------------

Commit 65731b5 adds ``scripts/flat_budget_swap.tcl`` (``make flat-budget-swaps``): on the latest of a
copy's inputs of a port group, every logic cell of the top on the worst path to it takes SLVT, as
``scripts/flat_vt_swap.tcl`` chooses cells, until the arrival less the copy's mean clock is within
the budget less 5 ps. Run on the sixth run's sign-off netlists and parasitics (SS, ``func``), it took
the seven cells of the chain from ``u_rx_beat/_1659_`` to SLVT and wrote
``flow/top/eco_flat_swaps.txt``::

  flat_budget_swap: 535 leaf pins behind u_channel_0/link_* inputs, mean clock 385.8 ps
  flat_budget_swap: round 1, latest 1228.1 ps at u_channel_0/input454/A, 842.3 ps of 820.0 used outside, setup -11.5 ps, hold 16.6 ps
  flat_budget_swap: round 2, latest 1185.5 ps at u_channel_0/input291/A, 799.7 ps of 820.0 used outside, setup -11.5 ps, hold 17.3 ps
  flat_budget_swap: 7 cells written to build/own/flat_budget_swap/eco_flat_swaps.txt

The same list made in a flat session at FF (``FLAT_SWAP_APPLY``) gave hold +3.0 ps in ``func`` and in
``shift``, from +2.4. The ``eco_flat`` stage, which makes such a list's swaps on the routed top with
every wire kept, is on with it; the list of commit 65df67a's build stays as
``flow/top/eco_flat_swaps_65df67a.txt``.

``make signoff SIGNOFF_JOBS=6`` then ran in a fresh clone of 65731b5 (``/work/ms``) on the same build
folder, from 15:02 UTC. ``build-top`` (228 s) ran the stages whose inputs had changed: ``eco_flat``
(7 cells swapped), the final stage (setup +15.4 ps and hold +17.3 ps at SS, hold +3.0 ps at FF, 0
unannotated drivers) and the GDS. Summary, figure lines shortened::

  make signoff at commit 65731b5, started 2026-12-27 15:02 UTC
  pass build-partition 27 s
  pass build-top 228 s
  fail signoff-channel 447 s
      SIGNOFF OPEN crayfish_channel (not signed off): 27 passed; open: slack, constrained;
      not applicable: frozen, antenna, rebuilt, levels, faults
  fail signoff-sb 4683 s
      SIGNOFF OPEN crayfish_sb (not signed off): 29 passed; open: levels;
      not applicable: frozen, antenna, rebuilt, faults
  fail flat-timing-func-SS 127 s
      setup WNS -11.5 ps, TNS -124.7 ps, 24 failing endpoints, worst from u_channel_2/_17_/QN
      to u_channel_2/u_staging/u_header/u_macro/wd_in[44]
      hold WNS 17.3 ps, TNS 0.0 ps, 0 failing endpoints
      FAIL setup WNS -11.5 ps
  fail flat-timing-func-FF 127 s      (12 hold budget lines, mesh and link inputs)
  fail flat-timing-shift-SS 126 s     (32 budget lines)
  fail flat-timing-shift-FF 129 s     (44 budget lines)
  fail flat-timing-shift-open-SS 133 s
  fail flat-timing-shift-open-FF 132 s
  pass clock-insertion 1 s            insertion max 461.3 ps, skew 87.4 ps, PHY clock pin
                                      -161.5 ps from the register mean of 415.8 ps
  pass slvt-share 2 s                 block 9.0%, top 2.3% (1,624 cells), partition 13.0%
  pass partition-channels 4 s         widest channel 10.03 um
  pass partition-utilization 2 s      52.5%
  pass scan-sim-channel 25 s          4 chains, 2430 cycles, 0 failures
  pass scan-sim-sb 101 s              40 chains, 4084 cycles, 0 failures
  pass ir-phy-pins 3 s                VDD 0.65%, VSS 0.96% at u_phy
  pass targets 6 s                    check_targets: 118 passed, 0 failed
  10 passed, 8 failed, 5518 s in all

Against the sixth run:

* Flat timing keeps every setup budget: the westmost copy's link inputs use 799.7 ps of 820 at SS
  in ``func`` (798.8 in ``shift``), and the ``func`` SS run fails on the SRAM write data path alone
  (-11.5 ps on 24 endpoints inside the partition, as before). Flat hold is +17.3 ps at SS and
  +3.0 ps at FF; the 5,120 registers behind the spare clock gates +27.6 and +8.2 ps with the gates
  open. The hold and shift budget misses are those of the sixth run.
* The top's sign-off passes the same 29 checks: setup +15.5 ps at SS, hold +17.3 ps at SS and
  +3.0 ps at FF, routing 6 of 6 with 0 violations, IR drop 1.08% on VDD and 1.17% on VSS, power
  399.4 mW, mutants 28 of 30 and 20 of 20 in control logic, record 24 of 24. It is OPEN on
  ``levels`` alone.
* The partition's sign-off is that of the sixth run (the same database), OPEN on its two rows.

Routed top of this build, drawn from its GDS by ``make top-picture``: ``runs/top_route.png``.
