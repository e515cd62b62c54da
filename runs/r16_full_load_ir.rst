Full-load IR drop with each SRAM counted once
=============================================

Release 1.1's sign-off averaged power over the whole workload run, and added
each SRAM's assumed power to the power of the kit's own SRAM views, so that an
SRAM counted about three times its assumed figure. At full load alone the top
dropped 2.16% on VDD and 2.04% on VSS, over its 2% share (runs/r09).

Changes
-------

- ``flow/sram_views.py`` writes each SRAM's Liberty under ``build/sram_views``
  with its internal and leakage power taken out, and ``checks/check_sram_views.py``
  compares every other group and attribute with the kit's file as the view is
  written, so a bad view stops the build. It failed, as it must, on a view with
  one timing value changed (``make check_sram_views_case``):

  .. code-block:: text

     .../bus(rd_out)/timing/cell_rise(...)/values("0.219, 0.218", ...) stands where the kit has values("0.218, 0.218", ...)

- Both sign-off configurations name those views for the SRAMs, so each SRAM
  counts at its ``[power.macro_mw]`` figure alone. The idle-power check takes
  them too. Sign-off's macros check passes with them (11 of 11 items in the
  partition, 15 of 15 at the top).
- Both configurations take power and IR drop over the workload's full-load
  window (``from_ns = "load_start_ns"``, ``to_ns = "load_end_ns"``, 2,092.3 to
  4,331.9 ns), where every pipe takes a header in every cycle.
- The top's configuration names the partition's own sign-off report, which
  carries the partition's power into the top's analysis.
- ``checks/ir_layers.py`` (``make ir_layers IR_RUN=...``) splits the worst
  drop of a sign-off run's ``ir`` folder by layer and via level, from the
  grid's shapes (``checks/ir_shapes.tcl``) and the solver's segment currents.
  Its rebuilt total agrees with the solver's within 1% to 3% on these runs, and
  it fails when they differ by more than 5%, as on
  ``tests/cases/ir_layers_mismatch`` (``make ir_layers_case``).

Figures
-------

The runs were made on a build of release 1.2's RTL with release 1.0's flow
(commit 27daf9b's sources), each with ``signoff run ... --only`` in a folder of
its own. Power is at TT.

.. list-table::
   :header-rows: 1

   * - Run
     - Power
     - SRAMs
     - Drop, VDD and VSS
   * - partition, kit views plus assumed power, full load
     - 47.43 mW
     - 37.25 mW
     - 0.593% and 0.58%
   * - partition, derived views, full load
     - 18.04 mW
     - 7.85 mW
     - 0.593% and 0.58%
   * - partition, derived views, whole run
     - 12.65 mW
     - 7.82 mW
     - not run
   * - top, kit views, each partition at 47.43 mW
     - 229.78 mW
     - 215.93 mW
     - 2.157% and 2.034%
   * - top, derived views, each partition at 18.04 mW
     - 96.55 mW
     - 82.70 mW
     - 0.824% and 0.786%

The top's run with the kit's views repeats runs/r09's full-load figures. With
each SRAM counted once, the top drops 0.82% and the levels add to 1.42% on VDD
and 1.37% on VSS, inside the 1%, 2% and 3% goals. The partition's worst drop
does not move with the SRAMs' power: its worst points are standard-cell rails
in the channels beside the SRAMs.

Drop by layer, derived views, in mV, from ``make ir_layers``:

.. list-table::
   :header-rows: 1

   * - Partition, worst cell pin
     - M1
     - M1 to M2
     - M2
     - M2 to M3
     - M3 to M4
     - M4 to M5
     - M5
     - M5 to M6
   * - VDD (4.15 mV)
     - 0.86
     - 0.22
     - 1.51
     - 0.19
     - 0.29
     - 0.20
     - 0.13
     - 0.70
   * - VSS (4.06 mV)
     - 1.14
     - 0.65
     - 0.00
     - 0.33
     - 0.49
     - 0.34
     - 0.13
     - 0.93

.. list-table::
   :header-rows: 1

   * - Top, worst point
     - partition's M6 pins
     - M6 to M7
     - M7
     - M7 to M8
     - M8
     - M8 to M9
     - M9
     - into the load point
   * - VDD (5.77 mV)
     - 4.23
     - 0.04
     - 0.07
     - 0.02
     - 0.46
     - 0.09
     - 0.28
     - 0.14
   * - VSS (5.50 mV)
     - 3.47
     - 0.06
     - 0.06
     - 0.00
     - 1.62
     - 0.15
     - 0.00
     - 0.14

The top's worst point is the lumped load of a partition, which the analysis
joins to all of that partition's M6 pin shapes, so most of its drop runs along
those minimum-width pins (73% on VDD, 63% on VSS). The top's own grid from the
M6 to M7 vias up to M9 takes 0.96 mV on VDD and 1.89 mV on VSS, and the M6 to
M7 crossings under 0.01%. The same pattern holds with the kit's views. No layer
shows an excess over its level's share, so the grid was not changed.

Not run: the top's power in the idle window, which needs a partition run in
that window. The split model of the vias was fitted against the solver's pin
voltages. The top's analysis stops at the partitions' supply pins, and current
density is not checked, since the kit gives no limits. Release 1.2's closing
run gives the final figures (runs/r19).
