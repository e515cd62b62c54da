Closing sign-off
================

The closing run was one ``make signoff`` on a clean checkout of commit 61b268e
with an empty build folder. It built both levels from the RTL to GDS and their
views, ran the sign-off command on the partition and then on the top, and ran
``make checks``. It took 34 minutes (2,043 s) and ended with exit 0.

.. code-block:: text

   SIGNOFF PASS eic_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS eic_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   checks: all passed

Both layouts came out identical, DEF for DEF, to those built in the working
folder before the run, whose whole sign-off runs had been recorded in
runs/signoff.csv. The ``record`` check of the closing run then compared its
figures with that file and passed.

Excerpts
--------

.. code-block:: text

   PASS  slack        36 of 36 items passed        (top)
   PASS  ir           2 of 2 items passed          (top, fed at 270 VDD and 180 VSS points)
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   func ff: setup +275.3 ps, hold +12.4 ps, desc bus +556.6/+27.9 ps, cmd bus +543.5/+34.5 ps
   shift ff: setup +794.7 ps, hold +10.5 ps
   idle over full load: 8.7%, limit 15%, typical corner
   all levels: 75898 placed instances (75869 standard cells, 29 memories)
   PASS check_views: eic_top
   PASS check_bump_sources
   PASS drop_count_bench

.. list-table::
   :header-rows: 1

   * - Figure
     - ``eic_pipe``
     - ``eic_top``
   * - Setup slack at SS
     - +32.1 ps
     - +24.7 ps (flat +27.5 ps)
   * - Hold slack at FF
     - +13.0 ps
     - +11.6 ps (flat +12.4 ps func, +10.5 ps shift)
   * - Clock skew at the level's registers
     - 20.2 ps
     - 46.9 ps (flat 43.7 ps at SS, 27.7 ps at FF)
   * - Clock slew at TT
     - 35.1 ps
     - 31.9 ps
   * - Static IR drop
     - 0.31%
     - 1.38% (VDD), 1.30% (VSS)
   * - Power at TT, workload mean
     - 30.3 mW
     - 154.9 mW
   * - Router violations, DRC violations
     - 0, 0
     - 0, 0
   * - Standard cells placed, cell area
     - 13,414, 1,906.2 um2
     - 22,213, 2,838.3 um2
   * - Die area (goal)
     - 6,606.5 um2 (6,607)
     - 63,304.9 um2 (63,305)
   * - Mutants caught, all and control
     - 29 of 30, 18 of 20
     - 30 of 30, 19 of 20

Against the last layouts before this work (runs r04 and r05), the partition
lost 14.7 ps of setup slack to the rebuilt netlist that the new input budgets
gave, and the top lost 14.5 ps, with a tree whose inner buffers are now sized
to their slew. Every slack stays positive at both levels and in both modes.

Left open: the top's drop at full load (2.16% on VDD, runs/r09), the 1,053 scan
hold cells of each partition (runs/r08), and the survivors listed in the README.
Release
-------

``signoff run --release`` then ran on both levels on the same checkout and build,
each with its own output folder. Both passed with nothing open:

.. code-block:: text

   PASS  record       22 of 22 items passed
   SIGNOFF PASS eic_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       23 of 23 items passed
   SIGNOFF PASS eic_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.0 is commit 61b268e. The commits after it change only documents and
the tool layer's notes, none of the files that the build reads.
