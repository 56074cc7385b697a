R34, S35 and S36: every level rebuilt by make on a new machine
===============================================================

The machine that held the build folder was replaced, so every result was
built again by ``make`` from the committed files of commit f8aa824 (the slice
on eight threads, the tracker on six, the top on eight), and both partitions
went through a whole ``signoff run`` again (S35 the tracker, S36 the slice,
three cores each, without ``--record``, so that the record check compares
them with S24 and S26).

Every stage that the earlier runs recorded came out the same:

.. list-table::
   :header-rows: 1

   * - Figure
     - Earlier run
     - R34
   * - Tracker router violations by iteration
     - 14,090, 2,669, 2,055, 66, 4, 4, 0 (R23)
     - the same
   * - Slice router violations by iteration
     - 24,045, 7,524, 6,718, 739, 378, 245, 144, 33, 19, 19, 17, 17, 0 (R25)
     - the same
   * - Top setup after placement repair, hold buffers after the tree
     - -135.5 ps, 43 (R30)
     - the same
   * - Top global-route wire length, repair after global route
     - 485,898 um, 98 buffers on 58 nets (R30)
     - the same
   * - Top router violations by iteration
     - 4,126, 1,167, 747, 42, 10, 9, 9, 0 (R30)
     - the same
   * - Tracker sign-off: setup at SS, hold at FF, power, drop
     - -26.527 ps, +4.276 ps, 84.467 mW, 0.215% (S24)
     - the same (S35)
   * - Slice sign-off: setup at SS, hold at FF, power, drop
     - -244.9 ps, -43.3 ps, 40.04 mW, 0.884% (S26)
     - the same (S36)

S35 passed 27 checks, the record check among them, and left slack and clocks
open, as S24 did. S36 passed 24 checks, the record check (22 of 22 figures
within 2%) among them, and left ir, slack, clocks and electrical open, as S26
did. The stages took, on this machine:

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesis to the tree
     - Routing stage
     - Final, GDS and views
   * - ``psu_tracker`` (six threads)
     - 13 min 31 s
     - 46 min 45 s
     - 3 min 2 s
   * - ``psu_slice`` (eight threads)
     - 16 min 39 s
     - 68 min 12 s
     - 2 min 55 s
   * - ``kohatu_psu`` (eight threads)
     - 6 min 42 s
     - 20 min 0 s (router 17 min 47 s, 17.8 GB peak)
     - not run: the ECO stage came in first (R37)

The flow is therefore repeatable at a fixed thread count from the committed
files, and the records of R23, R25 and R30 stand for the databases that
``make`` builds at commit f8aa824.
