Channel partition placement: timing at 943 ps
=============================================

This is the kept placement of the channel partition (``make partition-report``), read at the slow
corner with 5% derates on cells and nets, 10% on the SRAMs, 28 ps of setup uncertainty, an ideal
clock and placement parasitics. The SRAM views are typical only, so every figure that crosses an
SRAM is an estimate, and none includes a clock tree.

Summary
-------

=================================== ==============
figure                              value
=================================== ==============
WNS                                 -115.0 ps
TNS                                 -216.7 ps
violating endpoints                 2
worst hold (ideal clock)            18.4 ps
cells after placement               13,899
standard-cell area                  2,039.6 um2
utilization (specification's terms) 47.8%
global-route overflow               734 (509 gcells)
=================================== ==============

Port buffers are 2,089 of the cells. The placed utilization is below 54% on purpose, since the
outline leaves 20% over the scan netlist for repair, the clock tree and hold buffers, and the
specification counts utilization on the routed partition.

Worst path of each kind
-----------------------

================== ============================================== ========
kind               worst path                                     slack ps
================== ============================================== ========
mesh outputs       ``rst_n`` to ``mesh_in_ready``                 -115.0
SRAM writes        ``link_clear`` register to landing header data 40.7
flits to the hub   ``rx_lanes`` register to ``rx_error[1]``       69.4
broadcast inputs   ``link_clear`` to a ``tx_stream`` register     81.4
mesh inputs        ``mesh_in_valid`` to an ``ingress`` register   148.5
SRAM reads         staging bank 1 to a ``tx_stream`` register     517.5
================== ============================================== ========

The two violating endpoints are the reset gating of ``mesh_in_ready`` and ``mesh_out_valid``,
which no placement closes (see the constraints record). Without them the partition meets 943 ps
with 14.8 ps to spare, on ``rst_n`` into an ``ingress`` register.

The SRAM reads are registered right at the macro, so they have half a cycle to spare. The write
side is the one to watch. The worst register-to-register path starts at the partition's
``link_clear`` register, runs through the ``rx_lanes`` ring checks (an OR tree of five levels)
into the landing write-data select and ends on the header SRAM's ``wd_in``, in 16 cells and
824 ps. The fakeram needs about 50 ps of hold at every corner, and the hold buffers on its
inputs come out of this 40.7 ps once the tree is built. Registering the landing write data, or
the ring-check result that selects it, would take this path off the SRAM pins. That change is
for the RTL.

Not checked: the clock tree, hold with real clock arrivals, the fast corner, detailed routing and
the shift mode's own timing.
