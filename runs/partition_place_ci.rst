Channel partition placement from a clean build in CI
====================================================

This is the first ``make test`` run on an empty build folder, after the RTL registered the
partition reset and ``channel_id`` at the partition edge. It ran the partition from synthesis
through timing-driven placement, the early sign-off of both levels and
``scripts/check_targets.py``. It found that the flow does not start from an empty folder and
that the placed database has supply pins on no net.

A stage stamp hashes the database it reads
------------------------------------------

``make partition-place`` stopped before synthesis::

  sha256sum: build/partition/scan.odb: No such file or directory
  make[2]: *** [mk/partition.mk:52: build/partition/place.odb.stamp] Error 1

Each stage's stamp is a target of its own with ``FORCE``, and its recipe hashes the previous
stage's database. Make reaches the stamp of the place stage before it has built the scan
stage, so on a clean folder the hash finds no file. Earlier runs always had the databases of
a previous run. ``make test`` now asks for the stages one at a time, from ``synth.v`` to
``place.odb``, which gives every stamp its input. The flow itself would need the stamp to list
the previous database as a prerequisite.

Supply pins of inserted buffers
-------------------------------

``scripts/check_targets.py`` reported::

  FAIL supply pins connected: 6220 supply pins off VDD and VSS, first input1/VDD open,
  most on BUFx2_ASAP7_75t_R 5224, BUFx3_ASAP7_75t_R 462, BUFx5_ASAP7_75t_R 320

These are the port buffers of ``buffer_ports`` and the buffers of ``repair_design`` and
``repair_timing``. The pdn stage connects supplies with ``global_connect`` and checks the grid
with ``check_power_grid``, but the buffers come later and nothing connects them. The check of the
grid does not see them either, because it only follows instances that are on the net. A
``global_connect`` after repair in the place stage would close this. We also found that
``check_placement`` passes with two SRAMs overlapping, so the SRAM checks of
``scripts/check_targets.py`` are the only ones that judge the macros.

Figures
-------

The partition took 58 s from RTL to the placed database, 29 s of it in the place stage.

================================== ================== ==================
figure                             reset register run this run
================================== ================== ==================
WNS (slow corner, ideal clock)     26.1 ps            36.1 ps
TNS                                0 ps               0 ps
scan flops                         3,532              3,535
cells after placement              13,864             13,945
standard-cell area                 2,038.5 um2        2,049.2 um2
utilization (specification)        47.7%              48.0%
================================== ================== ==================

The early sign-off passed at both levels (``SIGNOFF PARTIAL``, every judged item passed) on
``build/partition/place.odb`` and on the top netlist. Hold, global-route overflow and the worst
path of each kind were not measured in this run, because ``make partition-report`` was not run.

Follow-up
---------

Both fixes went into the flow after this run: the stamp of each stage now lists the previous
database as a prerequisite, and the place stage runs ``global_connect`` after repair. On the
next placement ``scripts/check_targets.py`` passed every partition target (85 of 86 checks,
the one failure being the top's missing routing-layer setting).
