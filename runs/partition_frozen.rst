Channel partition on the frozen outline (branch ``grant-pop``)
==============================================================

The specification's frozen partition outline, 101.142 x 127.440 um, is now fixed in the
partition's floorplan (``PARTITION_DIE_WIDTH`` in ``mk/partition.mk``): core 98.982 x 125.280
um, against 96.606 um that the synthesis estimate gives. The partition was built from synthesis
to its views on 4 threads (``make partition-abstract FLOW_THREADS=4``) and signed off (run
channel_frozen, ``signoff run signoff/crayfish_channel.toml -j 3``).

Flow
----

* Global route after repair: setup +25.9 ps, hold +3.6 ps (the fifth pass: +28.0 and +0.9).
* Routed: setup -6.1 ps at the slow corner, hold -1.8 ps at the fast one, so the repair stage
  ran: 6 threshold-voltage swaps and 81 hold buffers (218 cells new, resized or moved); the
  router on the routed wires reached 0 violations.
* The slew ECO's global routing then stopped the stage twice (``GRT-0116``), once with the
  default congestion rounds and once with the global-route stage's 100: one gcell over by one
  track (capacity 0, usage 1, at ``u_ingress/_1438_``). The ECO now allows that overflow and
  counts it (``eco: global route overflow regions 1``); its router reached 0 violations.
* Utilization by the specification's definition (``make partition-utilization-final``):
  2,579.8 um² of standard cells, 56.5%, against 54%. The cells grew by 114.6 um² over the
  second routed partition's 2,465.2 um², on which the frozen outline was computed, so the
  outline does not give 54%.

Sign-off (run channel_frozen): SIGNOFF FAIL, 21 checks passed
-------------------------------------------------------------

* slack: setup -14.0 ps at SS, ``link_rx_flit[484]`` to ``u_rx_lanes/_2078_/D``, 2 endpoints.
* electrical: one slew of 322.5 ps against 320 at ``output1716/A``, in both modes.
* lvs and drc: the GDS was not rebuilt (``partition-abstract`` does not make it), so the GDS
  is the old outline's: not judged.
* gatesim: every run with registers started at ones fails at time 0 on the assertion of the TX
  buffer's select copies (``tx_beat.sv:318``). The assertion checks whenever the synchronised
  reset reads 1; the likely cause, not yet confirmed, is that at time 0 with every register at
  one it reads 1 before any reset has been applied. The receive valid's assertions have the same guard. This is a fault of the
  assertions, not yet fixed; the RTL checks (bench, coverage, mutants) do not start registers
  at ones and pass.
* record: the figures differ from the recorded ones, as they should for a new outline.

Open
----

* A larger outline or fewer cells for 54%; the GDS and a full sign-off of this partition; the
  assertions' guard; the top on the frozen outline has not been built.
