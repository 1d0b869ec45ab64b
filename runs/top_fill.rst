Top fill: fillers where cells stand
===================================

Why
---

The full sign-off run of the fifth pass (run sb_full, record "Top, fifth pass: full sign-off")
took 4 hours 9 minutes, and for most of them one tool ran at a time. Sign-off lets its OpenROAD
runs share the machine only while their estimated memory fits, and it estimates from the size of
the database: 22 bytes a byte for each run and 60 for itself, against 80% of the machine's 47 GB.
The top's final database took 1.18 GB, so no second run ever fitted. The exported DEF showed why::

  COMPONENTS 4679544 ;
  MASTER FILLER_ASAP7_75t_R CORE_SPACER 4319437 0.02916
  MASTER FILLER_ASAP7_75t_L CORE_SPACER 232775 0.02916

The route stage filled every row, and most of the top's area below the partitions holds no cell:
of the 1,135 row heights, 419 hold any cell other than a tap. The routed database before filling
took 166 MB.

The change
----------

``flow/top/fill.tcl`` (sourced by the route stage and the ECO stage) fills only the gaps that
keep each cell's n-well joined to a tap, as a filled row does. The taps stand in every row about
50 um apart, in a checkerboard. In each row, between two taps, only the widest gap stays empty;
between a tap and an end of the row, only the gap at the end; and a stretch between taps with no
cell stays empty whole. Gaps narrower than 1 um are filled all the same. The filler placer fills
whole rows, and fillers placed and then taken out kept their room in the database (3.7 million
taken out left it at 507 MB), so the script cuts the rows to the gaps that are to be filled, lets
the placer fill them and makes the rows again as they were.

Trial on the fifth pass
-----------------------

The fill was run by hand on the fifth pass's ``route_unfilled.odb``, then the final stage and the
GDS, into a trial folder (``build/filltrial``, not a make target)::

  [INFO DPL-0001] Placed 442726 filler instances.
  fill: 5334 rows cut into 20709 stretches to fill, 442726 fillers
  fill time 7 s

================================== ================= ==================
figure                             fifth pass        trial
================================== ================= ==================
fillers                            4,598,610         442,726
final database                     1.18 GB           264 MB
final DEF                          512 MB            155 MB
GDS file                           485 MB            191 MB
final stage (report and SPEF)      about 3 minutes   2 minutes 23 s
GDS writing                        about 5 minutes   1 minute 42 s
================================== ================= ==================

The fifth pass's stage times are read from its files' dates. The final netlist is the same file byte for byte, and the final report's slack and TNS lines are
the same. Sign-off on the trial, with the checks that read the cells and the wires::

  signoff run signoff/crayfish_sb.toml --only placement,routing,drc,lvs -D top_dir=build/filltrial -j 4 --out build/signoff/sb_filltrial

  PASS  placement    4 of 4 items passed, 40 s
  PASS  lvs          7 of 7 items passed, 527 s
  OPEN  routing      5 of 6 items passed, 3454 s
  PASS  drc          3 of 3 items passed, 5813 s
  SIGNOFF PARTIAL crayfish_sb (not signed off): 3 passed; open: routing; ...

lvs's ``wells`` item reads "0 n-wells reach no tap (fill every row)", and ``routing`` fails on
the same six M3 spacings as the fifth pass (pending row ``crayfish_sb:routing``). lvs took 527 s
against 3,168 s in sb_full. drc took longer than in sb_full (5,813 s against 3,054 s), on 4 jobs
against 8 and beside a partition build and a branch's tree on the same machine. The routing
check runs its 30 tiles one after another, each about 100 s, in either run.

The clean ``make signoff`` run of record "``make signoff`` from a clean checkout" is the first
full sign-off run with this fill.
