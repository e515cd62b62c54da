Minimum period of the partition view
====================================

The top's last whole sign-off run failed one item, the minimum period at the
partitions' clock pins:

.. code-block:: text

   FAIL  slack  min_period/func/SS: -0.004248 ns (at least 0), u_pipe0/clk_core;
                4 of 4 endpoints miss
   u_pipe0/clk_core   0.941100   0.945348   -0.004248 (VIOLATED)

The partition's Liberty view gave its clock pin a ``minimum_period`` of
945.3 ps, while the layout tool's report of the least period on the same
database and constraints gave 897.7 ps, and the partition's own sign-off met
setup with +46.8 ps at 941.1 ps.

Diagnosis
---------

The view was written again on the routed partition at SS with one thing changed
at a time. The clock uncertainty and the derates move both figures, but the gap
stays, and the view's port arcs do not change at all with the uncertainty (its
hold arc at ``hdr_in_data[100]`` reads the same with 8 ps and with 0 ps). Path
pessimism removal does not move the view's figure. Port delays do not enter it.

.. list-table::
   :header-rows: 1

   * - Change in the view's session
     - View's minimum period (ps)
     - Least period on the database (ps)
   * - none
     - 945.3
     - 897.7
   * - setup uncertainty 0
     - 917.3
     - 869.7
   * - and no derates
     - 879.2
     - 809.2
   * - path pessimism removal off, uncertainty 0
     - 917.3
     - 885.0
   * - every port delay removed
     - 945.3
     - 897.7
   * - paths into the two clock gates cut
     - 894.8
     - 869.7
   * - only paths into the head gate's enable cut
     - 894.8
     - 869.7

The figure comes from the paths into the head clock gate, which sits at the
root of the partition's tree. Their launch registers see the whole tree, while
the gate's own clock pin is 0.3 ps behind the clock port. The model writer
gives the clock pin a single minimum period and evaluates it at the top of its
clock-slew index (319 ps). There the tree is slower, the launch comes later and
the gate's capture does not move. The least period on the database, with the
clock port's slew set by hand, shows the same.

.. list-table::
   :header-rows: 1

   * - Clock slew at the partition's pin (ps)
     - 0
     - 50
     - 100
     - 200
     - 320
   * - Least period, without uncertainty (ps)
     - 869.7
     - 869.7
     - 869.7
     - 880.9
     - 918.4
   * - Slack into the head gate's enable at 941.1 ps (ps)
     - +110.9
     - +90.7
     - +75.2
     - +47.2
     - +19.9

The top delivers 29 to 32 ps of clock slew at the partitions' clock pins at SS.

Fix
---

``flow/timing_view.tcl`` now sets the clock pin's maximum transition to 60 ps
(``VIEW_CLOCK_SLEW``) and writes the worst least period over clock slews of 0 to
60 ps, with the partition's own uncertainty, derates and path pessimism
removal, in place of the model writer's figure. The top's sign-off checks the
clock slew at the pin against that limit. The view is no kinder than the
partition. Its port arcs carry no uncertainty, so the top adds its 28 ps once on
every path into and out of a partition.

.. list-table::
   :header-rows: 1

   * - Corner
     - Model writer's figure (ps)
     - View (ps)
   * - SS
     - 945.3
     - 897.7
   * - TT
     - 710.4
     - 710.4
   * - FF
     - 608.6
     - 608.6

With the new views, the top's timing checks (``signoff run signoff/eic_top.toml
--only timing``, at commit 8d31bc8 with the layouts of that time) passed
``slack`` and ``electrical`` apart from the pending row, which then had nothing
under it and was removed. The minimum-period item reads +43.4 ps at SS.
