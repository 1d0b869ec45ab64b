Top, fifth pass: full sign-off
==============================

The full sign-off run of the top's fifth pass (record "Top, fifth pass"), the database that
``make`` builds from commit b814cf4, made as ``make signoff`` makes it, with 8 jobs::

  signoff run signoff/crayfish_sb.toml -j 8 --out build/signoff/sb_full

It ran from 11:37 to 15:46 UTC, 248 minutes 38 seconds of wall time (597 minutes of user time).
Two other runs shared the machine during its last 50 minutes (the legalizer trials and the
branch's top of record "Top, grant stage trial"). The run sb_fifth of the same database, made
with ``--only``, had left ir, routing, clocks and macros unjudged.

The tool's lines
----------------

The verdict, and each check's line (the seconds count from the run's start)::

  PASS  lvs          7 of 7 items passed, 3168 s
  PASS  grid         7 of 7 items passed, 2686 s
  PASS  drc          3 of 3 items passed, 3054 s
  PASS  parasitics   3 of 3 items passed, 3877 s
  PASS  electrical   13 of 13 items passed, 3877 s
  OPEN  slack        23 of 30 items passed, 3878 s
  PASS  macros       11 of 11 items passed, 3886 s
  PASS  power        3 of 3 items passed, 7306 s
  FAIL  clocks       7 of 8 items passed, 10153 s
          fail pending/*: nothing fails under the pending row crayfish_sb:clocks: remove the row
  FAIL  ir           2 of 3 items passed, 12375 s
          fail pending/*: nothing fails under the pending row crayfish_sb:ir: remove the row
  OPEN  routing      5 of 6 items passed, 14892 s
          fail rules/Metal_Spacing/M3: 6 in .../routing/violations.txt: VDD and
          g_queue[4].u_queue/_1289_ at 450.981 136.866 um, VSS and net21123 at 337.905 125.844 um,
          VSS and net21152 at 434.781 132.276 um and 3 more
  FAIL  record       21 of 22 items passed, 0 s
          fail setup_slack_ns: -0.16203, recorded as -0.11821 (within 0.0189)
  SIGNOFF FAIL crayfish_sb (not signed off): 25 passed; failed: ir, clocks, record; open:
  routing, slack; not applicable: frozen, antenna, rebuilt, faults

The function checks (bench 15 of 15, coverage, mutants, gatesim 24 of 24, equiv), size, design,
structure, placement, rtl, corners, exceptions, constrained, sdc, crossings, levels and goals
passed as well.

What the run decided
--------------------

* **clocks passes.** The clock slew miss of the fourth pass (92.0 ps against 60 at TT on
  ``u_link_restart/_854_/CLK``) is gone with the register moved to a leaf buffer
  (``TOP_SINKS_ON_LEAVES=1``). The pending row is removed, as the tool asks.
* **ir passes.** The worst drop is 1.66% on VDD (11.6 mV) and 1.11% on VSS (7.75 mV) from the
  tool's ``ir/VDD.log`` and ``ir/VSS.log``; the fourth pass read 1.81% and 2.18%. The partition
  supply pins in 5.4 um pieces (record "Top, fifth pass") took the VSS peak inside partition 2
  away. The pending row is removed. The drop at the PHY's supply pins from this run's voltage
  files (``make ir-phy-pins SIGNOFF_IR_DIR=build/signoff/sb_full``)::

    VDD: 4.05 mV at u_phy (0.58% of 0.7 V)
    VSS: 5.16 mV at u_phy (0.74% of 0.7 V)
    IR_PHY_PINS PASS: worst 0.74% against 2%

* **macros passes** (11 of 11) on this pass.
* **routing stays open** with the six M3 spacings that the router left after its 21 rounds,
  each between a signal wire and the supply grid's via stacks in the hub. The check's strip
  reports also list corner spacing, minimum width and end-of-line markers; its one failing item
  is the M3 spacing.
* **slack stays open** with the figures of run sb_fifth: setup -162.0 ps at SS in func on the
  grant-to-pop path (1,023 endpoints), hold -12.3 ps at SS on ``u_phy/tx_ready`` into ``tx_beat``
  and -12.1 ps at FF on queue scan inputs.
* **record fails** on one figure: the setup slack of -162.0 ps against the -118.2 ps that the
  fourth pass's run wrote to ``runs/signoff.csv``. The other 21 figures lie within 2%. This run
  was made without ``--record``; the figure is written again by the next full run with it, and a
  pending row says so until then.

With the pending rows changed as above (clocks and ir removed; routing brought to this run;
record added), the same run reads SIGNOFF OPEN. That was not seen in a run, since a second run
of four hours did not fit in the session.

The project's own scripts
-------------------------

The flat timing, insertion and skew, SLVT share and channel scripts of record "Top, fifth pass"
read the netlist and the SPEF files of run sb_fifth. This run wrote the same files from the same
database: ``final.v`` is byte for byte the same and ``SS.spef`` and ``FF.spef`` differ only in
their ``*DATE`` line (compared with ``cmp`` after dropping that line). The scripts were not run
again, and their figures stand for this pass: flat func setup -162.0 ps and hold -41.3 ps (SS),
insertion 549.0 ps, skew 193.6 ps against 100, SLVT 3.8% (top), 4.7% (partition), 4.4% (block),
widest channel 10.10 um.

Not done
--------

``make signoff`` from a clean checkout was not run: the partition's build (54 minutes), the top's
(2 hours 17 minutes) and this run (4 hours 9 minutes) do not fit in one session in sequence.
