IR-drop feed of the top
=======================

The top's static drop of 1.36% (``r05``) was fed over all 21 M9 straps of each
supply, while the specification plans feed points at an assumed bump pitch on
M9. The sign-off analysis gives M7 to M9 0.401 ohm a square, so the feed points
do change the figure.

The specification (Power grid and IR drop) now states the bump array: each
rail's bumps on a 50 um grid over the block, the VSS array shifted by half a
pitch in x and y, 16 um pads, and three points on every M9 strap of the pad's
rail under each pad. ``flow/bump_sources.py`` writes the points from the final
DEF into the configuration's ``power.sources``, and ``make check_bump_sources``
fails when they no longer match the layout (it was seen to fail on the DEF of
the 10.8 um grid).

First run at the bumps, on the grid of ``r05`` (M8 and M9 straps of 1.6 um at
10.8 um pitch), with the partitions' own-run power:

.. code-block:: text

   FAIL  ir  drop/VDD: 2.542 % (at most 2), 17.8 mV at u_pipe1 (31.248, 70.864)
             drop/VSS: 2.18 % (at most 2), 15.3 mV at u_pipe1 (31.248, 69.648)

M8 and M9 carry no signals. M8 allows at most 2 um of width and both layers
want 1 um of spacing beside straps over 1 um wide, so the straps were kept at
1.6 um and their pitch halved to 5.4 um. The whole sign-off run of the top on
that grid passed ``ir``.

.. list-table::
   :header-rows: 1

   * - Feed, grid, load
     - VDD
     - VSS
   * - all M9 straps, 10.8 um, workload mean (``r05``)
     - 1.36%
     - 1.31%
   * - bumps, 10.8 um, workload mean
     - 2.54%
     - 2.18%
   * - bumps, 5.4 um, workload mean (whole run)
     - 1.38%
     - 1.30%
   * - bumps, 5.4 um, full load
     - 2.16%
     - 2.04%
   * - bumps, 2 um straps at 6.0 um, full load (trial)
     - 2.09%
     - 1.82%

The sign-off analysis averages power over the whole workload run, which holds
the reset sweep, the full-load window and an idle window; each partition then
counts with 30.3 mW. Over the full-load window alone (``power.from_ns`` and
``to_ns`` set to the workload's load window) a partition draws 47.5 mW and
drops 0.59% on its own grid, and the top drops 2.16% on VDD and 2.04% on VSS.
The two levels then add to 2.75% and 2.63%, inside the 3% rail limit, but the
top is over its 2% share. The worst points are the partitions' supply pins, where
each partition's current enters the top's minimum-width M6 to M7 crossings. The
wider M8 and M9 straps of the trial gained only 0.07 points, so they were not
kept. The full-load figure stays open in the README.

Not checked: the drop on the partitions' own grid at the top's load pattern
(the top's analysis stops at the partition pins), and current density, which
ASAP7's LEF does not limit.
