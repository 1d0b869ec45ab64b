Top clock tree on the frozen outline
====================================

The frozen outline puts the top at 899.136 x 307.530 um, with the partitions at 101.142 x
127.440 um and the grant stage's RTL (select and receive-valid copies). This pass rebuilt the
top from synthesis on that outline and redesigned its clock tree, so that every flop, SRAM and
the PHY's sampling point lie within the specification's 100 ps of skew at the slow corner.

Where the skew came from
------------------------

The fourth clean run (commit 0c2e648) read 193.6 ps of skew in flat timing (``make
clock-insertion``). Split by group with the new ``scripts/clock_insertion.py``::

  by group (sampling points, mean, earliest, latest in ps):
    partitions            28328    417.9    355.3    465.8
    queues                 8360    477.8    448.1    510.9
    arbiter                 160    491.1    484.0    495.6
    tx_beat                1149    497.5    485.5    549.0
    rx_beat                 545    454.3    444.6    495.5
    PHY sampling point        1    458.7    458.7    458.7
    other hub              1229    494.1    466.9    510.3

Four causes add up to it:

* The tree put the partitions 60 ps ahead of the hub on purpose, for the mesh inputs' hold, and
  ``tx_beat`` 32 ps behind it for the TX pins' hold. Both took three delay buffers in front of
  every hub register.
* The routed trunk was not the trunk the tree stage had balanced. The router laid the west
  half's repeater net beside the west branch for 108 um on neighbouring M4 tracks (11.4 fF of
  coupling), while the east half's had no trunk neighbour, so the west partitions' clock pins
  came 30 to 40 ps after the east ones'. With the coupling removed from the extraction the
  spread fell from 40 to 10 ps.
* An M4 trunk wire without a trunk neighbour extracted at 0.093 fF/um, against the 0.172 fF/um
  that the tree stage assumed, so the whole row of partitions came out 15 to 40 ps earlier
  than balanced.
* The partition's latency was taken from its view's ``min_`` and ``max_clock_tree_path`` arcs
  (163.5 and 233.2 ps), which leave out the 5% late derate that the top's own cells get. Flat
  timing measured 171.9 and 242.4 ps inside partitions 0 and 5 alike.

Inside a partition the registers spread over 70 ps, and the hub's register tree over about 60.
With both centred on one mean, that leaves some 30 ps for everything else.

Changes
-------

* The partitions' lead and ``tx_beat``'s useful skew are gone. The hub's branch may take at most
  two delay buffers. If the partitions are early they get the delay, first at the root of
  their row and then at each leaf. The PHY pin gets its own delay chain to lead the hub by 150 ps.
* The partition latency carries the late derate (1.05), and clock wires are estimated at 0.093
  fF/um with the layer's 19.3 ohm/um.
* The trunk's nets (the ``clock_*`` buffers' outputs and ``clk``) keep a rule of twice the
  width and spacing in routing, while every other clock net's rule is still removed.
* The mesh inputs' hold, which the lead had covered, is met by a delay cell behind the port
  buffer of each port short of a 15 ps margin at the fast corner, in the port strip.
* The top's eight scan chains are restitched by clock leaf at the tree stage. Each keeps its
  flops, but those on one leaf now follow each other.
* Hold repair at the tree stage may use the kit's delay cells (``HB*xp67``), which the rest of
  the flow still bars. It repairs the functional paths to 20 ps, with the scan inputs set
  apart by a false path, and then the scan hops to 8 ps.
* The top's stages depend on their own earlier outputs only, and on committed files by hash.

Tree stage
----------

.. list-table::
   :header-rows: 1

   * - figure (slow corner, placement parasitics)
     - fifth pass
     - this pass
   * - partitions' registers, mean
     - 432 to 434 ps
     - 406.0 to 407.3 ps
   * - hub registers, mean (earliest, latest)
     - 498.2 (467.2, 527.7) ps
     - 403.5 (385.4, 429.2) ps
   * - ``tx_beat`` against the hub
     - +32.3 ps
     - -5.9 ps
   * - PHY pin against the hub
     - -151.1 ps
     - -132.6 ps
   * - insertion, skew
     - 565.1, 168.3 ps
     - 436.0, 58.7 ps
   * - delay buffers in the tree
     - 30
     - 6 (2 on the hub's branch)
   * - scan hops between leaves
     - not counted
     - 10,512 before restitching, 1,663 after
   * - mesh input delay cells in the strip
     - none
     - 100

Hold repair took 12,424 delay cells in the run routed here (tree run 4), 8,135 of them on the
queues' scan hops. The repair had been meant to hold the scan inputs to 8 ps with a case
analysis on ``scan_en``, but the kit's scan flops check SI whatever SE holds, so every hop got
the 20 ps margin. The committed stage sets the scan inputs apart with a false path instead;
that version has not been run yet.

Global route of tree run 4 (route stage log, flow mode at both corners): setup -177.8 ps, hold
+2.2 ps, no overflow on any layer (the fourth clean run: setup -144.7 ps, hold -13.1 ps). The
worst functional setup paths are the flits from ``rx_beat`` to partitions 0 and 7 (-150 ps in
a func-mode session on tree run 3), which are the subject of record "Channel partition on the
frozen outline".

Routing
-------

The route stage ran on tree run 4 (``flow/top/route.tcl`` as committed with the tree, 27 trunk
nets at twice the width and spacing). On the global routes, in the flow mode at both corners:

======================================  ==========================  ==========================
figure                                  fourth clean run            this pass
======================================  ==========================  ==========================
global route overflow                   0                           0
setup, hold before repair               -144.7 ps, -13.1 ps         -177.8 ps, +2.2 ps
slew repair on the global routes        1,199 buffers in 684 nets   699 buffers in 475 nets
setup, hold after it                    -144.7 ps, -13.1 ps         -164.3 ps, -11.4 ps
router violations, rounds 0 to 7        35,695 9,006 7,591 1,648    36,849 6,603 5,198 508
                                        1,074 838 783 728           120 73 60 55
======================================  ==========================  ==========================

The flow mode times the scan ports at the functional period, so its worst setup figures are
scan paths that sign-off does not time in func. The hold miss after the slew repair is new
and was not traced.

The detailed router converged far faster than in the fourth run, but both attempts ended in
round 8, where the router's memory ran away and the kernel stopped it: at 37 GB with a
partition build beside it on 8 threads, and at 49 GB alone on 10 threads, both at 40 to 60% of
the round with 55 violations left. No routed database was written, so the routed clock tree,
the flat skew and sign-off of this tree are not measured. Which of the round's workers grew is
not known; the trunk's double-width rule and the 12,424 delay cells are the two new things in
the design that the router meets, and round 8 is the first with the router's larger repair
windows.

The layout of tree run 4 is ``runs/top_cts_frozen.png`` (``flow/top/shapes.tcl`` and
``flow/top/picture.py`` on its tree database): the hub region's cells above the PHY, the port
strip along the north edge, and no cell in the channels between the partitions.

Tree run on the new partition (trial)
-------------------------------------

To see the committed tree stage run at all, the top on the partition with the link hold budget
and on the reshaped grid was taken through its tree stage once more with the partition latency
set by hand (``PARTITION_CLOCK_LATENCY=187.4``, the views' derated midpoint), which the
partition's 253.4 ps would otherwise refuse. The balance then treats every partition register
as arriving at one time, so its skew figure (41.9 ps, insertion 384.9 ps) leaves out the
partition's own spread and decides nothing. The run did show:

* ``reset_path``, which the stage first used to end the scan inputs' false path, does not exist
  in this OpenROAD. The stage stopped there (``invalid command name "reset_path"``) and now uses
  ``unset_path_exceptions -hold``.
* With the scan inputs set apart, the functional hold pass took 3,064 delay cells and the scan
  hops' pass 463, against 12,424 in one pass in tree run 4.
* The new partition's views hold the mesh inputs longer, and 2,170 ports took a delay cell
  behind their port buffer (100 in tree run 4).
* Tree stage: setup -94.5 ps (scan ports in the flow mode), hold +8.0 ps.

Not run
-------

* The top on the partition built with the link hold budget (record "Channel partition on the
  frozen outline") and on the grid with its M3 bars on the tracks (record "Top grid: M2 to M7
  stacks on the M3 tracks"). Both were tried together: the floorplan, the grid (52,807 stacks
  reshaped), placement and stitching ran, and the tree stage stopped at the partition's clock
  budget (253.4 ps against 250).
* Flat timing, ``make clock-insertion`` and sign-off of any top built with this tree.
