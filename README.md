# Crayfish-SB

Crayfish-SB is an atomic 64-byte store bridge between eight mesh stops of a server compute die and a die-to-die PHY, built in ASAP7 at 1.06 GHz (943 ps). Each of the eight channels stages outgoing stores in SRAM and sends them as a header flit and two data flits followed by a commit token. Incoming stores land in SRAM and are published on the mesh only when their token arrives, so the far mesh sees a store whole or not at all. The block is one hardened channel partition (`crayfish_channel`, six SRAMs) placed eight times, and a top level (`crayfish_sb`) with the link hub and the PHY macro.

<img src="runs/top_place.png" width="640" alt="placed top level">

<img src="runs/top_route.png" width="640" alt="routed top level">

The placed top level of the third top pass (run record "Top, third pass"): the eight channel partitions in a row along the north edge, the hub region (blue) above the PHY, and the PHY with its keep-out (red) at the centre of the south edge, which is the die edge. Below it is the routed and filled top on the frozen outline, drawn from its GDS (record "Top routed on the frozen outline"). The routed partition on its frozen outline is in `runs/partition_route.png`.

## Status

The RTL is frozen (see "RTL freeze" in `doc/spec.rst`), and every later change has a reason from a report, a review or a failing test. After the freeze the beat is built a cycle after the grant (the grant stage), with register copies of the select registers and of each partition's receive valid, reviewed row by row in `doc/design_review.rst` ("Grant stage and copies").

The channel partition is on its frozen outline (101.142 x 127.440 um) at 53.8% utilization and signs off with SIGNOFF PASS (run channel_clock_rec, record "Channel partition on the frozen outline"). Its SRAM clocks now lead its registers by 40 ps at most and its scan chains follow the clock leaves, so its own clock spread is 55 ps and its views give 184.0 to 238.8 ps at the slow corner, within the 250 ps budget.

The top has been built and routed on its frozen outline (899.136 x 307.530 um) with that partition, the reshaped grid and a tree without deliberate skew (record "Top routed on the frozen outline"). Flat timing of the routed block gives 463.1 ps of insertion and 77.8 ps of skew, within 595 and 100 ps. It still misses setup by 122.6 ps at SS on the hub's synchronous reset, which one register drives through a chain of ten buffers, and hold by 5.6 ps at FF on five scan inputs (24.9 ps flat, at the partitions' mesh inputs). Its router leaves 7 M3 shorts between signal wires and the grid's stacks. Register copies of the reset are built and checked at RTL (section "Reset copies" of `doc/design_review.rst`) but have not been placed: the routed top was built from the RTL and flow of commit a044dd3, before them. The top was signed off for timing and routing only, and no `make signoff` has run at this commit. Every open item is in `signoff/pending`. **The block is not signed off.**

| target | limit | measured | run and commit |
|---|---|---|---|
| stores per cycle, transmit | at least 0.55 | 0.625 | bench run `test=workload`, sign-off run channel_full, commit 65d10a1 |
| stores per cycle, receive | at least 0.55 | 0.624 | same run |
| commit token to publish | at most 7 cycles | 6 (worst, all runs) | same run |
| freed slot to credit | at most 5 cycles | 4 (worst, all runs; 2 with every beat taken, 4 with two PHY ready drops 1 to 3 cycles apart) | bench runs `test=workload` and `test=backpressure`, sign-off run tb_review on the grant stage |
| throughput at SLOTS 32 and 64 | at least 0.55 | 0.625 / 0.624 and 0.625 / 0.625 | `scripts/bench_slots.sh` in `make test`, commit b3eb468 |
| line and branch coverage | 90% | 100% and 100% at both levels | signoff `--only coverage`, in CI (`make test`) since commit 137eb54 |
| mutants caught | 26 of 30, 14 of 20 | top 28 of 30, 20 of 20 with the reset copies (29 of 30 before); partition 30 of 30, 19 of 20 | signoff `--only mutants`, run reset_function (top, reset copies), at commit 97ce733 and again at 22acdc2 (top, run sb_function) and run channel_full (partition) |
| partition setup and hold slack, routed, extracted | at least 0 | setup +18.9 ps (SS), hold +4.4 ps (FF) on the frozen outline | run channel_clock_rec (build clock_2), record "Channel partition on the frozen outline" |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS on the frozen outline, 27 checks pass, with `--record` | `signoff run signoff/crayfish_channel.toml`, run channel_clock_rec, record "Channel partition on the frozen outline" |
| partition utilization (specification's definition) | 54% routed | 53.8% on the frozen outline (2,458.4 um² of cells) | `scripts/partition_utilization.py` on the final database of build clock_2, record "Channel partition on the frozen outline" |
| channels between partitions | at most 12 um | widest 10.03 um, north edge 8.10 um | `scripts/partition_channels.py` on the routed top, record "Top routed on the frozen outline" |
| static IR drop at the PHY supply pins | at most 2% | 0.58% VDD, 0.74% VSS | `make ir-phy-pins` on sign-off's drop, run sb_full of the fifth pass, record "Top, fifth pass: full sign-off" |
| static IR drop of the top | at most 2% | VDD 1.66%, VSS 1.11% (fourth pass: VSS 2.18% inside partition 2, the model of a whole-strap pin) | sign-off's ir check, run sb_full of the fifth pass, record "Top, fifth pass: full sign-off" |
| partition IR drop | at most 1% | 0.51% | sign-off run channel_full, commit 65d10a1 |
| insertion delay and skew across both levels | 595 ps, 100 ps | 463.1 ps, skew 77.8 ps, routed (PHY pin 159.8 ps ahead of the register mean); fifth pass 549.0 ps and 193.6 ps | `scripts/clock_insertion.py` on the flat run (func, SS) of the routed top on the frozen outline, record "Top routed on the frozen outline" |
| SLVT share | at most 25% | top 2.7%, partition 4.7%, block 4.0% | `scripts/slvt_share.py` on the final netlists, record "Top routed on the frozen outline" |
| flat timing across both levels | no negative slack | func: setup -122.6 ps (SS, the hub's reset chain), hold -8.9 ps (SS) and -24.9 ps (FF, mesh inputs); shift: setup +6,264.9 ps and hold +4.4 ps (SS), hold -14.4 ps (FF) | `scripts/flat_timing.py` on both routed levels of the frozen outline, record "Top routed on the frozen outline" |
| scan shift, 40 chains | every chain passes | pass on the final netlists of both levels (40 chains; partition chains ordered by clock leaf) | `make scan-sim-channel scan-sim-sb`, record "Top routed on the frozen outline" |
| top global route | no overflow | 2 overflowing gcells (1 vertical) on the frozen outline; 0 in the fifth pass | route stage log, record "Top routed on the frozen outline" |
| top detailed route | 0 violations | 7 M3 shorts between signal wires and the grid stacks' M3 bars after the route repair stage (43 after the route stage's rounds 0 to 7) | record "Top routed on the frozen outline" |
| top GDS, full top sign-off | SIGNOFF PASS | frozen outline, timing and routing only (SIGNOFF PARTIAL): setup -122.6 ps (SS, 218 endpoints), hold -5.6 ps (FF, 5 scan inputs), clocks, sdc, constrained, exceptions, corners, electrical and parasitics pass, routing open on the same 7 M3 shorts (SIGNOFF PARTIAL, 7 passed); the whole run was not made (4 hours 9 minutes in the fifth pass) | run sb_full of record "Top routed on the frozen outline" |
| `make signoff` from a clean checkout | runs to its summary | ran through in 18,877 s (5 hours 15 minutes): 9 parts pass, 6 fail on listed misses (top sign-off SIGNOFF OPEN on routing, slack and record; flat timing at four corners and modes; skew); partition 3,865 s, top 9,364 s, top sign-off 5,351 s | record "`make signoff` from a clean checkout", fourth run from commit 0c2e648; at the current commit the top's route stage runs out of memory in round 8 (`signoff/pending`, row make_signoff) |

The top's surviving mutant inverts bit 5 of the landing's commit pointer increment (`rtl/landing.sv`, `next_slot`). We found no test that can catch it, by reasoning that was not proved: the commit pointer is read only while `clear` is high, and a restart holds `clear` until every landing is empty, so the ring reset sets all three pointers to zero before any new store lands. It stays listed here as a survivor. Since each hub unit takes its reset from a copy of its own, a second mutant survives, which holds one flit queue's copy at 1 (sign-off run reset_function). Every queue register also clears on `link_clear`, which rises in the cycle after the hub enters reset, and all that the queue drives is then in reset, so we found no test at the ports that sees it. It is listed too (the Crayfish-SB design review, section "Reset copies"). The figures from the bench are cycle counts of the RTL and hold for any layout. SRAM paths rest on typical-only views with a 10% derate, so they are estimates.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file, with the SRAM, clock-gate and synchronizer wrappers |
| `sim/` | behavioural models of the two fakeram7 macros, whose kit views have none |
| `tb/` | top-level self-checking testbench, the far-die model and the PHY simulation model |
| `model/` | Python reference model and the two Murphi models of the link protocol and the landing pipeline |
| `views/` | PHY abstract and timing views, generated by `scripts/phy_views.py` from its data sheet |
| `flow/`, `scripts/`, `mk/` | synthesis, floorplan, power grid, scan swap and placement stages (OpenROAD Tcl and Python on OpenDB) under make |
| `signoff/` | sign-off configuration of each level, the locked limits and the pending list |
| `doc/` | specification, interface, design review and integration notes (reStructuredText) |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/` | reference vectors (`tests/cases/`) and the reference model's tests |

## Tools

The project needs the installed `signoff` command, which is its sign-off. It also uses OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts, all found on the machine, and `rumur` (Debian package) for `make model`.

## Commands

| command | what it does |
|---|---|
| `make test` | the CI checks: sign-off of sources, bench, coverage and mutants at both levels, reference-model tests, the partition flow through placement, early sign-off of both levels, the floorplan and scan target check, the four-state check and the SLOTS sweep |
| `make model` | both Murphi models (outside CI, about two minutes) |
| `make partition-place`, `make partition-report` | the channel partition through placement and its reports |
| `make partition-final`, `make partition-abstract` | the partition through scan stitching, clock tree, routing, the repair stage (a guard that acts only on routed misses) and GDS, and its LEF and per-corner Liberty views (about an hour on six threads) |
| `make synth LEVEL=top`, `make top-pdn`, `make top-ir`, `make top-place` | the top level's synthesis, floorplan with its power grid, static drop estimate and placement |
| `make top-cts`, `make top-route`, `make top-final` | the top's scan stitching and clock tree, routing, and final database with GDS (`TOP_ECO=1` puts the hold ECO, `make top-eco`, between routing and the final stage; `TOP_TRUNK_IN_STRIP` and `TOP_SINKS_ON_LEAVES`, the tree fixes of the fifth pass, are 1 by default; 0 gives the fourth pass's tree) |
| `make top-clock-probe PROBE_DIR=... PROBE_WIRES=global` | each partition's clock pin arrival and the worst mesh-input hold at FF of a tree database, on placement or global-route parasitics (a diagnostic, not a check) |
| `make bumps`, `make bumps-check`, `make signoff-ir` | the bump plan, its freshness check, and sign-off's drop with the PHY pin figure |
| `make scan-sim-channel`, `make scan-sim-sb`, `make scan-bad` | the scan shift simulation of each level's final netlist, and its refused cases |
| `make flat-timing`, `make clock-insertion`, `make slvt-share`, `make partition-channels` | the project's own checks on the final outputs of both levels |
| `make signoff` | both levels rebuilt to GDS, `signoff run` at each level and the own checks, with a summary in `build/signoff_summary.txt` (hours) |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC of the block in `build/handoff/` with a manifest, none of it signed off yet |
| `make place` | both levels through placement |
| `make views`, `make views-check` | the PHY views and the check that the committed ones are current |

`build/` holds every result and is never committed. Each stage reruns when the content of its inputs changes.
