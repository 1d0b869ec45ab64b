Flat timing in shift, and the partition port budgets
====================================================

Flat timing (``scripts/flat_timing.py`` with ``flat_timing.tcl``) times both routed levels in one
OpenSTA session. On the fourth ``make signoff`` run (commit 0c2e648, sign-off runs sb_full and
channel_full, record "``make signoff`` from a clean checkout") it gave shift-mode setup
-1,188.9 ps at SS, against a 10 ns period. Sign-off times the top alone in shift at +6,222.1 ps
(``scan_in[19]`` into ``u_channel_4/scan_in[3]``).

The worst path
--------------

The path in ``shift_SS/setup_paths.rpt`` starts at the ``scan_en`` port and ends at
``mesh_out_valid[7]``, both against ``core_clk`` of the shift SDC (period 10,000 ps, 3,000 ps
outside on every port, counted from the registers' mean clock arrival of 459.6 ps). Its lines,
shortened::

  Startpoint: scan_en (input port clocked by core_clk)
  Endpoint: mesh_out_valid[7] (output port clocked by core_clk)
                      459.6  459.6   clock network delay (propagated)
                     3000.0 3459.6 ^ input external delay
    50   61.3   75.3   60.6 3969.7 ^ load_slew21296/Y (BUFx16f_ASAP7_75t_R)
    ...  (about 50 buffers of the scan_en tree, up to 55 loads each)
     2   38.7   46.3   66.2 7092.2 ^ wire21220/Y (BUFx16f_ASAP7_75t_R)
    47   63.2  209.0  167.5 8473.7 ^ u_channel_7/place4232/Y (BUFx5_ASAP7_75t_R)
     1    0.7   13.5   27.5 8550.9 v u_channel_7/_14_/Y (AND3x1_ASAP7_75t_L)
                30.9    1.1 8620.5 v mesh_out_valid[7] (out)
                     10000.0 10000.0   clock core_clk (rise edge)
                      -28.0 10431.6   clock uncertainty
                     -3000.0 7431.6   output external delay
                            -1188.9   slack (VIOLATED)

Launch and capture are one edge of the same clock apart, there is no multicycle, and the only
exceptions in the session are the reset's. The SDC holds ``scan_en`` at 1 in shift, and
``constraints.sdc`` shows that hold. The script, however, removed it after writing that file:
OpenSTA had passed no clock through the clock gates with their test enable held, so the script
held the scan flops' SE pins instead and left the port free. A free ``scan_en`` then switched 3 ns
after the clock and crossed its whole repeater tree into the logic that holds ``mesh_out_valid``,
``mesh_in_ready`` and ``tx_valid`` low in shift. No mode has that path. In shift the port stays at
1, and it switches only with the clock stopped. The figure came from the script, not the design.
All six failing endpoints (TNS -6,085.2 ps) were ``mesh_out_valid`` and ``mesh_in_ready`` of
copies 5 to 7, reached from ``scan_en``.

Fix
---

The session now keeps the SDC's hold on ``scan_en``, as sign-off does, and deals with the clock
gates as sign-off does. The kit's ICG gives its falling clock arc the condition
``(ENA) + (!ENA * SE)``. Sign-off reads the SEQ views without that condition (its copies in the
run's ``liberty`` folder differ from the kit's in those ten lines only), and flat timing now reads
copies without it too, in both modes. A run without parasitics in shift, with the port held and
the kit's views, still left 38,232 of 39,772 clock pins without a clock, and with the copies
5,120. These are the registers behind each partition's ``u_ingress/u_spare_gate``, whose enable is
constant 0 in shift. Sign-off's shift tree of the partition is short by the same 640 clock pins
(2,901 against 3,541 in func). Those registers are timed in func, where their SI pins keep an
unconditional hold check.

The script also checks two facts that it only half checked before:

* ``scan_en`` must be at 0 in func and at 1 in shift, read from the timer after the SDC.
* The clock period must equal the mode's period in the top's limits. Before, a period below the
  limit passed, so a shift run timed with the func SDC would have passed too.

Both were seen to fail. ``make flat-timing-bad`` now also runs the placed inputs in shift with
``tests/cases/flat_timing_shift_20ns.limits.toml``::

  FAIL constraints: period 10000 ps is not the shift clock's 20000 ps

and the old block that freed the port, put back into ``flat_timing.tcl`` for one run without
parasitics and then removed, gave::

  FAIL constraints: scan_en is X in shift, not held at 1

Results
-------

``make flat-timing`` on the same sign-off netlists and SPEF, 4 threads, about 2.5 minutes a run:

================ ======================== ======================== ==============================
run              before                   after                    outcome
================ ======================== ======================== ==============================
func, SS         setup -162.0, hold -41.3 setup -162.0, hold -41.3 fail, setup and hold
func, FF         setup +211.4, hold -37.2 setup +211.4, hold -37.2 fail, hold
shift, SS        setup -1,188.9,          setup +6,327.7,          fail, hold
                 hold -41.3               hold -41.3
shift, FF        setup +684.3, hold -32.0 setup +6,497.7,          fail, hold
                                          hold -32.0
================ ======================== ======================== ==============================

Figures are in ps. The func runs are the same to the tenth, and so are the four hold WNS. Shift hold
TNS moved from -20,732.2 to -20,698.1 ps at SS and from -28,131.9 to -28,991.8 ps at FF. The
worst shift setup path is now ``scan_in[17]`` into ``u_channel_4/u_ingress/_4738_``. The runs
still fail, on hold only in shift: ``u_channel_4/u_tx_stream/_2055_`` into the hub's
``g_queue[4].u_queue/_1954_/D`` reads -41.3 ps at SS, with the partition's register clocked at
354.4 ps and the hub's at 487.9 ps.

Port budgets against flat use
-----------------------------

``flow/crayfish_channel.sdc`` gives the partition 350 ps outside on its mesh ports and 500 ps on
its link side (inputs from the hub's broadcast, outputs to the hub's queues), counted from the
mean clock arrival at the partition's registers. The flat run measures the same quantity at the
leaf pins next to each port of each copy: for an input the latest arrival less that copy's mean
clock arrival, for an output the period plus that arrival, less the setup uncertainty and the
earliest required time. In func, from ``boundary.tsv``:

=============== ======= ================ ================ ============= =============
interface       budget  used, SS         used, FF         copies over   worst slack
                                                          budget (SS)   setup / hold
=============== ======= ================ ================ ============= =============
link inputs     500     433.2 to 725.7   299.5 to 466.6   6 of 8        -46.5 / +201.0
link outputs    500     243.5 to 629.7   127.5 to 405.7   3 of 8        +82.2 / -41.3
mesh inputs     350     449.6 to 486.2   393.7 to 426.7   8 of 8        +73.6 / -17.1
mesh outputs    350     331.3 to 369.4   329.3 to 362.9   4 of 8        +173.9 / +73.6
=============== ======= ================ ================ ============= =============

Budgets and uses are in ps, slacks at SS. Per copy at SS:

=========== ============ ============ ============ ============
copy        link in      link out     mesh in      mesh out
=========== ============ ============ ============ ============
u_channel_0 725.7        629.7        458.1        360.1
u_channel_1 713.8        554.6        453.3        363.9
u_channel_2 583.0        377.1        449.7        369.3
u_channel_3 433.2        325.4        449.6        369.4
u_channel_4 463.3        243.5        485.8        332.1
u_channel_5 558.8        249.9        486.2        331.3
u_channel_6 685.8        483.4        473.5        343.6
u_channel_7 706.9        547.0        478.6        338.8
=========== ============ ============ ============ ============

On the link side the 500 ps budget holds on the middle copies and not on the outer ones. Inputs
of copies 0, 1, 6 and 7 use 686 to 726 ps (489 to 743 ps on the top's tree database, record "Own
sign-off checks"), and three of them miss setup at the leaf pins by up to 46.5 ps. The link outputs
of copies 0, 1 and 7 use 547 to 630 ps but still meet setup. The partition's own paths are short
enough that only the worst copies turn the excess into negative slack. The mesh inputs use about
100 to 136 ps more than 350 ps in every copy, because the top's port buffer and its wire to the
partition lie outside the partition but inside the block, and still meet setup by 73.6 ps. Hold is
where the edges fail: the mesh inputs arrive up to 13.3 ps before the partition's mean clock
(-17.1 ps hold), and the link outputs of copies 2 to 5 reach the hub's queue registers too early
(-41.3 ps), since the hub's registers are clocked up to 134 ps after theirs. Neither budget has a hold
part, since both set a minimum delay of 0.

In shift every port has 3,000 ps, and the link side uses 2,986 to 3,461 ps with setup slack above
6.3 ns, so the shift budgets decide nothing.

Not done
--------

The README's targets table and the ``flat_timing`` row of ``signoff/pending`` still quote the
shift setup of -1,188.9 ps. No new full ``make signoff`` was run, and the flat runs here read the
fourth run's sign-off outputs.
