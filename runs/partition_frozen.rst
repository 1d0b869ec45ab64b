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

Open after the first build
--------------------------

* A larger outline or fewer cells for 54%; the GDS and a full sign-off of this partition; the
  assertions' guard; the top on the frozen outline has not been built.

Where the area went
-------------------

The partition's netlist did not change. ``build/partition/synth.v`` of this branch is the same
file, byte for byte, as that of the first outline's second routed partition (the fourth clean
run's as well), because the select-register copies sit in the top's queues and TX buffer, not in
the channel. So the growth is all in the physical flow. We listed the cells of both final
databases by origin, from the stage at which each cell first appears and from its name
(``hold*``, ``input*``, ``output*``, the tree's buffers, and so on). Fill and decap are left out,
as the specification's definition does, and neither database has tie cells. The first
outline's final database holds 2,466.8 um², its slew ECO's 1.6 um² of buffers more than the
routed 2,465.2 um² above.

============================================ ========== ========== ===========
cells (area in um²)                          first      branch     difference
============================================ ========== ========== ===========
synthesis cells as mapped (9,613)            1,510.6    1,510.6    0.0
scan flops (swap to SDFHx1)                  257.7      257.7      0.0
resizing and VT swaps of synthesis cells     0.3        0.3        0.0
port buffers (2,089)                         152.4      152.4      0.0
repair buffers at placement                  92.5       92.1       -0.4
clock tree                                   134.9      130.4      -4.5
hold buffers after the tree                  268.7      338.9      +70.2
hold buffers at global route                 10.9       52.1       +41.2
hold buffers after routing                   0.0        8.3        +8.3
other repair buffers (slew, setup)           3.1        1.4        -1.7
taps and row ends (1,221)                    35.6       35.6       0.0
total                                        2,466.8    2,579.8    +113.1
============================================ ========== ========== ===========

The hold buffers rose from 2,740 to 3,915 ("first" is the first outline's partition). Following
each one's output to its registers or SRAM pins, 1,358 of the first outline's and 2,502 of the
branch's lead to an SRAM's write data or address. The others barely moved (978 against 944 on
data paths, 404 against 469 on scan inputs only). So 1,144 more buffers, 116.5 um², went into
holding the SRAMs' write data.

The cause is the SRAMs' clock. Each SRAM is clocked by a twin of the nearest leaf buffer of the
register tree, which ``cts.tcl`` fed from a fixed two levels up that leaf's branch. On the first
outline that net was ``delaynet_11_core_clk`` and the SRAMs were clocked 2 to 24 ps ahead of the
registers' mean arrival at the slow corner (13 ps on average, placement estimates after the
tree). The frozen outline's tree has one level less above its leaves, the same rule then picked
``clk_regs``, and the SRAMs were clocked from 1 ps ahead to 29 ps behind that mean (14 ps
behind on average). At the fast corner the landing bank 0 clock arrived at 165.0 ps
against 140.9 before. The tree's hold repair started from -67.6 ps instead of -42.7 ps, and the
worst of the 2,941 endpoints was an SRAM's ``wd_in``.

Fix
---

Area. ``cts.tcl`` now chooses each twin's feed by timing, not by level count. After
legalization it tries the nets of the leaf's branch from the leaf upwards and keeps the first at
which hold on the SRAM's inputs is met with the repair's 8 ps margin, at placement estimates. It
stops one level short of where the worst setup slack into those inputs would fall below -25 ps,
which the tree's setup repair recovers by threshold-voltage swaps. The landing memories, whose
writes from ``rx_lanes`` are tight both ways, stop at ``delaynet_11_core_clk`` for that reason,
while the staging memories, with 100 ps or more of write setup to spare, go up to
``delaynet_8_core_clk``::

  u_landing/g_bank\[0\].u_bank/u_macro clocked from delaynet_11_core_clk, 3 levels above the leaf, at 233.3 ps
  u_landing/g_bank\[1\].u_bank/u_macro clocked from delaynet_11_core_clk, 3 levels above the leaf, at 254.2 ps
  u_landing/u_header/u_macro clocked from delaynet_11_core_clk, 3 levels above the leaf, at 253.4 ps
  u_staging/u_bank0/u_macro clocked from delaynet_9_core_clk, 5 levels above the leaf, at 193.9 ps
  u_staging/u_bank1/u_macro clocked from delaynet_8_core_clk, 6 levels above the leaf, at 172.5 ps
  u_staging/u_header/u_macro clocked from delaynet_10_core_clk, 4 levels above the leaf, at 228.0 ps

The registers' mean arrival is 277.7 ps there. We also tried to aim every SRAM at 15 ps ahead of
that mean, as on the first outline. That gave 2,914 hold buffers after the tree, against 2,292
with the rule above. Hold buffers that lead to SRAM pins fell from 2,502 to 829.

No repair after routing. ``groute.tcl`` now makes the last repair, on the global routes. We read
every endpoint's slack on the branch's global routes and again on its routed, extracted database
(whose worst path the flow's extraction read within 0.8 ps of sign-off's). Setup lost up to 36
ps between the two, on the landing memories' write data and ``link_tx_flit`` outputs. Hold lost
up to 12 ps, on a few ``rx_lanes`` registers. Slews came out about 22% higher when extracted
(295.8 ps estimated at ``output1901/A``, 362.2 ps extracted). So global-route repair now keeps
40 ps of setup (``GROUTE_SETUP_MARGIN``, 25 before) and repairs slew 25% below sign-off's 320
ps, in both of its rounds, and its second round repairs hold again after the setup and slew
moves. We tried an 11 ps hold margin there as well. The repair could not mend a few scan inputs
within it and kept adding buffers (2,489.0 um² against 2,450.9, and 10.5 ps of setup slack at
the end against 43.8), so hold keeps the tree's 8 ps. The slew ECO stage is removed, and
``final`` reads the repair stage's database. That stage still repairs a routed partition that
misses setup or hold, and now reports slew and capacitance misses.

Second build (run channel_frozen2)
----------------------------------

We rebuilt from the clock tree to the GDS and views on 4 threads (``make partition-final
partition-abstract FLOW_THREADS=4``), about 55 minutes; the stages up to scan stitching were
unchanged. The global route ended at setup +43.8 ps and hold +7.2 ps, with its worst slew at
243.1 ps (``output1779/A``). The router reached 0 violations, and the repair stage found nothing
to do::

  routed timing met (setup 13.9 ps, hold 1.0 ps): no repair

``make partition-utilization-final`` gives 2,450.9 um² of standard cells on 4,568.9 um² of free
core, 53.6%. ``runs/partition_route.png`` is drawn from this database (``make
runs/partition_route.png``).

=================================== ======================= =======================
figure                              branch, channel_frozen  channel_frozen2
=================================== ======================= =======================
standard cells (um²)                2,579.8                 2,450.9
utilization                         56.5%                   53.6%
hold buffers                        3,915                   2,521
cells (fill and decap excluded)     18,638                  17,350
SLVT share                          4.0%                    4.5%
global route after repair           setup +25.9, hold +3.6  setup +43.8, hold +7.2
routed, before repair               setup -6.1, hold -1.8   setup +13.9, hold +1.0
repair after routing                6 VT swaps, 81 buffers  none
slew ECO                            ran (global route       removed
                                    overflow allowed)
sign-off setup, func SS (ps)        -14.0                   +13.9
sign-off hold, func FF (ps)         +1.0                    +1.6
slews over 320 ps at sign-off       1 (322.5 ps)            0
=================================== ======================= =======================

The branch's worst setup path at sign-off ran from ``link_rx_flit[484]`` through
``hold8199``, a hold buffer that the repair after routing had put at the port, which drove the
port's 12.9 fF wire with a slew of 307 ps. This build has no such buffer.

The full sign-off (``signoff run signoff/crayfish_channel.toml -j 3 --out
build/signoff/channel_frozen2``) ends in SIGNOFF FAIL with 26 checks passed, among them slack,
electrical, drc, lvs, routing, clocks and goals (die area 12,890 um²). Setup is +13.9 ps at the
slow corner, from ``u_tx_stream/_2045_/QN`` to the staging header memory's ``wd_in[15]``, and
hold +1.6 ps at the fast corner (+2.3 ps in shift). The worst slew is 312.7 ps at
``output1934/A``, against 320. Two checks fail:

* gatesim: every run that starts with all registers at one still fails at time 0 on the TX
  buffer's select-copy assertion (``tx_beat.sv:318``), on the synthesized and the final netlist
  alike. This is the assertion fault noted above, in RTL outside the partition, and no flow
  change touches it.
* record: the die and core areas, the wire length and the free-to-credit latency differ from
  ``runs/signoff.csv``, which still holds the first outline's run. This run was made without
  ``--record``.

Open
----

* Hold at the fast corner is +1.6 ps at sign-off. Flat timing has read hold inside a block 4 to
  6 ps worse than the block alone, so the top's flat run may show misses in this partition.
  The global-route estimate read +7.2 ps, and a higher hold margin there cost area without
  reaching it.
* Hold buffers on scan inputs alone rose from 469 to 745, about 28 um². A likely cause, not
  checked, is that the twins now load nets higher in the tree: its latency at the slowest
  register rose from 320.2 to 328.4 ps before repair.
* The gatesim assertion guard and the sign-off record, as above. The README still describes the
  slew ECO and the earlier partition's figures, and the top has not been built on these views.

Link input hold budget
----------------------

The top's routed paths that missed setup worst on the branch were the flits from ``rx_beat``
to the outer partitions. Inside the partition each of them passed a delay cell (HB4xp67, about
143 ps at the slow corner) that the partition's hold repair had put behind 466 of the 512
``link_rx_flit`` port buffers, because the partition's constraints gave its link inputs a
minimum input delay of 0.

A link input comes from a hub register across the band. On the frozen outline's top tree (tree
run 3 of record "Top clock tree on the frozen outline", placement parasitics, fast corner) the
earliest change at each partition's link inputs, against the middle of its registers' clock
spread, was:

============  =============  ===========  =============  ==============
partition     ``link_rx_``   ``link_rx_`` ``link_rx_``   ``link_clear``
              ``flit``       ``valid``    ``token``
============  =============  ===========  =============  ==============
0 (outer)     238.8 ps       173.9 ps     302.1 ps       256.5 ps
3             78.5 ps        36.3 ps      130.2 ps       67.3 ps
4             51.0 ps        40.1 ps      68.7 ps        67.9 ps
7 (outer)     216.6 ps       161.7 ps     195.1 ps       248.5 ps
============  =============  ===========  =============  ==============

So the link data inputs (``link_rx_*``, ``link_tx_credit``, ``link_clear``) now carry a 30 ps
hold budget in ``flow/crayfish_channel.sdc``, with its limit in
``signoff/crayfish_channel.toml``. The reset, scan and channel-number inputs keep 0. Any
shortfall at the nearest partitions is the top's to repair, where the real arrival is known.

Built on top of the changes above (``make partition-final partition-abstract
FLOW_THREADS=4``, rerun from placement), the partition came out at:

==================================  ==================  ==================
figure                              channel_frozen2     with the budget
==================================  ==================  ==================
delay cells at global route         (not counted)       2,228
delay cells on ``link_rx_flit``     466 (branch run)    0
standard-cell area, utilization     2,450.9 um², 53.6%  2,422.0 um², 53.0%
routed, before repair, setup        +13.9 ps            -29.6 ps (3 SRAM
                                                        data inputs)
repair after routing                none                2 threshold-voltage
                                                        swaps, rerouted to
                                                        0 violations
final setup (SS) / hold (FF)        +13.9 / +1.6 ps     +36.2 / +4.7 ps
                                                        (flow's extraction)
==================================  ==================  ==================

The repair stage was needed again here, for three SRAM write-data inputs of the landing memory
that routing left 29.6 ps short; two threshold-voltage swaps cured them and the router on the
routed wires reached 0 violations. The partition's sign-off run on this build is
channel_combined.

The run ended in SIGNOFF FAIL on record alone (27 checks passed: setup +36.2 ps at SS, hold
+5.7 ps at FF, cell area 2,386.4 um² as sign-off counts it), since ``runs/signoff.csv`` held the
first outline's figures. The same run with ``--record`` (channel_combined_rec, commit ade66c3)
wrote this outline's figures and ends in ``SIGNOFF PASS crayfish_channel: 27 passed``.
``runs/partition_route.png`` is this build's layout.

Clock spread inside the partition
---------------------------------

The views of this build give the clock pin's ``min_clock_tree_path`` and
``max_clock_tree_path`` at the slow corner as 103.5 and 253.4 ps, against 187.7 and 242.4 ps in
the branch's earlier build. The SRAM clock twins, now fed from the tree level where the SRAMs'
input hold is met, clock the SRAMs up to about 85 ps before the earliest register. That spread
alone is 150 ps, above the specification's 100 ps of skew across both levels, and the latest
path is 3.4 ps over the 250 ps that a partition may take. The top's tree stage refuses such a
view (``partition Liberty gives 253.43456 ps of clock latency against a 250 ps budget``), so
the top has not been built on it. The hold buffers that the early SRAM clock saves are most of
the area recovered above, so the outline's 54% and the skew limit now pull against each other.
A bound on how early a twin may clock its SRAM, with the area found elsewhere, is the next
step; it has not been tried.

Clock spread bound (builds clock_1 and clock_2)
-----------------------------------------------

We read the clock arrival at every register and SRAM of the channel_combined build, extracted,
at the slow corner with sign-off's derates and the views' clock pin without a driver. The
registers behind the clock gates arrive at 200 to 255 ps. The 125 free registers arrive at 266
ps, because the tree builder balances them against the gated branches with a chain of six
delay buffers (``delaybuf_6`` to ``delaybuf_11``, 25 to 30 ps each) and overshot by about 48
ps. The SRAM twins hang on that chain, so the staging memories were clocked at 110 to 164 ps.

``cts.tcl`` now makes two moves before repair. The buffer below the chain that drives the free
registers is moved up the chain to the net that brings their mean arrival nearest the gated
registers' mean (``delaynet_10`` here, one level up, -1.0 ps at placement). The SRAM twins are
still chosen from the leaf upwards by hold, but no higher than the level that clocks them
``SRAM_CLOCK_LEAD`` = 40 ps before the registers' mean arrival (``mk/partition.mk``)::

  cts: clkbuf_regs_0_core_clk fed from delaynet_10_core_clk, free registers -1.0 ps from the others' mean
  cts: registers' mean clock arrival 277.1 ps
  u_staging/u_bank1/u_macro clocked from clk_regs, 2 levels above the leaf, at 279.9 ps

Built that way (clock_1), the partition's views gave 179.2 to 238.0 ps, but its standard cells
grew to 2,499.2 um² at global route, 54.7%. Hold cells went from 2,229 to 3,017 (227.5 to 307.9
um²), 278 more on the SRAMs' write data directly and most of the rest on the gates in front of
them. About 1,000 of the 3,017 fed scan inputs. So the scan chains are now reordered by clock
leaf right after the tree, with the procedure that the top already used (now in
``flow/scan_leaves.tcl`` for both levels). Hops between leaves fell from 1,997 to 433 over the
four chains.

That build (clock_2, ``make partition-final partition-abstract FLOW_THREADS=5``) ended as
follows. Routing left one landing-memory write input 54.6 ps short at the slow corner (+6.7 ps at
global route), and the repair stage cured it with one threshold-voltage swap. The router on the
routed wires then went from 121 violations to 0.

================================== ================== ================== ==================
figure                             channel_combined   clock_1            clock_2
================================== ================== ================== ==================
clk tree paths in the SS view      103.5 to 253.4 ps  179.2 to 238.0 ps  184.0 to 238.8 ps
registers, extracted, SS derated   207 to 266 ps      207 to 250 ps      209 to 251 ps
SRAMs, extracted, SS derated       110 to 217 ps      191 to 220 ps      196 to 225 ps
hold cells (area)                  2,229 (227.5 um²)  3,017 (307.9 um²)  2,591 (264.4 um²)
hold cells on scan inputs          about 936          about 936          170
standard cells, utilization        2,422.0 um², 53.0% 2,499.2 um², 54.7% 2,458.4 um², 53.8%
                                                      (global route)     (final)
================================== ================== ================== ==================

The hold cells of channel_combined and clock_1 are counted at global route, those of clock_2
on its final database, each by following a cell's output to the pins it drives
(registers' scan inputs, SRAM inputs, gates). So the partition's own clock spread, SRAMs
included, is now 55 ps at SS, and its latest path 238.8 ps in the view against the 250 ps budget.

The full sign-off of clock_2 (``signoff run signoff/crayfish_channel.toml -j 3 --out
build/signoff/channel_clock_rec --record``) ends in ``SIGNOFF PASS crayfish_channel: 27
passed``, with setup +18.9 ps at SS, hold +4.4 ps at FF and 2,422.8 um² of cells as sign-off
counts them; ``runs/signoff.csv`` holds its figures. ``runs/partition_route.png`` and
``runs/partition_place.png`` are drawn from this build. The top has not yet been routed on it.
