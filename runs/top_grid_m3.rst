Top grid: M2 to M7 stacks on the M3 tracks
==========================================

The fifth pass's routed top ended with six M3 spacing markers, each between a signal wire and a
via stack of the supply grid in the hub (record "Top, fifth pass: full sign-off"). The fourth pass
ended with one of the same kind. This record finds the cause in the stacks' M3 and changes the
grid so that the router no longer meets it. No route was run.

The stacks
----------

The top has no M3 straps. Wherever an M2 rail passes under an M7 strap of its net, pdngen builds a
stack from M2 to M7: V2 with 15 cuts at 36 nm, V3 with 10 cuts of 18 x 24 nm, V4 with 9, V5 with
one and V6 with six (after the V6 step of record "Top, fourth pass"). V2 and V3 land on one M3 bar
of 522 x 34 nm, which pdngen fills between the two arrays. On the frozen outline there are 52,807
such stacks.

M3 is vertical, with tracks at x = 9 + 36k nm from the platform's ``make_tracks``. pdngen centres
each stack on its strap, and the strap centres lie 7 nm off that phase (51,088 stacks; the 1,719
others in the port strip lie at other offsets). The bar therefore grazes 15 tracks, its east end is
11 nm from the wire on the next track and its west end 25 nm.

Cause
-----

All six markers are the same case. A signal wire drops through a V2 on the M2 track next to the
rail, 45 nm from its centre, in a column under the bar. The default VIA23's M3 reaches 14 nm from
the via's centre, so it ends 31 nm from the rail's centre line, and the bar reaches 17 nm from it,
leaving 14 nm where the rule is 18. The first of them in the router's report::

  violation type: Metal Spacing
          srcs: net:VDD net:g_queue\[4\].u_queue/_1289_
          bbox = (450.9720, 136.8590) - (450.9900, 136.8730) on Layer M3

=============== ====== ============================= ======= ======= ======= =====
marker (um)     supply signal net                    via x   via y   rail y  gap
=============== ====== ============================= ======= ======= ======= =====
450.981 136.866 VDD    ``g_queue[4].u_queue/_1289_`` 450.981 136.845 136.890 14 nm
337.905 125.844 VSS    ``net21123``                  337.905 125.865 125.820 14 nm
434.781 132.276 VSS    ``net21152``                  434.781 132.255 132.300 14 nm
467.541 120.984 VSS    ``net21178``                  467.541 121.005 120.960 14 nm
467.541 121.476 VSS    ``net21178``                  467.541 121.455 121.500 14 nm
564.705 134.484 VSS    ``net21218``                  564.705 134.505 134.460 14 nm
=============== ====== ============================= ======= ======= ======= =====

Such a via is legal on M2 (27 nm clear of the rail), and every stack offers 30 of these sites, two
in each column under the bar, plus the sites on the grazed track beside it. The detailed router
treats a spacing to a fixed shape as a cost rather than a bar, so where the hub is full it kept a
few of them through its 21 rounds. The bar's height comes from V3's 5 nm ends in M3 (34 nm); V2's own landing
(28 nm) would still leave only 17 nm.

Fix
---

``flow/top/pdn.tcl`` now runs ``grid_stack_m3`` (``flow/top/grid_vias.tcl``) right after pdngen.
For each stack it keeps the V3 array in place with no M3 past its cuts in y, so the bar is 24 nm,
the V3 cut's own height. It rebuilds the V2 array on the M3 tracks under the V3 array, with 3 nm of
M3 past its cuts in y, and drops pdngen's M3 fill. A 24 nm bar ends in end-of-line edges, whose
keep-out reaches 31 nm, so the bar runs 23 nm past its last V2 cut. It covers 5 nm of the next
track, which the router then sees as taken, and clears the track after that by 31 nm. A signal V2
on the M2 track next to the rail clears the bar by 19 nm. M4 and everything above are unchanged.

The first version ended the bar flush with the outer cuts, on the track edges. Checked on the
fifth pass's wires (below), it gave 11 markers in the six windows and 54 in the hub strip, 51 of
them corner spacing, because the next track was only 18 nm from the bar's corners.

Results
-------

Both grids were built with ``flow/top/pdn.tcl`` of this branch on a floorplan of the frozen
outline (die 899.1 x 307.5 um), since the fifth pass's own floorplan has the older one (880.1 x
307.5 um). The branch's bump plan is still that of the older outline (99 VDD and 88 VSS bumps), and
both grids use it. A one-off OpenDB script then took each stack's M3 shape and
placed a default signal VIA23 on every M2 track and a VIA34 on every M4 track within 120 nm of
it, in every M3 column that the bar reaches and the next. A site counts where its M3 is closer than
18 nm to the bar, or closer than 20 nm at a corner, and its other layer is legal against the rail
or the stack's M4. The hub is x 335 to 635 um, y 80 to 140 um.

========================================== ===================== =====================
per grid, whole die (hub)                  before                after
========================================== ===================== =====================
stacks                                     52,807 (6,105)        52,807 (6,105)
M3 bar                                     522 x 34 nm           532 x 24 nm
bar end to the next free track's wire      11 and 25 nm          31 nm
tracks grazed, closer than 18 nm           52,807 (6,105)        0
V2 sites within spacing of a bar           1,689,332 (195,360)   0
V3 sites within spacing of a bar           198,302 (23,520)      0
V2 sites 18 to 25 nm from a bar            0                     1,689,824 (195,360)
V2 cuts in the stacks                      792,105               739,298
V3 cuts in the stacks                      528,070               528,070
V4, V5 and V6 cuts                         unchanged             unchanged
========================================== ===================== =====================

Each stack now takes 16 M3 tracks (14 under its cuts and 2 covered by 5 nm), where it took 15
grazed and one blocked by spacing before.

The grid change was also applied in place to the fifth pass's routed database
(``route_unfilled.odb``, the same wires as ``route.odb``), and OpenROAD's own DRC of the detailed
router (``drt::check_drc``) was run before and after on 8 x 8 um windows around the markers and on
a hub strip of x 420 to 460 um, y 80 to 140 um. The route stage reads the grid from DEF, which
drops the arrays' parameters, so the check gave the two arrays back their pdngen parameters first.

================================== ====== =====
markers on the fifth pass's wires  before after
================================== ====== =====
six marker windows                 6      0
hub strip                          3      1
================================== ====== =====

The one left in the strip is an M2 end-of-line keep-out between two signal nets
(``head_valid[0]`` and ``u_tx_arbiter/_0982_``), there before too.

Drop
----

The stack's path is its V5 single cut (11.8 ohm) in series with the arrays. One V2 cut fewer
raises the V2 array from 1.15 to 1.23 ohm and the stack from about 17.35 to 17.43 ohm. The largest
current through one stack in sign-off's VDD current file of the fifth pass is 114 uA, which gives
9 uV more. The drop estimate step (``flow/top/ir.tcl``) on the two grids:

============ ============================ ============================
grid         VDD                          VSS
============ ============================ ============================
before       PHY pins 2.05 mV (0.29%)     PHY pins 1.42 mV (0.20%)
             elsewhere 1.34 mV (0.19%)    elsewhere 1.43 mV (0.20%)
after        PHY pins 2.05 mV (0.29%)     PHY pins 1.42 mV (0.20%)
             elsewhere 1.34 mV (0.19%)    elsewhere 1.43 mV (0.20%)
============ ============================ ============================

Each run took about 13 minutes on 4 threads.

That step loads only the partitions and the PHY, so no current reaches the M2 to M7 stacks there,
and it cannot show this change. Sign-off's ``ir`` on a routed top will.

Not checked
-----------

* No detailed route was run, neither of the top nor of a window, so it is not shown that the
  router keeps spacing on the new grid. The check above only reads the fifth pass's wires.
* The KLayout deck was not run on the new stacks. V3 now has no M3 past its cuts in y and relies
  on the bar's 18 nm and more in x for V3.M3.EN.1, and V2.M3.AUX.2 is a rule that stock blocks
  break too.
* The 1,689,824 V2 sites at 19 nm fall under the 25 nm end-of-line spacing only when a wire runs
  beside the via's end within 25 nm. Those cases were not counted.
* The stacks' M4 bars are unchanged. They lie between M4 tracks, 6 nm from one of them.
* The pdn stage's stamp hashes ``flow/top/pdn.tcl`` but not ``flow/top/grid_vias.tcl``, so a later
  change to the latter alone does not rebuild the grid.
