Third top placement
===================

The second placement left the hub at -88.8 ps. ``repair_timing`` had ended at +0.45 ps by its
own estimate, and the fresh estimate after the final ``detailed_placement`` read -88.8 ps, so
the loss came from legalization and not from the repair itself. This run repairs once more on
the legal placement (parasitics estimated again, ``repair_timing -setup``, then a last
``detailed_placement``). It also starts from the current RTL, with the partition reset and
``channel_id`` registered at the partition edge, so synthesis, floorplan, grid and the
partition abstract were rebuilt (``make top-place``).

The tool's lines (``build/top/place.timing.rpt``)::

  worst slack max -27.13
  tns max -111.88
  g_queue[1].u_queue/_1936_/D (DFFHQNx1_ASAP7_75t_L)  899.12  926.25  -27.13 (VIOLATED)
  g_queue[1].u_queue/_1934_/D (DFFHQNx1_ASAP7_75t_L)  907.75  928.71  -20.96 (VIOLATED)

The worst path is still the arbiter's grant into a queue pop: nine levels in ``tx_arbiter``
(471 ps), five buffers of the grant's fanout to the lane multiplexers (251 ps), then the pop
logic of queue 1. Every other kind of path meets.

=================================== ========= =========
figure (slow corner, ideal clock)   second    third
=================================== ========= =========
WNS                                 -88.8 ps  -27.1 ps
TNS                                 -3,911 ps -111.9 ps
broadcast, worst channel            +102 ps   +102 ps
flits to the hub, worst channel     +2,176 ps +2,176 ps
PHY TX / RX pins                    +668 ps   +668 / +569 ps
floorplan and scan targets          87 of 87  87 of 87
=================================== ========= =========

This is within the -47 ps asked for at placement. Hold is not judged before a clock tree. The
grant fanout is still the first thing to watch at the tree: giving the pop its own driver, or
taking the pop one cycle later, would remove the buffer chain from the path. The placed
design holds SLVT cells that repair chose, and their share (limit 25%) has not been counted.
