Scan chains and shift simulation
================================

Both levels now stitch their scan flops with ``scripts/scan_stitch.py``, a stage right after
placement. The flops were swapped to ``SDFHx1`` before placement with SI on their own QN. The
script orders them along a snake of bands across the long side of the flops' bounding box,
keeps the band width with the least wire of eight tried (2 to 24 um), and cuts the order into
chains whose lengths differ by one flop at most. Each segment goes to the chain, and in the
direction, that gives the shortest legs to its ports. The tie that the RTL left on each
``scan_out`` is removed and the last flop's QN drives the port through the port buffer.

The top's one synchronizer (``u_reset_sync/u_sync``, found from the RTL hierarchy and then by
which flop feeds the other's D) goes in as one unit, so its first stage ``_5_`` always sits
right before its second stage ``_4_``. After stitching, the first stage's QN feeds the second
stage's SI and nothing else of a chain, and no chain ends on it. The script traces every chain
back from its ports before it writes the database.

Reset path off the chains
-------------------------

The first routed partition's sign-off run failed its gate simulation in the bench's scan run
(channel_full1)::

  fail final/test=scan: fails from seed1, seed2, seed3: BENCH FAIL scan cycle 795:
  mesh_out_valid[0] high inside reset or scan shift

The partition's ``reset_n`` register was a scan flop, so it held chain data when ``scan_en``
fell, and ``mesh_out_valid``, which ``reset_n`` and ``!scan_en`` gate, rose while ``rst_n`` was
still low. The same holds for the top's four reset flops. The stitch script now follows
``rst_n`` through buffers, inverters and flops, and keeps every flop on that path off the
chains as a plain ``DFFHQNx1`` of its threshold voltage (``_18_`` in the partition, the four
flops of ``u_reset_sync`` in the top). These keep sampling ``rst_n`` during shift, so the block
is in reset when shift ends. The top's synchronizer is then wholly off the chains. The same
run found ``scan_in[2]`` and ``scan_in[3]`` reaching their flops without a port buffer, so the
script now puts a ``BUFx2`` at every ``scan_in`` port that meets a flop directly. With both
changes the restitched placed levels pass ``make scan-placed`` (40 chains; 3,534 flops in each
partition and 11,438 in the top) and ``make scan-bad`` refuses 7 of 7 cases. The shift bench
has a model of the plain flop, compared with the kit's like the others.

Chains
------

The partition was stitched from ``build/partition/place.odb`` and the top from a copy of
``build/top/place.odb`` of the third top placement. That placement predates the top's scan
stage, and repair had resized 46 of its flops, so ``tests/cases/scan_swap_placed.py`` swapped
the copy first. The top's flow has since placed with its own scan stage, and that placement
was stitched as well (figures below the table). The legs are the wire from ``scan_in`` to the
first flop and from the last flop to the ``scan_out`` buffer, and count in the wire.

========= ===== ====== ========= =========
level     port  flops  wire (um) legs (um)
========= ===== ====== ========= =========
partition 0     884    1,198     86
partition 1     884    1,395     128
partition 2     883    1,402     194
partition 3     884    1,426     267
top       32    1,430  2,060     631
top       33    1,430  2,389     707
top       34    1,431  2,980     804
top       35    1,430  3,111     888
top       36    1,431  3,015     835
top       37    1,430  3,642     951
top       38    1,430  2,759     726
top       39    1,430  2,116     636
========= ===== ====== ========= =========

On the top's flow placement the chains hold 1,430 or 1,431 flops again, with 1,974, 2,850,
2,644, 2,272, 2,498, 2,370, 2,444 and 3,676 um of wire on ports 32 to 39.

The partition's 3,535 flops take 5,421 um of chain wire, about 1.5 um a flop, in flat bands,
since its flops stand in a column between the SRAMs. The top's 11,442 flops take 22,072 um
(20,728 um on the flow's placement). About 6 mm of that is the way from the band edges to the
hub and back, because chains 32 to 35 enter and leave on the west edge and 36 to 39 on the east,
335 um or more from the hub. The stitch stages of both flows have since run the script and gave the same chains.

Shift simulation
----------------

``scripts/scan_shift.sh`` builds a Verilator bench of a level's netlist (written by
``write_verilog``) with the kit's combinational cell models, the SRAM models in ``sim/`` and
its own models of ``SDFHx*`` and ``ICGx1`` in ``tb/scan_cells.v``. The kit's sequential models
are UDP tables, which Verilator does not run as edge-triggered flops and which would race the
zero-delay clock buffers, so the bench uses models with non-blocking updates. The script first
compares them with the kit's models in Icarus over 2,000 random cycles. The kit ships RVT
models only, so L and SL cells are read as their RVT twins.

The bench holds ``scan_en`` high and ``rst_n`` low, starts every flop and memory from a random
value, shifts zeros until each output settles and then a 64-bit pattern that starts with a one.
The first change at a ``scan_out`` gives the chain's length, and every later bit must equal the
pattern, inverted when the length is odd. The settled value after the zeros must agree with that
parity too. At every cycle ``tx_valid`` (at the PHY pin), ``mesh_out_valid`` and
``mesh_in_ready`` must be low. The script then holds each group of chains (each partition copy,
the top) to the scan flops of its netlist: the lengths must add up to that count and differ by
two at most. ``SCAN_LENGTHS`` can list exact lengths.

================================================ ====== ====== ======= =======
netlists                                         chains cycles build   result
================================================ ====== ====== ======= =======
partition, stitched placement                    4      2,434  20 s    pass
partition after the flow's clock tree            4      2,434  15 s    pass
top and 8 partitions, stitched placements        40     3,800  78 s    pass
top (flow's placement) and partition after tree  40     3,800  81 s    pass
top stitch stage, partition after global route   40     3,800  80 s    pass
partition routed (``build/partition/final.odb``)  4      2,434  17 s    pass
top stitch stage, partition routed               40     3,800  86 s    pass
================================================ ====== ====== ======= =======

The partition netlist after the clock tree holds 2,634 ``HB4xp67`` buffers from hold repair
and 12 clock inverters. Every run measured 884, 884, 883 and 884 flops on each partition copy
and 1,430 or 1,431 on the top's chains, equal to what the stitch script printed. The runs use the make targets
``scan-sim-channel`` and ``scan-sim-sb`` with ``SCAN_CHANNEL_NETLIST`` and ``SCAN_SB_NETLIST``
pointing at the netlists above (``make scan-placed`` repeats the first and third).

Inputs that must fail
---------------------

``make scan-bad`` runs each case and looks for the line that names its fault.

========================================== ==============================================================
case                                       line
========================================== ==============================================================
``scan_en`` port cut from its net          ``scan_stitch: ERROR no scan_en port or net``
one flop swapped back to ``DFFHQNx1``      ``ERROR 1 flops or latches without a scan twin, first _17_``
five chains on the partition               ``ERROR chain 4: port scan_in[4] or scan_out[4] missing``
first flop's SI tied low                   ``SCAN_SHIFT FAIL chain 0: the pattern never reached scan_out``
``mesh_out_valid`` buffer driven high      ``SCAN_SHIFT FAIL gated outputs high or unknown in 2435 cycles``
lengths listed as 1                        ``chain 0: 884 flops, 1 expected``
scan flop model with SI and D swapped      ``SCAN_CELLS FAIL 995 mismatches``
========================================== ==============================================================

Failures on the way
-------------------

The first stitch stopped with ``[ERROR ODB-0362] Attempt to destroy dont_touch instance`` on
the tie of a ``scan_out``, which repair had marked. The script now clears the mark before it
removes the tie. The next run crashed in ``dbInst_destroy``. The partition's four ``scan_out``
buffers share one tie cell, and the script moved every load of it and destroyed it once per
port. Now each port moves only its own buffer input, and the tie goes when nothing is left on it.

The first ``scan-placed`` target named the placed databases as prerequisites. The top's stage
stamps had just changed, so make started the top's placement stage from this target. The scan
targets now read other areas' databases without naming them to make, and stop when one is
missing.

Not checked
-----------

Verilator runs two states, so an unknown value on a gated output or a chain can't be seen here.
The random start stands in for it. Capture mode and the timing of shift at 100 MHz are not
simulated (sign-off times the shift mode). The routed partition passed with the default
``make scan-sim-channel``. The top had not been routed yet, so ``scan-sim-sb`` has not run on
the default ``build/top/final.odb``.

Final partition
---------------

After the second routed pass and the slew ECO, ``make scan-sim-channel`` on the final partition
netlist passed::

  SCAN_SHIFT 4 chains, 2434 cycles, 0 failures
  partition: chains 0 to 3, 883 to 884 flops, 3534 of 3534 scan flops
  SCAN_SHIFT_CHECK PASS: channel, 4 chains

The routed top does not exist yet, so ``make scan-sim-sb`` has not run on a final top netlist.
