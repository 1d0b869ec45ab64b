Channel partition placement: constraints and the reset path
===========================================================

The first placement of the channel partition at 943 ps (slow corner, 5% derates, 10% on the
SRAMs, 28 ps setup uncertainty, ideal clock, placement parasitics) missed by 291 ps on almost
every register. Timing repair could not move it.

::

   [INFO RSZ-0094] Found 3968 endpoints with setup violations.
       final |  15 | 431 | 30 | 15 | 41 | +0.1% | -291.448 | -3189.5 | -461820.9 | 3916 | u_landing/_4019_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.

Diagnosis
---------

The worst slack by start point showed three ports, not the logic.

============= ========
start point   slack ps
============= ========
channel_id[0] -290.6
scan_en       -202.9
rst_n         -136.3
link_clear    71.4
mesh_in_valid 157.9
============= ========

``rx_lanes`` compares each lane's channel field with ``channel_id`` and feeds the result straight
into the landing write logic. With the link-side budget of 500 ps in front of it, that path
cannot fit in one cycle. ``channel_id`` is tied to the partition's number at the top and never
changes, so these paths may take more than one. ``scan_en`` drives the SE pin of all 3,531 scan flops. The flow leaves it free so that the
shift paths get hold repair, but it only switches with the clock stopped or in shift at 10 ns,
so its setup paths at 943 ps are false in the flow too. Sign-off holds it by case analysis in
each mode.

Fix
---

Two exceptions in the channel SDC, each with its reason above it. ``set_false_path -setup -from
scan_en`` is read only in the flow's own sessions, since sign-off sets ``scan_en`` by mode. For
``channel_id`` we first wrote a false path, which gave the table below. The early sign-off run
then failed it, because a port cut in every mode keeps no bound::

   FAIL  constrained  18 of 19 items passed, 21 s
           fail inputs: 3 inputs are cut in every mode (give an asynchronous one a set_max_delay): channel_id[0], channel_id[1], channel_id[2]

so the SDC now gives paths from ``channel_id`` two cycles (``set_multicycle_path -setup 2`` and
``-hold 1``). Those paths take about 1,180 ps against about 1,830 ps allowed, so the figures
below stand, and the early run's ``constrained`` check passes. Registering ``channel_id`` in
``rx_lanes`` would remove the exception.

======================= ========= ========== =====================
run                     WNS ps    TNS ps     violating endpoints
======================= ========= ========== =====================
before                  -290.6    -459,310.6 3,916
after                   -86.9     -176.3     2
======================= ========= ========== =====================

What is left is in the RTL
--------------------------

The two endpoints left are ``mesh_out_valid`` and ``mesh_in_ready``, both reached from ``rst_n``
through one AND gate.

::

   500.0  500.0 ^ input external delay
     6.1  506.1 ^ rst_n (in)
    45.6  551.7 ^ input1181/Y (BUFx5_ASAP7_75t_R)
    54.3  605.9 ^ place4818/Y (BUFx6f_ASAP7_75t_R)
    34.7  640.7 ^ _06_/Y (AND3x1_ASAP7_75t_L)
    38.5  679.2 ^ place4312/Y (BUFx6f_ASAP7_75t_R)
    22.1  701.3 ^ mesh_out_valid (out)
  -350.0  565.0   output external delay
                  -136.3 slack (VIOLATED)

The RTL gates both outputs with the reset port itself (``mesh_out_valid = egress_valid && rst_n
&& !scan_en`` in ``crayfish_channel``, and ``mesh_in_ready`` likewise in ``ingress``). The reset
comes from the hub, 500 ps away, and the mesh budget is 350 ps, which leaves 65 ps for a path from
the south edge to the north edge of a 127 um block. No placement closes that. The fix belongs in
the RTL: gate the two outputs with a register of the partition (for example a registered copy of
``rst_n``), at the cost of one more cycle of reset latency that the specification would then
state. The ``scan_en`` term is held constant by sign-off and is no problem.

Not checked here: hold with a built clock tree, the fast corner, and routing.
