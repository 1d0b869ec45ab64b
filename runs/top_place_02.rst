Second top placement
====================

This run repeats the top placement of the first record (``make top-place``, same floorplan, grid,
partition abstract and PHY views) with four changes to the flow. Timing is at the slow corner with
placement parasitics and ideal clocks, so every figure here is an estimate.

Changes
-------

The flow mode of the SDC now makes the setup paths from ``scan_en`` false. They were the worst
paths of the first run (-250 ps), but ``scan_en`` only switches with the clock stopped or in shift
at 10 ns. Hold on the shift paths is still checked, and ``func`` and ``shift`` hold ``scan_en`` by
case analysis as before.

The broadcast to ``u_channel_0`` had 731 ps of bare wire. One BUFx24 at x 520 um drove the pins
of partitions 0 to 3 as a single net (132 fF, 415 um to partition 0), and the slew at the
partition pin was 2,199 ps. The partition abstract gives its pins no slew limit, so
``repair_design`` saw nothing to fix there. The placement stage now sets the kit's 320 ps limit on
every pin and runs ``repair_design -max_wire_length 180``. The resizer warns below 151 um that
repeaters add delay:

::

    [WARNING RSZ-0065] max wire length less than 151u increases wire delays.

The slew miss on ``_62_/A`` (3,276 ps) was on net ``_26_``, the output of the only TIELO cell.
It drove the eight buffers of the top's own ``scan_out[39:32]`` at the west and east edges and
twelve ``channel_id`` pins, 172 fF of wire from the middle of the band. ``repair_tie_fanout`` now
gives every load its own tie cell.

``set_routing_layers -signal M2-M7 -clock M2-M7`` follows the kit's RC settings in the placement
stage, so the top's layers are stated where the estimates are made, and the target check finds them.

Attempts
--------

The first attempt stopped right after the new tie cells, because the parasitics were stale:

::

    [INFO RSZ-0042] Inserted 23 tie TIELOx1_ASAP7_75t_R instances.
    [INFO RSZ-0042] Inserted 13 tie TIEHIx1_ASAP7_75t_R instances.
    [ERROR EST-0104] inconsistent parasitics state

The placement parasitics are now estimated again before ``repair_design``. The second attempt
completed:

::

    [INFO RSZ-0034] Found 2423 slew violations.
    [INFO RSZ-0036] Found 298 capacitance violations.
    [INFO RSZ-0037] Found 1634 long wires.
    [INFO RSZ-0038] Inserted 9956 buffers in 2430 nets.
    [INFO RSZ-0094] Found 1230 endpoints with setup violations.
    worst slack max -88.80
    worst slack min -111.83
    tns max -3910.88
    Design area 122380 um^2 45% utilization.

``repair_timing`` started at -305 ps and ended at +0.45 ps by its own estimate. After the last
legalization and a fresh estimate the same paths read -88.8 ps. The per-channel reports in the
stage failed on a wrong object list and were made again on the saved database with the corrected
report commands.

Results
-------

============================================================ =========== ===========
path (slow corner, ideal clocks), slack in ps                run 01      run 02
============================================================ =========== ===========
worst overall                                                -250        -88.8
total negative slack                                         -24,516     -3,911
``scan_en`` to ``u_link_restart``                            -250        false
lane 1 grant to the queue 3 pop (hub)                        masked      -88.8
hub to ``u_tx_beat``                                         masked      -76.2
broadcast flit to ``u_channel_0``                            -151        +102
broadcast flit to ``u_channel_1`` to ``u_channel_6``         not read    +200 to +504
broadcast flit to ``u_channel_7``                            +87         +164
lane fields to ``u_channel_0`` and ``u_channel_7``           not read    +104, +289
``link_tx_flit`` to the hub queues, every channel            +2,176      +2,176 to +2,417
``tx_beat`` to the PHY's TX pins                             +666        +668
the PHY's RX pins to ``rx_beat``                             +569        +569
mesh inputs (worst ``u_channel_6/mesh_in_valid``)            not read    +41
worst slew slack                                             -2,956      +0.01
============================================================ =========== ===========

The broadcast now has six BUFx16f repeaters from the ``rx_beat`` register to partition 0, and
arrives at 676 ps against 778 ps required. The tie net is gone from the slew report.

The worst path is now inside the hub. ``u_tx_arbiter`` drives ``lane1_grant[3]``, the select of
256 lane 1 multiplexers, and repair built a chain of six BUFx6f with 9 to 14 loads each along the
hub's north edge, from x 429 to 389 um. The OR gate that pops queue 3 (``_51_``) sits at the end
of that chain, so the pop waits 238 ps for buffers that serve the data multiplexers. The second
worst path, into ``u_tx_beat``, was not read in detail.

Open
----

- The placed WNS is -88.8 ps against -47 ps. The next step is to take the queue pops off the
  grant's select tree (a separate driver or a balanced tree for the multiplexer select) and to
  look at the 89 ps lost between ``repair_timing`` and the final report.
- The flit paths out of the partitions arrive at about -1,300 ps at the pin, as do the mesh
  outputs, from the abstract's output arcs. Their slack is not believable until the abstract's
  output timing is checked.
- Hold (-111.8 ps) is not judged before the clock tree.
- This run started the stage's recipe directly, with the settings that make passes, so that make
  would not rebuild the floorplan and grid. ``scripts/check_targets.py`` on the partition and
  this database ends with ``check_targets: 87 passed, 0 failed``.

.. image:: top_place.png
