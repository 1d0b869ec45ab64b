Top final report: parasitics of the kept modules
================================================

The top's final stage (``flow/top/final.tcl``) extracts the routed database, writes its SPEF and
reads it back for the report in ``final.rpt``. On the routed top of the fourth ``make signoff``
run (commit 0c2e648, record "``make signoff`` from a clean checkout") the report read -171.2 ps
setup at SS, where sign-off's run sb_full of the same database reads -162.0 ps on another path.
Its log had a thousand warnings before the timer stopped printing them::

  [WARNING STA-1648] build/top/final.spef line 836942, instance g_queue\[2\].u_queue/_1363_:A not found.
  [WARNING STA-1650] build/top/final.spef line 836951, net g_queue\[2\].u_queue/_1363_ not found.
  [WARNING STA-1648] message limit (1000) reached. This message will no longer print.

Cause
-----

The top is synthesized with its modules kept and then read flat, so a cell of the hub is named
``u_config_regs/_8538_``, with the slash as part of the name. The tree builder writes the slash of
the names that it derives from these escaped (``clknet_0_u_config_regs\/drop_clk``). The database
held 30,403 cells and 26,957 nets of the first form and 1,645 of each of the second. The SPEF
keeps both as they are under ``*DIVIDER /``. The reader then takes a plain slash as a level of
hierarchy and looks for a cell ``u_config_regs`` inside the top, so every net of a kept module
lost its parasitics::

  Found 26958 unannotated drivers.
  Found 13328 partially unannotated drivers.

Changing only the divider to ``|`` found the plain names and lost the escaped ones, because the
reader then drops the backslash (1,646 unannotated drivers, all on the tree's nets).

Fix
---

The final stage now renames the escaped names to plain ones before it writes the database, the
DEF and the netlist (3,290 names). The netlist was already the same for both forms and comes out
byte for byte as before. The stage then sets the SPEF's divider to ``|`` and reads it with that
divider, which is how sign-off reads its own extraction. The report also gives the annotation
count, so a loss of this kind shows in ``final.rpt`` itself.

The report timed the ``flow`` mode, which leaves ``scan_en`` free and holds the scan ports at
350 ps. With the names fixed, its worst setup path was ``scan_in[19]`` into
``u_channel_4/scan_in[3]`` at -183.4 ps (a first run of the stage with the names fixed and the
mode unchanged), and that path carries data only in scan shift, at 10 ns. The report now times
mode ``func`` with both of the top's functional SDC files, as sign-off does, and the final stage
hashes ``flow/top/scan_ports_func.sdc`` too.

Run
---

The final stage's recipe from ``mk/top.mk`` was run by hand, with 4 threads, on the routed
database of that ``make signoff`` run, copied into a trial folder (``build/top_final``). It took
2 minutes 30 s and 2.9 GB. GDS writing was not run::

  final: 17 nets renamed after the cells that drive them
  final: 3290 escaped names made plain

  crayfish_sb final: extracted parasitics, mode func, slow and fast corners
  slow setup worst slack -162.0 ps
  slow hold worst slack -12.3 ps
  fast setup worst slack 211.4 ps
  fast hold worst slack -12.1 ps
  tns max -54250.7
  Found 1 unannotated drivers.
  Found 0 partially unannotated drivers.

The one unannotated driver, ``rebuffer21325/Y``, drives a net without loads.

==================================== =============== =============== =============== ===============
figure                               before          names fixed,    names fixed,    sign-off,
                                     (flow mode)     flow mode       mode func       run sb_full
==================================== =============== =============== =============== ===============
STA-1648 and STA-1650 warnings       over 1,000      0               0
unannotated drivers                  26,958          1               1
setup WNS, SS                        -171.2 ps       -183.4 ps       -162.0 ps       -162.0 ps
hold WNS, SS                         -21.3 ps        -12.3 ps        -12.3 ps        -12.3 ps
setup WNS, FF                        +55.2 ps        +47.9 ps        +211.4 ps       +211.45 ps
hold WNS, FF                         -49.7 ps        -12.1 ps        -12.1 ps        -12.1 ps
setup TNS, SS                        -1,413.9 ps     -55,414.1 ps    -54,250.7 ps    -54.28 ns
==================================== =============== =============== =============== ===============

The worst setup path in func is the one sign-off names, ``g_queue[5].u_queue/_1932_`` into
``u_tx_beat/_8676_/D``, and in the flow mode it stood at -162.0 ps too, behind the scan ports.

Not done
--------

The hold ECO (``TOP_ECO=1``) reads ``eco_input.spef`` from ``flow/top/extract.tcl`` in the same
way and will lose the same nets. It is off by default and was neither changed nor run here.
