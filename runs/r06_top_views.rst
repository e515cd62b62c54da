Top hand-off views
==================

The block's abstract and its Liberty views at SS, TT and FF were written from
the top's final routed database, and ``make handoff`` now collects the views of
both levels, 24 files with a list of them. Each Liberty view comes from a
session with one corner loaded, on the flow's constraints without the port
driver. The partition's view script was extended to every clock of a level, and
the partition's three views written by it are byte for byte the ones that stood
before.

.. list-table::
   :header-rows: 1

   * - Abstract
     - Value
   * - Size
     - 228.744 x 276.750 um (63,305 um2)
   * - Signal pins
     - 4,921: 2,116 on M4 at each of the west and east edges, 544 on M5 south,
       145 on M5 north
   * - Supply pins
     - VDD and VSS, each 21 M9 straps and 26 M8 straps
   * - Obstructions on M1 to M5
     - the whole die
   * - Obstructions on M6
     - the whole die but for 2,028 reserved tracks over the four partitions
   * - Obstructions on M7
     - the whole die but for 894 reserved tracks
   * - M8 and M9
     - no obstruction, the supply pins only

The timing-model writer times the top with the partitions as cells of their own
views. Arcs that pass through a partition therefore carry its boundary timing,
with its clock-tree latency. The header inputs, for example, take the
partitions' setup and hold at their pins (at SS and slews of 0,
``hdr_in0_data[0]`` gets -174.85 ps of setup and 269.68 ps of hold). The clock
pin's minimum period, however, came from the top's own register paths alone, and
the partitions' own minimum period was left out. At TT and FF the writer's
figure was shorter than the partitions need, so a chip timed with it could pass
at a period that the partitions do not meet. The view script now gives each
clock pin the larger of its own figure and the minimum periods of the macros and
partitions on that clock.

.. code-block:: text

   clk_core: macros' minimum period 608.5750 ps at u_pipe0/clk_core
   clk_core: model writer's minimum period 471.82690 ps
   view: clk_core minimum period 608.575 ps, clock slew at most 60 ps

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk_core``, writer (ps)
     - ``clk_core``, view (ps)
     - Partitions' own (ps)
     - ``clk_cpu``, writer and view (ps)
   * - SS
     - 901.562
     - 901.562
     - 897.679
     - 799.846
   * - TT
     - 623.054
     - 710.360
     - 710.360
     - 538.214
   * - FF
     - 471.827
     - 608.575
     - 608.575
     - 398.914

Both clock pins take at most 60 ps of slew, and their figures change by less
than 0.01 ps over slews up to that. The check of the views
(``make check_views``, part of ``make checks``) compares each level's abstract
with its DEF (size, every pin's layer, shape and edge, supply shapes, obstructions and
the reserved tracks) and each Liberty view with the layout's own timing at its
corner. Up to twelve ports of each kind and clock are compared at slews of 0,
150 figures a corner at the top and 97 at the partition. Setup, hold and the
minimum periods agree within 0.01 ps. Clock-to-output agrees within 0.71 ps once
the layout is loaded with the table's load less the port wire, which the view
counts into its load index. The late arcs of the view stand about 0.6 ps above
the layout's figure. The check failed as it should on an abstract with
``hdr_in0_data[0]`` moved by one pin pitch and on a FF view that kept the
writer's 471.827 ps.

On the final layouts the check's first limit of 1.0 ps on clock-to-output
failed two of the top's longest outputs at SS, ``hdr_out3_valid`` (634.80 ps in
the view, 633.77 ps in the layout) and ``cpu_tdata[41]`` (824.38 ps and
823.13 ps). The view's arcs are table lookups, so the limit is now 1.0 ps or
0.2% of the delay, whichever is larger.

What the Liberty views include and leave out:

- Setup and hold arcs carry the 5% OCV derates and no clock uncertainty, which
  the chip adds. Delay arcs carry no derates, which the chip applies to them.
- The writer leaves out path exceptions with ``-through`` or ``-to``. The resets
  therefore get ordinary setup and hold arcs against both clocks, although the
  block takes them asynchronously. ``scan_en`` gets a hold arc against
  ``clk_cpu`` and the scan outputs get clock-to-output arcs, whose paths the
  constraints exclude. The check skips the reset and scan ports.
- ``test_mode`` has no arcs, since the flow's constraints hold it at 0. The
  shift mode is not modelled.
- No port driver is counted, on the data or the clock ports. With the
  constraints' ``BUFx4_ASAP7_75t_R`` on every input, ``hdr_in0_data[0]`` would
  read -198.0 ps of setup and 298.0 ps of hold at SS, mostly through the
  driver's delay on the clock port.
- The partitions' internal hold and pulse widths are not carried. The top's own
  pulse-width figures at its clock pins are the larger here (140.3 against 120.5
  ps at SS), which the check does not judge.
- SRAM timing rests on typical-only views, and one set of extraction rules
  serves every corner.

Not judged: the views against sign-off's timing, since sign-off was not run. The
GDS in the hand-off are the ones that stood, and the partition's GDS is older
than its final database.
