Channel partition placement: timing at 943 ps
=============================================

This is the placement of the channel partition after the RTL registered its reset at the
partition edge (``make partition-report``), read at the slow
corner with 5% derates on cells and nets, 10% on the SRAMs, 28 ps of setup uncertainty, an ideal
clock and placement parasitics. The SRAM views are typical only, so every figure that crosses an
SRAM is an estimate, and none includes a clock tree.

Summary
-------

=================================== ==============
figure                              value
=================================== ==============
WNS                                 26.1 ps
TNS                                 0 ps
violating endpoints                 0
worst hold (ideal clock)            18.3 ps
synthesized cells                   9,608
cells after placement               13,864
standard-cell area                  2,038.5 um2
utilization (specification's terms) 47.7%
global-route overflow               655 (444 gcells)
=================================== ==============

Port buffers are 2,089 of the cells. The placed utilization is below 54% on purpose, since the
outline leaves 20% over the scan netlist for repair, the clock tree and hold buffers, and the
specification counts utilization on the routed partition.

Worst path of each kind
-----------------------

================== ============================================== ========
kind               worst path                                     slack ps
================== ============================================== ========
SRAM writes        partition register to landing header data      26.1
broadcast inputs   ``link_clear`` to a ``tx_stream`` register     88.6
flits to the hub   ``tx_stream`` register to ``link_tx_flit[9]``  113.8
mesh inputs        ``mesh_in_valid`` to an ``ingress`` register   125.8
mesh outputs       reset register to ``mesh_in_ready``            244.2
SRAM reads         staging bank 1 to a ``tx_stream`` register     514.6
================== ============================================== ========

Before the reset register, the same flow gave -115.0 ps (TNS -216.7 ps) on the two endpoints of
the constraints record. With it, the mesh outputs have 244 ps to spare and the partition meets
943 ps at placement.

The SRAM reads are registered right at the macro, so they have half a cycle to spare. The write
side is the one to watch. The worst path starts at a register of the partition's top module
(``link_clear`` in the run before the reset change), runs through the ``rx_lanes`` ring checks
(an OR tree of five levels) into the landing write-data select and ends on the header SRAM's
``wd_in``, in about 16 cells and 839 ps. The fakeram needs about 50 ps of hold at every corner,
and the hold buffers on its inputs come out of this 26.1 ps once the tree is built. Registering the landing write data, or
the ring-check result that selects it, would take this path off the SRAM pins. That change is
for the RTL.

Early sign-off
--------------

``signoff run signoff/crayfish_channel.toml --early build/partition/place.odb`` passes lock,
placement (taps), exceptions and constrained. It fails sdc on every port (``no [[timing.port]]
gives input_ns``), because the partition's configuration has no port entries yet. With three
entries added in a scratch copy of the configuration (mesh ports at 0 and 0.35 ns in func, every
other port at 0 and 0.5 ns in func, every port at 0 and 3.0 ns in shift, ``BUFx2_ASAP7_75t_R``
and 4 fF), the same run passed sdc too, 20 of 20 items.

Not checked: the clock tree, hold with real clock arrivals, the fast corner, detailed routing and
the shift mode's own timing.
