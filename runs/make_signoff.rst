``make signoff`` from a clean checkout
======================================

``make signoff`` rebuilds both levels and then runs sign-off and the project's own checks, one
part after another (``mk/signoff.mk``). We ran it in a fresh clone of the repository, with an
empty ``build`` folder and an empty ``HOME``, as
``make signoff FLOW_THREADS=6 TOP_THREADS=6 SIGNOFF_JOBS=4``.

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
