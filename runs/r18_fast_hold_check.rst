Hold checked at FF alone after each repair
==========================================

The flow repairs hold in sessions that hold both corners, so that every hold
cell keeps its setup guard at SS. With both corners loaded the fast library's
unconditional XOR2 and XNOR2 arcs are dropped (runs/r12), so those sessions
read hold a few picoseconds optimistic through such cells. Release 1.2 keeps
the repair where it was and checks it.

The check
---------

After each stage that repairs hold (the clock tree, global routing and
detailed routing, at both levels) ``flow/hold_check.tcl`` runs in two sessions
of its own. The first loads the slow libraries alone and lists the timing arcs
of the cells in use. The second loads the fast libraries alone, with the
memories' and, at the top, the partition's fast views, reads the stage's
database and constraints (both modes at the top), compares its arcs with the
slow list both ways, and counts the endpoints with hold slack below 0 ps. The
parasitics are those of the stage: the placement estimate after the tree, the
global routes rebuilt from the stage's guides, and a fresh extraction after
detailed routing, because the stage writes its SPEF ahead of its last repair.
The next stage's key depends on the check (``flow/hold_check.mk``), so a miss,
a missing arc or an unreadable input stops the build there. The check writes
``build/LEVEL/STAGE_ff_hold.txt`` with the count and the worst endpoints. It
adds about 5 s to the partition's build and 12 s to the top's.

``make hold-check-cases`` shows it failing:

.. code-block:: text

   FAIL hold_check 4_1_cts: 1565 hold misses at fast               (30 ps of hold uncertainty)
   FAIL hold_check 4_1_cts: fast library lacks XOR2x1_ASAP7_75t_R A to Y ... (5 instances), which slow has

Its first miss
--------------

The first build with the frozen outline stopped at the partition's global
routing check:

.. code-block:: text

   hold_check: fast: worst hold -15.0 ps, 1 endpoints under 0
   FAIL hold_check 5_1_grt: 1 hold misses at fast

The path ran from ``scan_in[5]`` through its port buffer into the SI pin of
``u_descriptor.fields[20]``, whose clock arrives 27 ps after the reference
register of the port budget. The stage's own report read -23.1 ps there too.
Its hold repair had sized the port buffer to a hold cell, and the sizing for
slew that followed it swapped the cell back to a buffer. The clock tree and
global routing stages of both levels now repair hold once more after that
last sizing. The stage hands nothing else back: any miss stops the build.

Hand-back
---------

The first build with spare cells stopped at the partition's global routing
check again, on a path that the stage itself read with room to spare:

.. code-block:: text

   FAIL hold_check 5_1_grt: 1 hold misses at fast
   hold hand-back: u_check.checked_fields[24]$_DFFE_PP_/SI in fast, -0.4 ps at FF alone and +23.1 ps here, 23.5 ps more uncertainty

A session with both corners loaded takes the port budgets from a reference
register that suits both corners, while the fast corner alone, as sign-off
times it, takes the register nearest its own mean arrival, so port paths can
read up to about 23 ps apart. The check now runs the stage again once with its
misses: each capture clock pin takes the difference between the two sessions'
slacks as more hold uncertainty before the stage's last repair. On that build
the rerun left the stage at +7.7 ps at FF alone, and the build went on. A miss
that remains after the rerun fails the build.

The rehearsal of the closing run then stopped at the top's clock tree check on
115 partition header pins (worst -3.5 ps at ``u_pipe3/hdr_in_data[266]``).
The top leaves the header nets to the partitions, so no repair there can mend
them, and their hold rests on the offset between the levels' clock arrivals,
which each routing stage balances again, the detailed routing stage last on
extracted wires. The top's clock tree and global routing checks now list these
ends apart; the detailed routing check counts every end. On the final layout
they read +4.2 ps at FF alone and +1.2 ps in the top's sign-off
(runs/r19).

Figures
-------

Misses found by the check, and the worst FF hold in the two-corner session and
in the check, on the build of commit 934c22e:

.. list-table::
   :header-rows: 1

   * - Level and stage
     - Misses
     - Two-corner
     - FF alone
   * - partition, clock tree
     - 0
     - +12.1 ps
     - +12.0 ps
   * - partition, global routing
     - 0
     - +12.4 ps
     - +12.4 ps
   * - partition, detailed routing
     - 0
     - +14.5 ps
     - +14.5 ps
   * - top, clock tree
     - 0
     - +12.0 ps
     - +12.0 ps
   * - top, global routing
     - 0
     - +12.4 ps
     - +12.4 ps
   * - top, detailed routing
     - 0
     - +12.3 ps
     - +12.3 ps

The two-corner figures are the stage logs' last reports, and after detailed
routing those of the final stage, since the routing stage reports before its
last repair. At the top the FF check covers both modes, with the same worst
figure in each. Over every endpoint, with the same parasitics, the
two-corner session read registers and memory pins at most 0.4 ps optimistic in
the partition and 0.6 ps either way at the top; ports differed by up to
10.8 ps and 13.6 ps, but where the two-corner figure was the higher one the FF
session still read at least +29.8 ps. That comparison was made with a script
that is not kept, on a build of the same sources before the frozen outline.
The flow's 12 ps margin was left as it is.
