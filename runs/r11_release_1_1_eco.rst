Release 1.1: Ingress_E-CID check by ECO
========================================

Release 1.1 fails the ingress check with reason 5 for an E-tagged frame whose
Ingress_E-CID is not zero (Interface specification, Drop reasons). The change
was made as an ECO on release 1.0's routed partition (commit 61b268e), as the
Design specification, section Release 1.1, describes. The top's RTL does not
change, so its layout is release 1.0's. The figures below come from the ECO
stages run on the working build of release 1.0, whose layouts are identical to
the closing run's (runs/r10), and from the whole sign-off runs of
``eic_pipe-eco`` and ``eic_top-eco`` that were recorded in runs/signoff.csv.
The closing run of release 1.1 is given at the end.

The change
----------

``eco/ecid/rtl.patch`` adds a registered flag for each of the five accepted
E-tag offsets in the parser, set when that offset's 20 Ingress_E-CID bits are
not all zero, and the ingress check takes the chosen offset's flag into the
match. ``eco/ecid/bench.patch`` brings the reference model to the rule and adds
``+test=ingress_ecid``. Run on release 1.0's RTL, that test fails in each of its
sections, for example::

   pipe 0 drop counter 5 reads 0, 130 frames were sent for it
   pipe 0 counter 163 reads 000020d02b7b322a, the accepted frames make 00001fd02b781337

With the RTL patch it passes, as do all other tests. The sustained workload
still gives 1000 headers per 1000 cycles with latencies of 2 and 9 cycles.

The ECO
-------

The patched partition synthesizes to 8,908 cells against release 1.0's 8,809.
``flow/eco_patch.py`` finds the five registers that the released netlist lacks
and their data cones: 35 cells ending at 85 nets driven by released registers
(the header bytes, ``frame_valid``, and each flag's own hold loop). Synthesis
also restructures logic that the change does not touch, so only the new
registers' cones are taken from it. The flag enters the match at GRP bit 1 by
four cells of the script's own (two OA22, one OR2, one AND4), since a set flag
and a set GRP bit fail the match alike. ``equiv`` proves the result equal to the
patched RTL's synthesis and ``rtl`` to the patched RTL.

The five flags are SDFHx1 scan flops on the leaf nets of the nearest released
parser registers, and all five joined chain 6, which grew from 330 to 335 flops.
The scan shift simulation passes through every chain of both levels. Hold
repair on the new ends added one HB1xp67 on the data pin of the flag of offset 4,
which ended 12.1 um from its start place, because the cells around it were held
and padded.

Release 1.0 has no spare cells, so the change uses the base layers. It is not a
metal-only change.

.. image:: ../doc/images/eic_pipe_eco.png
   :width: 200

The added cells, marked on the partition's layout (``make image-eco``). They
sit in the parser's region on the west side, between the header inputs and the
context banks.

Size of the change and the goals
--------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Goal
     - Derivation of the bound
   * - cells added
     - 45
     - 54 at most
     - 5 registers and 35 cone cells from synthesis, 4 merge cells, and at most
       2 hold cells on each of the 5 new data pins
   * - cells removed, resized, moved
     - 0, 0, 0
     - 0
     - released cells are held and no repair may touch them
   * - nets rerouted
     - 159
     - 180 at most
     - a new net for each added cell (at most 54), the 85 cone inputs, GRP bit
       1 and the 5 chosen-offset outputs, and a clock leaf, scan enable and chain
       link for each flag (15): 160; and up to 20 neighbours whose wires the
       router moves (16 in this run)

The 159 rerouted nets are 45 new nets, 98 released nets with a new pin and 16
neighbours. The ``frozen`` check found no change in the ports, pins, pin order,
outline or the place of any released cell. In this run the top's configuration
also had goals of zero on every figure and a ``frozen`` table on the netlist,
placement, pins and outline; runs/r13_release_1_1_top_signoff.rst takes both
out, since the top has no ECO.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Partition setup at SS
     - +32.1 ps
     - +32.1 ps
   * - Partition hold at FF
     - +13.0 ps
     - +13.0 ps
   * - Partition shift setup at SS, hold at FF
     - +9.09 ns, +13.0 ps
     - +8.79 ns, +13.0 ps (the scan budgets of runs/r12)
   * - Top setup at SS, hold at FF
     - +24.7 ps, +11.6 ps
     - +24.7 ps, +11.6 ps
   * - Flat setup at SS, hold at FF (func, shift)
     - +27.5 ps, +12.4 ps, +10.5 ps
     - +27.5 ps, +12.4 ps, +10.5 ps
   * - Partition standard cells, cell area
     - 13,414, 1,906.2 um2
     - 13,459, 1,912.4 um2
   * - Partition utilization, final
     - 54.6%
     - 54.8%
   * - Partition clock slew at TT, worst pin
     - 35.1 ps
     - 36.8 ps (the flag of offset 4)
   * - Partition power at TT, IR drop
     - 30.3 mW, 0.31%
     - 30.3 mW, 0.31%
   * - Placed instances, all levels
     - 75,898
     - 76,078
   * - Mutants caught, partition
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20

The flow's own figures on the extracted routes (partition) were +22.26 ps of
setup and +13.05 ps of hold before and +22.19 ps and +13.05 ps after.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS eic_pipe-eco: 30 passed; not applicable: antenna, rebuilt, levels, record
   PASS  frozen       5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  faults       1 of 1 items passed
   goals cells_added pass 45 (at most 54)
   goals nets_rerouted pass 159
   clocks slew/func/TT pass 36.757 ps (at most 60), u_parser.ingress_nonzero[4]$_DFFE_PP_/CLK

At the top every check passed but two, both on the frozen table:

.. code-block:: text

   ERROR frozen       0 of 1 items passed
           error run: frozen.start is the final layout itself
   ERROR goals        4 of 9 items passed
           error cells_added: this run measured no figure cells_added; ...
   PASS  levels       1 of 1 items passed (build/signoff/eic_pipe-eco/report.json says PASS)
   PASS  ir           2 of 2 items passed (1.38% VDD, 1.30% VSS)
   PASS  mutants      2 of 2 items passed (30 of 30, 19 of 20)

The top's layout is release 1.0's, and ``flow/eco_top.tcl`` writes it again
under the ECO's name: the two DEFs are equal byte for byte. The sign-off command
refuses a frozen start that equals the final layout, and the goals on the ECO's
size read figures that only the frozen check gives. This run listed both in
signoff/pending with reasons that called the refusal a fault of the command.
That was wrong: the ECO was made on the partition, and the top has no ECO for a
frozen table or for goals on an ECO's size to judge, so the configuration, not
the command, was at fault. The top was therefore SIGNOFF OPEN here.
runs/r13_release_1_1_top_signoff.rst signs it off with a configuration that has
neither, and empties signoff/pending. ``make check_eco_top_unchanged`` compares
the two DEFs; it was seen to fail on a copy with one cell moved, and it stays in
``make signoff`` as the top's own check for this release.

The fault ``tests/cases/eco_ingress_check_removed.patch`` takes the new
condition out of the match; the bench caught it in the workload run. None of
the sign-off's own mutants fell on the new condition, so the fault is what shows
that the bench sees it. The mutants' survivors are release 1.0's three.

The bench takes at most 12 runs, so the ECO's configurations run
``+test=ingress_ecid +seed=14`` in place of ``+test=random +seed=12``.

Closing run
-----------

One ``make signoff`` on a clean checkout of commit 1e1093c with an empty build
folder built release 1.0's two levels from the RTL to GDS, then the ECO and
release 1.1's views, ran the sign-off command on all four configurations and
the project's checks on both releases' layouts. It took 84 minutes (5,012 s)
and ended with exit 0. Every layout came out identical, DEF for DEF, to the
one built in the working folder and recorded in runs/signoff.csv.

.. code-block:: text

   SIGNOFF PASS eic_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS eic_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS eic_pipe-eco: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF OPEN eic_top-eco (not signed off): 29 passed; open: frozen, goals; not applicable: antenna, rebuilt, faults
   checks: all passed                        (release 1.0's layouts)
   func ff: setup +278.0 ps, hold +12.4 ps   (release 1.1, flat)
   shift ff: setup +794.7 ps, hold +10.5 ps
   utilization: 54.8%, target 52% with a tolerance of 3 points either way
   all levels: 76078 placed instances (76049 standard cells, 29 memories)
   idle over full load: 8.7%, limit 15%, typical corner
   PASS check_views: eic_pipe
   PASS check_views: eic_top
   checks: all passed                        (release 1.1's layouts)
   PASS check_eco_top_unchanged: build/eco/eic_top/6_eco.def equals build/eic_top/6_final.def

``make handoff`` then wrote release 1.1's 24 views, 12 from
``build/eco/eic_pipe/6_eco.odb`` and 12 from ``build/eco/eic_top/6_eco.odb``.
``signoff run --release`` on the same checkout and build:

.. code-block:: text

   SIGNOFF PASS eic_pipe-eco: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF FAIL eic_top-eco (not signed off): 29 passed; failed: frozen, goals; not applicable: antenna, rebuilt, faults

The release bars allow nothing open, so the top's two rows failed it there.
runs/r13_release_1_1_top_signoff.rst passes it on the corrected configuration.

Left open and not checked
-------------------------

- The functional patch is found only for registers that the released netlist
  lacks. The merge into the match is written in the script for this change;
  ``equiv`` is what shows that it is right.
- When a frame has another drop reason as well, releases 1.0 and 1.1 give the
  same outcome, so those cases of the new test guard the order but cannot fail
  on release 1.0.
- A later E-tag of the stack never decides the outcome, because it makes the
  frame too deep or a second-E-tag drop, so the rule that only the first E-tag
  is read is covered only by random bytes around accepted tags.
