# Crayfish-SB

Crayfish-SB is an atomic 64-byte store bridge between eight mesh stops of a server compute die and a die-to-die PHY, built in ASAP7 at 1.06 GHz (943 ps). Each of the eight channels stages outgoing stores in SRAM and sends each one as a header flit and two data flits followed by a commit token. Incoming stores land in SRAM and are published on the mesh only when their token arrives, so the far mesh sees a store whole or not at all. The block has two levels. The channel partition (`crayfish_channel`, six SRAMs) is hardened once and placed eight times, and the top level (`crayfish_sb`) holds the link hub and the PHY macro.

<img src="runs/top_route.png" width="480" alt="routed top level">

The routed top on its frozen outline after the ECO, drawn from its GDS (record "Top ECO on the PHY clock").

## Status

**Both levels sign off, but the block is not released as signed off: no `make signoff` from a clean checkout has run.** The channel partition signs off with SIGNOFF PASS (run channel_reset_rec). The top signs off with SIGNOFF PASS (run sb_flat) on the routed top with the reset copies after three ECO stages on the routed database: two delay buffers before the PHY's clock pin and a setup and slew repair (51 cells, routed clean), threshold swaps on the last setup paths (21 cells), and threshold swaps on the paths that flat timing of both levels finds short (269 cells); the swaps move no wire (record "Top ECO on the PHY clock"). Flat timing across both levels passes in both modes at SS and FF, and insertion, skew, SLVT share, channel width, scan shift and the drop at the PHY's pins pass. Each level was built and signed off by its own commands in one build folder. A clean `make signoff` takes longer than one working session, so it stays open in `signoff/pending`, as do the items listed there. Sign-off's DRC runs its deck on a sample of windows (558 of 2,790 on the top). `make handoff` builds the views from this build, and its own check passes 24 of 26 items: at the slow corner the mesh input arcs differ from flat timing by up to 21.3 ps between channels, so the SS view is not fit for timing the mesh inputs.

The history of the passes and the notes behind the figures below are in [runs/history.rst](runs/history.rst). Every run that decided something has a record listed in [runs/README.rst](runs/README.rst).

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| throughput, transmit | at least 0.55 stores a cycle | 0.625 | channel_full, 65d10a1 |
| throughput, receive | at least 0.55 stores a cycle | 0.624 | channel_full, 65d10a1 |
| commit token to publish | at most 7 cycles | 6 cycles | channel_full, 65d10a1 |
| freed slot to credit | at most 5 cycles | 4 cycles | tb_review |
| line and branch coverage | 90% | 100% and 100% at both levels | `make test` |
| mutants caught, top | 26 of 30, 14 of 20 in control logic | 28 of 30, 20 of 20 (survivors `next_slot` bit 5 and one reset copy) | sb_flat |
| mutants caught, partition | 26 of 30, 14 of 20 in control logic | 30 of 30, 19 of 20 | channel_full |
| partition setup slack | at least 0 | +18.9 ps (SS) | channel_reset_rec |
| partition hold slack | at least 0 | +4.4 ps (FF) | channel_reset_rec |
| top setup slack | at least 0 | +8.9 ps (SS) | sb_flat |
| top hold slack | at least 0 | +3.2 ps (FF), +15.7 ps (SS) | sb_flat |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | channel_reset_rec |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | sb_flat |
| partition utilization | 54% routed | 53.8% | build clock_2 |
| channels between partitions | at most 12 um | 10.03 um | own checks, ECO |
| static IR drop, top | at most 2% | 1.15% | sb_flat |
| static IR drop, partition | at most 1% | 0.51% | channel_full, 65d10a1 |
| static IR drop, PHY supply pins | at most 2% | 0.65% VDD, 0.96% VSS | sb_flat |
| clock insertion delay | at most 595 ps | 466.2 ps | flat, ECO |
| clock skew across both levels | at most 100 ps | 72.9 ps | flat, ECO |
| SLVT share | at most 25% | 4.2% | own checks, ECO |
| flat timing, func setup | no negative slack | +6.0 ps (SS), +268.4 ps (FF) | flat, ECO |
| flat timing, func hold | no negative slack | +15.7 ps (SS), +3.2 ps (FF) | flat, ECO |
| flat timing, shift setup | no negative slack | +6,216.0 ps (SS) | flat, ECO |
| flat timing, shift hold | no negative slack | +15.7 ps (SS), +3.2 ps (FF) | flat, ECO |
| scan shift | every chain passes | 40 of 40 chains | own checks, ECO |
| top global route | no overflow | 0 gcells | top, reset copies |
| top detailed route | 0 violations | 0 (the ECO's 106 nets routed clean in 7 rounds) | sb_flat |
| `make signoff` from a clean checkout | every part passes | not run | none |

The runs named above are recorded as follows.

| run | what it is | record |
|---|---|---|
| channel_full, 65d10a1 | partition sign-off with the bench | "Channel partition: clock tree, routing and GDS" |
| tb_review, reset_function | bench and mutant runs on the grant stage and the reset copies | the Crayfish-SB design review, sections "Grant stage and copies" and "Reset copies" |
| channel_clock_rec, build clock_2 | partition on its frozen outline | "Channel partition on the frozen outline" |
| sb_flat | whole top sign-off of the ECO's final database, with the threshold swaps chosen on flat timing | "Top ECO on the PHY clock" |
| sb_full, ECO | whole top sign-off of the same database before those swaps (SIGNOFF PASS, setup +5.3 ps) | "Top ECO on the PHY clock" |
| flat, ECO; own checks, ECO | flat timing and the project's own checks on the netlists and parasitics of sb_flat | "Top ECO on the PHY clock" |
| sb_full, reset copies | whole top sign-off of the top rebuilt with the reset copies, before the ECO | "Top, reset copies" |
| channel_reset_rec | the same partition signed off again at the reset copies' RTL | "Top, reset copies" |
| flat, reset copies; top, reset copies | flat timing with whole edge nets on sb_full of that build, and the top's stage logs | "Top, reset copies" |
| top, frozen outline | routed top on its frozen outline and the project's own checks on it | "Top routed on the frozen outline" |
| sb_full, frozen outline | top sign-off of that database, timing and routing only | "Top routed on the frozen outline" |
| flat, frozen outline | flat runs on the netlists of sb_full and channel_clock_rec | "Top routed on the frozen outline" |
| sb_full, fifth pass | full top sign-off on the earlier outline | "Top, fifth pass: full sign-off" |

The bench figures are cycle counts of the RTL and hold for any layout. Figures on SRAM paths rest on typical-only views with a 10% derate, so they are estimates.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file, with the SRAM, clock-gate and synchronizer wrappers |
| `sim/` | behavioural models of the two fakeram7 macros, whose kit views have none |
| `tb/` | top-level self-checking testbench, the far-die model and the PHY simulation model |
| `model/` | Python reference model and the two Murphi models of the link protocol and the landing pipeline |
| `views/` | PHY abstract and timing views, generated by `scripts/phy_views.py` from its data sheet |
| `flow/`, `scripts/`, `mk/` | synthesis, floorplan, power grid, scan swap, placement, clock tree and routing stages (OpenROAD Tcl and Python on OpenDB) under make |
| `signoff/` | sign-off configuration of each level, the locked limits and the pending list |
| `doc/` | specification, interface, design review and integration notes (reStructuredText) |
| `runs/` | table of runs, a record of each run that decided something, and the history |
| `tests/` | reference vectors (`tests/cases/`) and the reference model's tests |

## Tools

The project's sign-off is the installed `signoff` command. The flow uses OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts, all found on the machine. `make model` also needs `rumur` (Debian package).

## Commands

| command | what it does |
|---|---|
| `make test` | the CI checks of both levels |
| `make model` | both Murphi models, outside CI |
| `make partition-place`, `make partition-report` | the partition through placement, and its reports |
| `make partition-final`, `make partition-abstract` | the partition to GDS, and its LEF and Liberty views |
| `make synth LEVEL=top`, `make top-pdn`, `make top-ir`, `make top-place` | the top's synthesis, floorplan and grid, drop estimate and placement |
| `make top-cts`, `make top-route`, `make top-final` | the top's scan and clock tree, routing, and final database with GDS |
| `make top-eco`, `make top-eco-vt`, `make top-eco-flat` | the ECO stages on the routed top, which `make top-final` runs in turn |
| `make flat-vt-swaps` | the threshold swaps chosen on flat timing, written to `flow/top/eco_flat_swaps.txt` (committed) |
| `make top-clock-probe PROBE_DIR=... PROBE_WIRES=global` | clock pin arrivals and mesh input hold of a tree database, a diagnostic |
| `make bumps`, `make bumps-check`, `make signoff-ir` | the bump plan, its freshness check, and sign-off's drop at the PHY pins |
| `make scan-sim-channel`, `make scan-sim-sb`, `make scan-bad` | scan shift simulation of each level's final netlist, and its refused cases |
| `make flat-timing`, `make clock-insertion`, `make slvt-share`, `make partition-channels` | the project's own checks on both levels' final outputs |
| `make signoff` | both levels rebuilt to GDS and signed off, summary in `build/signoff_summary.txt` (hours) |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC in `build/handoff/`, with a manifest and a check |
| `make handoff-check-bad` | the hand-off check on views with known faults, which it must refuse |
| `make place` | both levels through placement |
| `make views`, `make views-check` | the PHY views, and the check that the committed ones are current |

`build/` holds every result and is never committed. Each stage reruns when the content of its inputs changes.

## Release 1.0

Release 1.0 is recorded here once its `make signoff` run has ended.
