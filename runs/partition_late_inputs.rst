Channel partition late inputs (trial)
=====================================

The partition signed off 55.8 ps short of its port budgets at the slow corner (record "Channel
partition on the flat budgets"). This trial worked on the inputs that missed, judged each change
at placement, after the tree and at global route, and stopped before detailed routing, since no
build reached the goal of +10 ps on every input group at global route. The budgets, the SDC, the
clock period and the outline are unchanged. The stages were run with ``make
build/partition/STAGE.odb FLOW_THREADS=3`` in a checkout of commit 24c6480 with the changes below.

The changes are not in the build. They stand in ``partition_late_inputs.patch`` beside this
record, the difference of the trial's checkout from commit 24c6480 outside ``runs/`` (written by
``git diff``), which ``git apply`` takes onto the commit that adds it. The partition and the top
of the build stay as record "Top on the partition of the flat budgets" describes them.

What the inputs had
-------------------

An input has 943 - 820 ps on the link side and 943 - 780 ps on the mesh side, less 28 ps of
uncertainty and about 19 ps of setup, counted from the registers' mean clock arrival. That
leaves about 76 and 116 ps for the pin, the port buffer, the wire and the selects. Its register
captures on the early edge of its own clock, so one that the tree clocks early loses the
difference. On the signed-off build ``link_tx_credit`` passed its port buffer, a repeater and
three gates, ``link_clear`` a repeater fanning out to seven selects, and ``mesh_in_valid`` 90 um
of wire from its pin in the north-west corner. The flow's own
placement of the committed scripts read as follows (ideal clocks, estimated parasitics)::

  GROUP mesh_in_valid      -60.1 u_ingress/_5895_/D
  GROUP link_tx_credit     -65.0 u_tx_stream/_1714_/D
  GROUP link_clear         -51.1 u_tx_stream/_1721_/D

Changes
-------

* Pins (``scripts/partition_floorplan.py``). ``mesh_in_valid`` and ``mesh_in_ready`` take the
  slots beside ``clk``, over the logic column. On the south edge the link inputs take the middle
  and the outputs the two ends over the SRAM columns, with the flits to the hub split between
  the ends and lane 0 of the broadcast west of the narrow inputs. About 70 broadcast bits on each
  side still lie over a column, within 7 um of its edge. ``link_tx_credit`` and ``link_clear``
  now sit at x = 49.8 um.
* Late inputs' cells (``flow/partition/place.tcl``). Every cell between the port buffer of
  ``link_tx_credit``, ``link_clear``, ``mesh_in_valid`` and ``mesh_out_ready`` and the registers
  it feeds starts in the rows beside the port buffer band, within 5 um of the pin, and is
  locked through global placement. An input over an SRAM column gets its port buffer in the
  nearest free place beside the column, and the rows above the SRAM columns are a soft
  placement blockage, so that only port buffers sit there.
* Selects (RTL). ``late_select`` takes its control inverted on a port of its own, so that each
  bit maps to one AO22: the control passes that gate, and its inverse an inverter and that gate.
  The credit count's two selects are one ``late_load_select``, whose bits map to one AO221 or
  AOI221 for both ``link_tx_credit`` and ``link_clear``. The publisher's egress valid and
  ``slot_free`` are worked out for a store taken and for none, and ``mesh_out_ready`` only
  selects, so ``mesh_out_valid`` and ``mesh_out_ready`` reach the publisher apart.
* Input registers' clocks (``flow/partition/cts.tcl``). After the tree, the registers that an
  input reaches through at most six cells and that are clocked more than 15 ps before the
  registers' mean are moved a leaf net at a time behind a BUFx4 (about 24 ps) or BUFx12f (about
  17 ps). The late inputs' registers may go up to ``LATE_INPUT_CLOCK_DELAY`` (40 ps) after the
  mean of the port registers. The committed flow's tree clocked them 27 to 33 ps after the
  registers' mean (late arrival at the slow corner, estimated parasitics).
* ``flow/partition/groute.tcl`` writes the worst setup of each input group to
  ``groute_inputs.rpt`` and stops on a group that has no timed path (seen on ``scan_in[0]``).

Yosys (``equiv_make``, ``equiv_simple``, ``equiv_induct``) proved each changed module equal to
the one before: ``tx_stream`` with 1,055 equivalence cells, ``publisher`` with 651 against the
earlier module behind the AND of its two new inputs, and ``ingress`` with 1,395. The clock gate
cell was modelled as an AND for the proof, the same on both sides. A copy that loads 3 credits
left 2 cells unproven, one that drops the offered check in the egress valid 2, and a select that
ignores its inverted control 20. The four-state check (``scripts/xcheck.sh``) passes, and
sign-off's bench passes 15 of 15 items with the same figures as before (0.624 stores per cycle
each way, 6 cycles token to publish, 4 cycles free to credit)::

  PASS  design       14 of 14 items passed, 16 s
  PASS  bench        15 of 15 items passed, 64 s

Mutants are caught 29 of 30 and 19 of 20 in control logic, against the limits of 26 and 14. One
survivor is new: the set side of ``tx_stream``'s control select held at 0 in bit 1, which is
``link_tx_kind`` bit 0 after a cycle of ``link_clear``, while ``link_tx_valid`` is low. The
other is the landing commit pointer bit that survived before, and the credit count's reset
value, which survived before, is now caught.

Steps
-----

Worst setup of each input group in ps at the slow corner, then WNS and TNS. Placement is read
with ideal clocks, the tree stage with propagated clocks, both on estimated parasitics. The
groups were read in a session of their own on each stage's database. At global route the rows
before E routed that database again with the stage's settings, while WNS, TNS and hold (fast
corner) are the stage's own figures. The tree stage's row for the committed build is its log.

Placement:

===================================== ======= ====== ======= ======= ======= ======= ====== =======
step                                  valid   data   credit  clear   rx flit ready   WNS    TNS
===================================== ======= ====== ======= ======= ======= ======= ====== =======
committed scripts                     -60.1   -0.1   -65.0   -51.1   -23.2   -26.6   -65.0  -1304.0
A: north pins, late cells at pins     +1.1    -2.5   -36.6   -36.0   +0.7    -2.0    -36.6  -326.9
B: south pins, credit select, ready   +0.9    -4.4   -28.6   -37.2   +0.9    +16.9   -37.2  -309.3
C: AO22 selects, skid region          +0.8    +0.8   -8.2    -19.4   +9.1    +15.6   -19.4  -123.8
D: skid region west 19 x 42 um        +1.8    -0.9   -12.9   -25.7   +7.3    +14.4   -25.7  -122.8
E: no region, blockage above columns  +2.0    -7.1   -12.2   -25.3   +6.3    +15.3   -25.3  -137.3
===================================== ======= ====== ======= ======= ======= ======= ====== =======

After the tree:

===================================== ======= ====== ======= ======= ======= ======= ====== =======
step                                  valid   data   credit  clear   rx flit ready   WNS    TNS
===================================== ======= ====== ======= ======= ======= ======= ====== =======
committed build                       \-      \-     \-      \-      \-      \-      -45.2  -855.4
B                                     -2.7    -38.5  -34.4   -39.3   -7.2    +16.4   -39.3  -2239.3
C, input registers' clocks            +10.8   +0.3   +6.0    +4.0    +5.4    +27.3   -3.6   -8.5
D                                     +19.2   -7.2   -3.2    -13.3   +2.5    +11.2   -13.3  -153.0
E                                     +13.0   -17.2  +4.6    +3.6    +3.2    +24.3   -17.2  -68.1
===================================== ======= ====== ======= ======= ======= ======= ====== =======

Global route:

===================================== ======= ====== ======= ======= ======= ======= ====== ======= ====
step                                  valid   data   credit  clear   rx flit ready   WNS    TNS     hold
===================================== ======= ====== ======= ======= ======= ======= ====== ======= ====
committed build                       -13.5   -23.9  -47.1   -41.2   -11.1   -1.7    -46.8  -1156.3 8.3
A                                     +19.6   -68.4  -49.7   -60.1   -88.8   +13.7   -74.7  -7018.6 3.9
E                                     +31.4   -29.9  +1.3    -3.6    +2.4    +17.8   -29.9  -235.8  6.1
F: clocks by slack, 176 registers     +27.3   -29.2  -3.8    -14.4   +5.3    +40.4   -29.2  -242.2  7.1
===================================== ======= ====== ======= ======= ======= ======= ====== ======= ====

Builds B, C and D did not finish global route, as told below. Build E is the state of the
patch. Its global route has no overflow, the other link inputs read +5.1 ps, and utilization is
52.2% (``scripts/partition_utilization.py`` on the global route, 2,385.9 um² of cells).

What worked
-----------

The pins and the cells beside them took the repeaters off the late inputs. ``mesh_in_valid``
went from -60.1 to +2.0 ps at placement and reads +31.4 ps at global route. The single AO22 and
AOI221 gates took 15 to 25 ps off ``link_tx_credit`` and ``link_clear``, and the ready select
about 20 ps off ``mesh_out_ready``. Moving the link inputs to the middle of the south edge
brought ``link_rx_flit`` from -11.1 to +2.4 ps, since its pins no longer reach a port buffer
over 30 um of wire behind the budget's BUFx2. The input registers' clocks put the late
registers 37 to 41 ps after the registers' mean, against 27 to 33 ps in the committed flow's
tree. In build A, without them, the cells beside the south pins had been clocked about 20 ps
earlier than before.

What did not
------------

* Port buffers piled beside the SRAM columns (build A). With the broadcast's last 200 bits over
  the landing column, their buffers took up to 30 um of the band, and the pin nets reached
  24.2 fF through the crowding, 103.8 ps at the pin (``link_rx_flit`` -88.8 ps). The south pin
  order of build B replaced it.
* The final incremental global route of build B did not end within 50 minutes. A copy with
  ``-allow_congestion`` ended at -167.3 ps, with overflow in the rows above the staging column,
  where the skid's selects stood at their pins with their registers 60 um away.
* A region for the whole ingress skid (build C) gave the best tree stage, -3.6 ps, but pushed the
  egress registers under y = 80 um, and the first global route still had overflow after about
  60 extra rounds. A region over the west part only (build D) overflowed at its own lower edge.
  A region for the header bits alone left the data bits at mid-height (mesh data -24.0 ps at
  placement), and lifting the skid cells that fell below the upper memories piled them at that
  edge (-33.0 ps). All four were dropped.
* Moving input registers by slack instead (build F), up to 176 registers worst first, left
  mesh data where it was and ``link_clear`` at -14.4 ps, and was dropped.

The five worst mesh data endpoints read -29.9 to -13.9 ps at global route. Their registers lie
at mid-height by the memories they write, 70 um below the north edge, so the select in front of
each drives about 12 fF. ``link_clear`` passes a port buffer, an inverter and an AO22, 71 ps
from the external delay to the register. Its pin net also carries a BUFx4f that repair cloned
from the port buffer, which costs about 5 ps behind the budget's driver.

Not run
-------

Detailed routing, the final stage and sign-off were not run, since global route misses the goal.
The port register window of sign-off's ``clocks`` item was not measured on this build, and the
late registers stand about 9 ps later against the mean than on the signed-off build. The
partition's pending sign-off items are unchanged.
