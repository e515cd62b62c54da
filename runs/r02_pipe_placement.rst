Partition placement
===================

The partition was placed on the floorplan derived from its measured cell area.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 50.976 x 129.600 um, 480 rows
   * - Core
     - 48.816 x 125.280 um at (1.08, 2.16)
   * - Utilization, placed (cells and taps over core less SRAMs)
     - 49.5%
   * - Utilization with the hold-buffer allowance
     - 54.2%
   * - Scan
     - 2,637 flops in eight chains of 329 or 330
   * - Placed standard cells
     - 10,917 (1,613 buffers, 256 tie cells) and 1,823 taps

The SRAM stack sets the core height, so at 52% the rectangle is about 1:2.5
rather than 1:2.

Worst paths at SS after repair, ideal clocks, from the stage's setup report:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Path
     - Stage
   * - +59.4 to +63
     - command token and target to the drop counters
     - edge 3
   * - about +60
     - counter bank read data through bank select, bypass and adder to the sum
       register
     - edge 2
   * - about +62
     - input register to the parser's drop reason
     - edge 1

With ``TAG_POSITIONS`` at 4 the worst slack was +69 ps, on the counter path.
The header output has +95 ps, the command input +155 ps and the context address
+253 ps. The two paths that the plan named as critical both met with margin, so
no RTL change followed.

Not run: clock tree, hold repair, routing. The constraints passed the
sign-off command's early run on the globally placed DEF (lock, placement taps,
sdc, constrained, exceptions).
