Scan shift hold: trial and chains stitched by leaf net
====================================================

Release 1.0 spent about 1,050 hold cells a partition and 99 at the top on scan
shift paths, the links from one flop's QN to the next flop's SI. The chains
were stitched by location after the first global placement, before the clock
tree existed.

Trial
-----

The trial ran on release 1.1's partition and top (the closing build of commit
8cd5156): the clock tree stage up to its setup repair, then every scan link
timed in shift at FF with placement parasitics, the 8 ps hold uncertainty and
the flow's 12 ps repair margin (``flow/scan_trial.tcl``,
``flow/top_scan_trial.tcl``; ``make pipe-tcl SCRIPT=flow/scan_trial.tcl`` on a
build folder holding the released ``3_5_place_dp.odb`` and chain report). "Zero
skew" is clock-to-QN plus wire less the SI hold time and the uncertainty, with
launch and capture clocks equal.

.. list-table::
   :header-rows: 1

   * - Partition, 2,629 links
     - Under 0 ps
     - Under the 12 ps margin
     - Least and mean slack
   * - released chains, with the tree
     - 180
     - 568
     - -11.4 and +21.5 ps
   * - released chains, zero skew
     - 0
     - 0
     - +13.2 and +27.9 ps
   * - chains stitched by leaf net, with the tree
     - 8
     - 29
     - -12.2 and +26.7 ps

.. code-block:: text

   clock_to_qn: min 29.00 mean 41.61 max 64.10
   hold: min 0.13 mean 6.60 max 10.00          (SI hold time at FF)
   within a leaf: 1497 links, 0 under the 12 ps margin
   across leaves: 1132 links, 568 under the 12 ps margin
   skew (capture less pessimism, against launch): min -6.7 mean 6.4 max 39.9 ps
   HB1xp67_ASAP7_75t_R buys 12.3 to 14.9 ps
   HB2xp67_ASAP7_75t_R buys 21.8 to 27.9 ps
   HB3xp67_ASAP7_75t_R buys 31.9 to 39.2 ps
   HB4xp67_ASAP7_75t_R buys 43.0 to 50.3 ps

No link fails at zero skew, where the review had taken 528 to fail. A flop's
clock-to-QN at FF (29 ps at least) covers the SI hold time (10 ps at most), the
uncertainty and the margin. Every link that misses the margin joins two flops
on different leaf nets of the tree. Their skew, 14.3 ps on average and up to
39.9 ps, is mostly the 5% derate on the tree branches that the two flops do not
share, which does not cancel along a chain as arrival spread does. So a hold
cell of release 1.0 bought back the skew of a link that crossed leaves, and
links within one leaf needed none.

At the top, 85 of 3,351 links missed the margin with the released chains, all
across leaves, and 12 with the chains stitched by leaf net.

Mechanism
---------

Ordering by arrival, links that skip a neighbour and a smaller margin on shift
paths were not needed. After the clock tree both levels stitch their chains
again (``flow/scan_restitch.tcl``), before any repair:

- flops are grouped by leaf clock net;
- the partition's eight chains each take a band of groups by height, with the
  lengths of the first stitch (330 or 331 flops);
- the top's chains 32 to 34 take the ``clk_core`` flops in strips from west to
  east, and chain 35 the ``clk_cpu`` flops;
- within a chain, each group's flops follow nearest neighbour first.

The stitch reuses the port buffers, removes buffers left on the old scan nets,
skips spare cells by their prefix and stops if a chain would end on a
synchronizer's first stage. It writes ``4_1_scan_chains.txt``, which the scan
shift simulation and the hold cell count read.

Result
------

Hold cells are counted on each final layout by ``make hold_cells``, by the
worst hold path through each cell (``checks/hold_cells.tcl``). It also traces
every link of the chain report in the layout, and fails over 525 scan shift
hold cells in the partition or 50 at the top. It failed on release 1.1's
layouts (1,073 and 99) and on the first build of release 1.2 (1,010 and 115),
and on the two test inputs of ``make hold_cells_case``. Its classes match
runs/r08 on the released partition for header, command and scan-port cells
(563, 33, 12) and for the top's scan class (99); the split between the other
classes differs, because r08 walked the netlist from each cell.

.. list-table::
   :header-rows: 1

   * - Hold cells
     - Partition, first build
     - Partition, stitched by leaf
     - Top, first build
     - Top, stitched by leaf
   * - header inputs
     - 575
     - 736
     - 0
     - 0
   * - command bus and reset inputs
     - 7
     - 51
     - 9
     - 7
   * - scan inputs and scan enable
     - 11
     - 14
     - 3
     - 4
   * - register to register
     - 619
     - 939
     - 25
     - 13
   * - scan shift, register to scan input
     - 1,010
     - 150
     - 115
     - 24
   * - register to memory
     - 139
     - 195
     - 109
     - 64
   * - other
     - 0
     - 0
     - 1
     - 1
   * - total
     - 2,361
     - 2,085
     - 262
     - 113

The first build is commit e1dc1c9 (release 1.2's RTL with release 1.0's flow,
its partition two sites wider than the frozen outline). The build stitched by
leaf is commit 934c22e, with the frozen outline and the fast-corner hold check
(runs/r18_fast_hold_check.rst). At the clock tree stage only the scan class
changes. The repairs after global and detailed routing then pad endpoints that
the routes take under the margin, about 450 cells at each stage in both builds,
and with the scan links no longer near the margin that padding falls on other
paths. So the partition's total falls by 276 cells, not by the 860 of the scan
class.

.. list-table::
   :header-rows: 1

   * - Chain length (QN to SI, placement's Manhattan distance)
     - Release 1.1
     - First build
     - Stitched by leaf
   * - partition
     - 6,532 um
     - 6,448 um
     - 5,144 um
   * - top
     - 7,621 um
     - 7,679 um
     - 7,364 um

The scan shift simulation passes through all 8 chains of the partition and all
36 of the block, and flat timing passes with shift hold at FF positive
(release 1.2's closing run gives the final figures, runs/r19). Not tried:
ordering the leaf groups of a chain by arrival, which would take on the 29
links across leaves that the trial still shows under the margin.
