Runs
====

``runs.csv`` is the table of every run that decided something, one row a run: the record it
belongs to, the level, the last stage reached, setup WNS and TNS at the slow corner, the worst
hold slack, global-route overflow, DRC count and standard-cell area. An empty field was not
measured in that run. Hold before a clock tree is read against ideal clocks and decides nothing.

Each record (``*.rst``) gives the tool's own lines, the diagnosis, the fix that followed and the
figures before and after. Figures on SRAM paths rest on typical-only views, and those before a clock tree on ideal
clocks, so they are estimates.

================================ ==================================================
record                           what it decided
================================ ==================================================
``synth_slots.rst``              cell counts at SLOTS 32, 48 and 64; SLOTS kept at 48
``partition_floorplan.rst``      partition outline, SRAM columns, pins and port budgets
``partition_place_constraints``  first placement, the reset path from rst_n to mesh_in_ready
``partition_place_congestion``   the pin strip above the SRAM columns
``partition_place_timing.rst``   placement at 943 ps after the reset register
``partition_place_ci.rst``       clean build in CI, stamps and open supply pins
``top_pdn_01.rst``               top grid and bumps, drop at the PHY supply pins
``top_pdn_02.rst``               grid on the bump plan, PHY pins within 2%
``top_place_01.rst``             first top placement
``top_place_02.rst``             broadcast repeaters, tie fanout, the hub's grant fanout
``top_place_03.rst``             a second repair on the legal placement, top within target
``partition_route.rst``          clock tree, routing, GDS and views of the partition
``scan.rst``                     chains of both levels and the scan shift simulation
``own_checks.rst``               flat timing, insertion, SLVT share and channels
``top_route.rst``                top scan, clock tree and the first global route
``top_route_02.rst``             the tree's lead, PHY pin access, detailed route
``make_signoff.rst``             ``make signoff`` from a clean checkout
``top_route_03.rst``             the hub group, routing, GDS, the hold ECO and the top's sign-off
``top_route_04.rst``             grid V6 arrays, slew repair on global routes, 21 routing rounds
``top_cts_05.rst``               trunk buffers in the port strip, a register off a branch net
``top_route_05.rst``             clean rebuild, tree settings on, partition supply pins in pieces
``top_grant_trial.rst``          grant stage RTL on a branch, its placement, tests, the hold ECO
``top_signoff_05.rst``           the fifth pass's full sign-off: clocks and ir pass, routing open
``top_fill.rst``                 fillers only where cells stand: the top's database 1.18 GB to 264 MB
``top_final_report.rst``         the final report's SPEF names and mode, now as sign-off reads them
``flat_timing_shift.rst``        shift timing with scan_en held, partition port budgets against flat use
``partition_frozen.rst``         partition on the frozen outline: SRAM clock twins, link hold budget, 53.0%
``top_grid_m3.rst``              the grid's M3 stack bars on the M3 tracks, not yet routed
``top_clock_frozen.rst``         top on the frozen outline: tree without deliberate skew, scan by leaf
``top_route_frozen.rst``         top routed on the frozen outline, its partial sign-off and own checks
``top_reset_copies.rst``         top rebuilt with the reset copies, whole sign-off, edge nets in
                                 flat timing, hand-off view fixes, the ECO's parasitics
``top_eco_phy_clock.rst``        the hub tree's routed lateness, the ECO on the PHY clock, threshold
                                 swaps on the top's and on flat timing's short paths, both levels
                                 signed off
``partition_budgets.rst``        partition port budgets from flat timing, late selects in the RTL,
                                 port buffers beside their pins, the partition signed off on them
``history.rst``                  status history, earlier passes' figures, surviving mutants
``top_flat_budgets.rst``         the top on the partition of the flat budgets, a route repair after
                                 the ECO, sign-off and flat timing of the budgets
``partition_late_inputs.rst``    late inputs at their pins, one-gate selects, input clocks (trial,
                                 changes in ``partition_late_inputs.patch``)
================================ ==================================================

Layout pictures: ``partition_place.png`` and ``partition_route.png`` (the partition of record "Channel partition on the flat budgets"), ``top_place.png`` (third top pass) and ``top_route.png`` (the routed GDS of record "Top on the partition of the flat budgets"), ``top_place_grant_trial.png`` (the grant stage's legalized placement), ``top_place_grant_released.png`` (the same with the hub region released after global placement), ``top_cts_frozen.png`` (the top on its frozen outline after tree run 4, drawn by ``flow/top/shapes.tcl`` and ``flow/top/picture.py`` from its tree database).
