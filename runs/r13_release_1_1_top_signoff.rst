Release 1.1 signed off at the top
=================================

Release 1.1 changes only the partition (runs/r11_release_1_1_eco.rst). The
top's RTL, netlist and layout are release 1.0's: the ECO stage writes the top
again under its own name with the changed partition's views, and its DEF is
release 1.0's byte for byte.

The configuration
-----------------

In the closing run of commit 1e1093c the top's configuration ``eic_top-eco``
had a ``[frozen]`` table with release 1.0's top as its start, and goals of zero
on the cells added, removed, resized and moved and on the nets rerouted. The
sign-off command refuses a frozen start that equals the final layout
("frozen.start is the final layout itself"), and the goals then had no figures.
Three rows of signoff/pending called that refusal a fault of the command. It
was not one: the ECO was made on the partition, and the top has no ECO for a
frozen table or for goals on an ECO's size to judge. The configuration was at
fault.

Commit 8cd5156 takes the ``[frozen]`` table and those five goals out of
signoff/eic_top-eco.toml. The top is signed off with the changed partition's
LEF, GDS, Liberty views and sign-off report, under the same locked limits
(whose die-area goals stay). The three rows leave signoff/pending, which is
empty. The partition's configuration ``eic_pipe-eco`` keeps its ``[frozen]``
table, its goals and its fault, since the ECO was made there. ``make
check_eco_top_unchanged`` stays in ``make signoff`` as the top's own check for
this release: it compares ``build/eco/eic_top/6_eco.def`` with
``build/eic_top/6_final.def`` and fails if they differ. It was seen to fail on
a copy with one cell moved (runs/r11). Nothing else changed: no RTL, flow,
constraint, bench or limit.

Closing run
-----------

One ``make signoff`` on a clean checkout of commit 8cd5156 with an empty build
folder built both releases to GDS, ran the sign-off command on all four
configurations and the project's checks on both releases' layouts. It took 82
minutes (4,941 s) and ended with exit 0.

.. code-block:: text

   SIGNOFF PASS eic_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS eic_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS eic_pipe-eco: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS eic_top-eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   checks: all passed                        (release 1.0's layouts)
   checks: all passed                        (release 1.1's layouts)
   PASS check_eco_top_unchanged: build/eco/eic_top/6_eco.def equals build/eic_top/6_final.def

Excerpts of the top's run at release 1.1:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  levels       1 of 1 items passed
   PASS  goals        4 of 4 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       23 of 23 items passed

Setup at SS and hold at FF are those of the closing run of 1e1093c: partition
+32.1/+13.0 ps, top +24.7/+11.6 ps, flat +27.5 ps and +12.4 ps (func), +10.5 ps
(shift), at both releases.

``signoff run --release`` on the same checkout and build, each configuration
with its own output folder:

.. code-block:: text

   SIGNOFF PASS eic_pipe-eco: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS eic_top-eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both ended with exit 0 and nothing open, so release 1.1 is signed off at both
levels and is commit 8cd5156. ``make handoff`` on the same checkout and build
then wrote release 1.1's 24 views, with exit 0.

Layouts against the closing run of 1e1093c
------------------------------------------

The build folder of the closing run of 1e1093c was kept, and each layout of
this run was compared with it:

- The DEFs and netlists of both levels and both releases
  (``eic_pipe/6_final``, ``eic_top/6_final``, ``eco/eic_pipe/6_eco``,
  ``eco/eic_top/6_eco``) are identical byte for byte (``cmp``).
- The two top GDS files are identical byte for byte.
- The partition GDS files of both releases differ from the earlier run's in
  930 bytes each, all in the time stamps of the stream's BGNLIB and BGNSTR
  records, which the partition's stream writer
  sets to the time of writing. ``checks/compare_gds.py`` reads both streams
  record by record with those time stamps left out: the 2,335,445 records of
  release 1.0's partition and the 2,347,537 of release 1.1's are identical
  (155 time stamps left out in each). ``strmcmp`` finds no difference in
  either pair. Both report a difference between release 1.0's and release 1.1's
  partition GDS, and the script stops with an error on a truncated stream,
  which shows that they can fail. The script also gives SAME for the two top
  GDS files.
- The views (LEF, Liberty, SPEF, netlist) of both levels and both releases are
  identical byte for byte.

``checks/compare_gds.py`` is a tool for comparing builds; ``make signoff``
does not run it.
