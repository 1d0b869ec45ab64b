Channel partition on the flat budgets
=====================================

The partition was signed off against 350 ps outside on its mesh ports and 500 ps on its link
side, while flat timing of the last routed top (record "Top ECO on the PHY clock", run sb_flat)
measured the top using 749.0 to 764.9 ps before the mesh inputs and up to 808.3 ps before the
outer channels' link inputs. The budgets now follow those figures (specification, "Partition
port budgets"): 780 ps on the mesh inputs, 440 ps on the mesh outputs, 820 ps on the link inputs
and 680 ps on the link outputs, which leaves the partition 135, 475, 95 and 235 ps of the cycle.
``scripts/flat_timing.py`` now fails on a copy whose port group uses more than its budget, or
changes before its hold budget. The runs below were made with ``make build/partition/STAGE.odb
FLOW_THREADS=8``, stage by stage as ``make signoff`` does.

What the new budgets broke
--------------------------

Placed against them with the RTL of commit 65df67a, the partition missed setup by 217 ps on 287
endpoints (ideal clocks)::

  final |  3 | 1178 | 10 | 0 | 15 | +0.2% | -216.678 | -6521.6 | -6337.9 | 287 | u_ingress/_5888_/D

The worst paths ran from ``mesh_in_valid`` through the take, the count of held stores and its
compare into ``ready`` (six gates), and from ``link_tx_credit`` and ``link_clear`` through the
credit adder in ``tx_stream``. The input nets themselves were slow: the port buffers sat by their
loads, and ``mesh_in_valid`` reached its buffer over 20.6 fF of wire, 95.4 ps behind the budget's
BUFx2 driver. After the clock tree, the inputs that drove clock gate enables missed by far more,
because a gate's clock leads the registers' mean by about 150 ps and its enable needs 64 ps of
setup::

  mesh_in_valid   -209.8 ps  to u_ingress/u_spare_gate/u_icg/ENA
  link_clear      -196.6 ps  to u_tx_stream/u_low_gate/u_icg/ENA
  link_rx_valid   -147.0 ps  to u_rx_lanes/u_flit_gate/u_icg/ENA

Changes
-------

* RTL (specification, "RTL freeze"). The skid's valid bits, ``ready`` and the held count in
  ``ingress``, and the credit count and the state, valid, kind and drop flag of ``tx_stream``
  are worked out from registers for both values of the late input, which only selects, in a
  ``late_select`` instance that synthesis maps on its own. Yosys's ``equiv_make``,
  ``equiv_simple`` and ``equiv_induct`` proved each module equal to the RTL before the change
  (1,308 and 1,020 equivalence cells, all proven; a mutated copy left one unproven). Clock gate
  enables no longer come from partition inputs: the ingress skid loads whenever it could take a
  store, the transmit flit register whenever it could push, and the receive flit pair in every
  cycle, which changes only what those registers hold while their valid bits are low.
* Placement (``flow/partition/place.tcl``). Each port buffer starts beside its pin, in a band
  twelve rows deep, and is held there through global placement. Buffers of pins over an SRAM
  column are left to the placer.
* Floorplan (``scripts/partition_floorplan.py``). ``link_tx_credit`` moved from the west end of
  the south edge, under the staging column and 40 um from the nearest row, to the slot beside
  ``link_clear``.
* Hold budgets (channel SDC). The link inputs and ``rst_n`` carry 80 ps and the mesh inputs
  60 ps, so that the partition puts no delay cell behind them, where setup has no room. The top
  holds them at the near copies, which have the setup slack.

The steps, each a placement and a tree stage (worst setup of each input group in ps, slow
corner, estimated parasitics; ideal clocks at placement, propagated after the tree):

==================================== ========= =================== =========== ==================== ===============
step                                 placement ``mesh_in_valid``   mesh data   ``link_tx_credit``   ``link_clear``
==================================== ========= =================== =========== ==================== ===============
budgets alone                        -217.1    not run             not run     not run              not run
selects in the RTL                   -170.1    not run             not run     not run              not run
port buffers at their pins           -101.0    -209.8              -12.0       -87.2                -196.6
no gate enables from inputs          -99.7     -15.4               -8.7        -68.4                -62.5
hold budgets, credit pin moved       -97.2     -37.1               -22.9       -48.0                -92.3
state select in tx_stream            -64.7     -29.8               -12.9       -28.7                -34.0
band of twelve rows                  -63.5     -47.7               -16.0       -48.2                -52.5
scan setup false, signed off         -54.2     -41.9               -24.1       -47.3                -41.9
==================================== ========= =================== =========== ==================== ===============

The last four columns are read after the tree stage, and on the last row after global routing.
That row's build also has the argument fix below and the channel number's 80 ps hold budget.

With all 2,089 port buffers locked at their pins, the detailed router did not converge: 11,621
violations at the first iteration and still 833 at the ninth, against 0 after five on the earlier
partition. The run was stopped before it wrote its markers. The likely cause is the mesh ports'
buffers, about 1,900 of them packed into the rows under the north edge, so the band of twelve
rows, about half full, replaced it.

The arguments of the state select's function
---------------------------------------------

CI's four-state check (``scripts/xcheck.sh``) failed on the first build of the state select:
every ``mesh_in_ready`` stayed unknown after reset in Icarus. The function that works out the
next state read the module's signals directly, and a continuous assignment that calls a function
is evaluated again only when an argument changes. Every signal is now an argument; Yosys's
equivalence check proved the two versions equal, the four-state check passes, and the partition
was built again from synthesis.

Post-route repair
-----------------

The repair stage's setup repair stopped on a net whose global route reached 1 of its 2 pins
(RSZ-0074), as the stage's comment had seen before. The first time the stage went on and wrote
the database unrouted where repair had removed buffers, and sign-off found four open nets in
``u_tx_stream``. A removed cell now counts as a change, so the router runs. The second time the
repair had changed cells before it stopped and the incremental global route ended in congestion
(GRT-0116), so on a stopped repair the stage now passes the routed database on unchanged::

  [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_publisher/_1445_/Y' and net
  'publish_read_first' at grid (53295, 57855): found route to 1 pins, expected 4
  repair: setup repair stopped (RSZ-0074), routed database passed on unchanged

Sign-off
--------

``signoff run signoff/crayfish_channel.toml -j 8 --record --out build/signoff/channel_full`` on
the partition built from synthesis with the RTL, SDC and flow of this record (run channel_full)::

  FAIL  slack        33 of 36 items passed
        fail setup/func/SS: -0.055786 ns (at least 0), link_tx_credit to u_tx_stream/_1714_/D;
             175 of 8272 endpoints miss, by 1.844 ns in all
        fail output_setup/func/SS: -0.00088 ns (at least 0), u_tx_stream/_1702_/QN to link_tx_flit[245]
        fail setup/func/TT: -0.010927 ns (at least 0), link_clear to u_tx_stream/_1721_/D
  FAIL  constrained  18 of 19 items passed
        fail inputs: 1 inputs are cut in every mode: scan_in[2]

Every other check passes: bench, coverage, mutants, gate-level runs, equivalence, LVS, DRC,
routing, parasitics, power (40.3 mW), drop, clocks, electrical, corners and goals. Hold is met
by 8.6 ps. Utilization is 52.8% (``make partition-utilization-final``). The worst setup path per
input group at SS, from sign-off's netlist and parasitics with its SDC (ps):

======================= ======== ======================= ========
group                   setup    group                   setup
======================= ======== ======================= ========
``link_tx_credit``      -55.8    ``link_rx_flit``        -23.7
``link_clear``          -52.5    ``mesh_out_ready``      -12.0
``mesh_in_valid``       -40.9    ``link_rx_lane``        -3.2
``mesh_in_header``      -26.8    ``link_rx_valid``       -0.8
``mesh_in_data``        -26.7    ``link_rx_token``       +0.7
======================= ======== ======================= ========

The worst path takes 109 ps from ``link_tx_credit`` through its port buffer, a repeater and the
credit and clear selects to a register clocked 13.5 ps before the partition's mean, where the
budget leaves 95 ps less the register's 18.7 ps of setup::

  1084.7  input external delay (820 after the mean of 264.7)
  1094.1  link_tx_credit (in)
  1114.1  input538/Y                          BUFx12f
  1139.0  u_credit_select/place4232/Y         BUFx6f
  1156.3  u_credit_select/_05_/Y              AND2x4
  1180.3  u_credit_select/_06_/Y              AO21x1
  1203.1  u_clear_select/_06_/Y               AO21x1
  1147.5  required (clock at 1194.2, uncertainty 28.0, setup 18.7)

``scan_in[2]`` feeds only the SI pin of ``u_ingress/_5791_``. Its setup in func is false by the
channel SDC, since the scan ports carry nothing at 943 ps, and in shift sign-off's timing facts
give that register, which sits behind the skid's clock gate with its test enable held at 1, no
clock arrival. Both misses stand in ``signoff/pending``.

Not run
-------

The top's build on this partition was started and reached its tree stage, so flat timing of the
routed block has not judged the new budgets. On the placed top, ``make flat-timing-bad`` (ideal
clocks, placement parasitics) refused the case whose mesh input budget is 100 ps, as it must::

  FAIL budget: u_channel_7 mesh_* inputs use 393.9 ps outside the partition, above the budget of 100 ps

The same placed run also read ``u_channel_0``'s link outputs at 699.7 ps against 680 and the
mesh inputs changing 29.5 ps after the mean against the 60 ps hold budget, before the top's tree
stage puts its delay cells in. These figures decide nothing yet. The late inputs' remaining
misses need the registers behind them clocked later than the partition's mean, or fewer gates
before them; neither was tried.
