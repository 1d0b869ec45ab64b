# Crayfish-SB

Crayfish-SB is an atomic 64-byte store bridge between eight mesh stops of a server compute die and a die-to-die PHY, built in ASAP7 at 1.06 GHz (943 ps). Each of the eight channels stages outgoing stores in SRAM and sends each one as a header flit and two data flits followed by a commit token. Incoming stores land in SRAM and are published on the mesh only when their token arrives, so the far mesh sees a store whole or not at all. The block has two levels. The channel partition (`crayfish_channel`, six SRAMs) is hardened once and placed eight times, and the top level (`crayfish_sb`) holds the link hub and the PHY macro.

<img src="runs/top_route.png" width="480" alt="routed top level">

The routed top that `make signoff` built and signed off, drawn from its GDS by `make top-picture` (run "make signoff, seventh run").

## Status

**The block is not signed off.** `make signoff` from a clean checkout at commit 65731b5 ran to its end: 10 of its 18 parts passed and 8 failed, each on a miss listed in `signoff/pending` (run "make signoff, seventh run", record "`make signoff` from a clean checkout"). Its build stages were kept by their stamps from the build that the fifth run made from an empty build folder with the same RTL and flow scripts at commit c6443cf, but for the top's `eco_flat`, final and GDS stages, which made seven threshold swaps that flat timing of that build chose on the westmost copy's link input budget. The channel partition misses its port budgets by up to 55.1 ps at the slow corner behind its late inputs, and the staging header SRAM's write data by 11.5 ps, so its sign-off is SIGNOFF OPEN on that row and on one scan input that sign-off's timer leaves without a clock in shift (a fault of the tool, listed with its reason). The top routed clean and its sign-off passes 29 checks, slack (setup +15.5 ps at SS, hold +3.0 ps at FF), routing, DRC and LVS among them; it is SIGNOFF OPEN on `levels` alone, because the partition's verdict is OPEN. Flat timing across both levels misses setup by 11.5 ps on the same SRAM write data in each copy; the top keeps every setup budget of the partition, but delivers the mesh and near link inputs earlier than the partition's hold budgets at the fast corner and uses more than the partition's shift budgets; hold across both levels is met. The project's flat timing with the clock gates open times the registers that sign-off's timer leaves without a clock in shift. A trial on the partition's late inputs reached -29.9 ps at global route and is not in the build (record "Channel partition late inputs (trial)", with its patch). Every miss stands in `signoff/pending`.

The history of the passes and the notes behind the figures below are in [runs/history.rst](runs/history.rst). Every run that decided something has a record listed in [runs/README.rst](runs/README.rst).

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| throughput, transmit | at least 0.55 stores a cycle | 0.624 | channel_full, seventh run |
| throughput, receive | at least 0.55 stores a cycle | 0.624 | channel_full, seventh run |
| commit token to publish | at most 7 cycles | 6 cycles | channel_full, seventh run |
| freed slot to credit | at most 5 cycles | 4 cycles | channel_full, seventh run |
| line and branch coverage | 90% | 100% and 100% at both levels | `make test`; channel_full, seventh run; sb_full, seventh run |
| mutants caught, top | 26 of 30, 14 of 20 in control logic | 28 of 30, 20 of 20 (survivors: a landing commit pointer bit and one reset copy) | sb_full, seventh run |
| mutants caught, partition | 26 of 30, 14 of 20 in control logic | 30 of 30, 18 of 20 (survivors: a landing commit pointer bit and the credit count's reset value) | channel_full, seventh run |
| partition setup slack | at least 0 | -55.1 ps (SS), a listed miss | channel_full, seventh run |
| partition hold slack | at least 0 | +8.2 ps (FF) | channel_full, seventh run |
| top setup slack | at least 0 | +15.5 ps (SS) | sb_full, seventh run |
| top hold slack | at least 0 | +3.0 ps (FF), +17.3 ps (SS) | sb_full, seventh run |
| partition sign-off | SIGNOFF PASS | SIGNOFF OPEN (slack and one scan input in `signoff/pending`), 27 checks pass | channel_full, seventh run |
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN, 29 checks pass; open only `levels`, since the partition's verdict is OPEN | sb_full, seventh run |
| partition utilization | 54% routed | 52.5% | own checks, seventh run |
| channels between partitions | at most 12 um | 10.03 um | own checks, seventh run |
| static IR drop, top | at most 2% | 1.17% (VSS), 1.08% (VDD) | sb_full, seventh run |
| static IR drop, partition | at most 1% | 0.53% | channel_full, seventh run |
| static IR drop, PHY supply pins | at most 2% | 0.65% VDD, 0.96% VSS | sb_full, seventh run |
| clock insertion delay | at most 595 ps | 461.3 ps | flat, seventh run |
| clock skew across both levels | at most 100 ps | 87.4 ps | flat, seventh run |
| SLVT share | at most 25% | 9.0% (top 2.3%, partition 13.0%) | own checks, seventh run |
| flat timing, func setup | no negative slack | -11.5 ps (SS) on 24 endpoints, a listed miss; +277.3 ps (FF) | flat, seventh run |
| flat timing, func hold | no negative slack | +17.3 ps (SS), +3.0 ps (FF) | flat, seventh run |
| flat timing, shift setup | no negative slack | +6,178.7 ps (SS) | flat, seventh run |
| flat timing, shift hold | no negative slack | +17.3 ps (SS), +3.0 ps (FF); with the clock gates open, the 5,120 registers behind the spare gates +27.6 ps (SS), +8.2 ps (FF) | flat, seventh run |
| scan shift | every chain passes | 40 of 40 chains, 4,084 cycles, 0 failures (partition alone: 4 of 4) | own checks, seventh run |
| top global route | no overflow | 0 gcells | top stages, fifth run |
| top detailed route | 0 violations | 0 (sign-off's routing rules, opens and shorts) | sb_full, seventh run |
| partition port budgets in flat timing | every copy within its budgets | setup budgets held in every copy (the westmost copy's link inputs 799.7 of 820 ps, after the threshold swaps); hold budgets missed at FF (mesh inputs 27.1 to 35.3 of 60 ps, near link inputs 49.8 to 75.5 of 80 ps) and shift budgets missed (up to 3,556.8 of 3,000 ps), listed misses | flat, seventh run |
| `make signoff` from a clean checkout | every part passes | 10 of 18 parts pass; the 8 that fail are the two OPEN sign-offs and the six flat timing runs, on listed misses | make signoff, seventh run |

The runs named above are recorded as follows.

| run | what it is | record |
|---|---|---|
| make signoff, seventh run | `make signoff` from a clean checkout at commit 65731b5, ended, on the build stages of the fifth run kept by their stamps, with the top's `eco_flat`, final and GDS stages made for the threshold swaps | "`make signoff` from a clean checkout", seventh run |
| channel_full, seventh run; sb_full, seventh run | the sign-off of each level in that run | "`make signoff` from a clean checkout", seventh run |
| flat, seventh run; own checks, seventh run | flat timing and the project's own checks in that run, on the netlists and parasitics of its sign-off runs | "`make signoff` from a clean checkout", seventh run |
| make signoff, sixth run | the same at commit d3bd768, before the threshold swaps, whose flat timing chose them | "`make signoff` from a clean checkout", sixth run |
| top stages, fifth run | the top's stage logs of the build that the fifth run made from an empty build folder at commit c6443cf | "`make signoff` from a clean checkout", fifth run |
| channel_full, flat budgets | partition at the late selects, signed off on its own against the port budgets from flat timing | "Channel partition on the flat budgets" |
| sb_full, flat budgets | whole top sign-off of the top rebuilt on that partition, after its ECO, route repair and threshold swap | "Top on the partition of the flat budgets" |
| flat, flat budgets; own checks, flat budgets; top, flat budgets | flat timing and the project's own checks on the netlists and parasitics of sb_full and channel_full, and the top's stage logs | "Top on the partition of the flat budgets" |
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
| make signoff, fifth run | `make signoff` from a clean checkout at commit c6443cf, which built both levels from an empty build folder; its top sign-off did not end within the session | "`make signoff` from a clean checkout", fifth run |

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
| `make test-targets-bad` | the floorplan and scan target check on its bad cases, which it must refuse (in CI) |
| `make model` | both Murphi models, outside CI |
| `make partition-place`, `make partition-report` | the partition through placement, and its reports |
| `make partition-final`, `make partition-abstract` | the partition to GDS, and its LEF and Liberty views |
| `make synth LEVEL=top`, `make top-pdn`, `make top-ir`, `make top-place` | the top's synthesis, floorplan and grid, drop estimate and placement |
| `make top-cts`, `make top-route`, `make top-final` | the top's scan and clock tree, routing, and final database with GDS |
| `make top-eco`, `make top-eco-fix`, `make top-eco-vt` | the ECO stages on the routed top (repair, a route repair on its markers, threshold swaps), which `make top-final` runs in turn |
| `make top-eco-flat`, `make flat-budget-swaps`, `make flat-vt-swaps` | threshold swaps chosen on flat timing, which `make top-final` makes on the routed top: `make flat-budget-swaps` chooses them on a partition copy's setup budget outside it and `make flat-vt-swaps` on slack, and each writes `flow/top/eco_flat_swaps.txt`, whose cells are those of the build it was chosen on; the list of commit 65df67a's build stays as `flow/top/eco_flat_swaps_65df67a.txt`, for `make top-eco-flat TOP_ECO_FLAT_SWAPS=flow/top/eco_flat_swaps_65df67a.txt` at that commit |
| `make top-clock-probe PROBE_DIR=... PROBE_WIRES=global` | clock pin arrivals and mesh input hold of a tree database, a diagnostic |
| `make bumps`, `make bumps-check`, `make signoff-ir` | the bump plan, its freshness check, and sign-off's drop at the PHY pins |
| `make scan-sim-channel`, `make scan-sim-sb`, `make scan-bad` | scan shift simulation of each level's final netlist, and its refused cases |
| `make flat-timing`, `make clock-insertion`, `make slvt-share`, `make partition-channels` | the project's own checks on both levels' final outputs; flat timing also fails on a partition port group that uses more than its budget, and its runs `shift-open-SS` and `shift-open-FF` time shift with the clock gates open, since sign-off's timer leaves the registers behind the skid's spare gates without a clock there |
| `make own-checks-bad` | each own check on its bad case, which it must refuse (needs the placed top) |
| `make signoff` | both levels rebuilt to GDS and signed off, summary in `build/signoff_summary.txt` (hours) |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC in `build/handoff/`, with a manifest and a check |
| `make handoff-check-bad` | the hand-off check on views with known faults, which it must refuse |
| `make place` | both levels through placement |
| `make views`, `make views-check` | the PHY views, and the check that the committed ones are current |

`build/` holds every result and is never committed. Each stage reruns when the content of its inputs changes.

## Release 1.0

Release 1.0 is recorded here once its `make signoff` run has ended.
