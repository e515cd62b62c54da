Hold repair by boundary group
=============================

Both levels repaired hold on the same partition inputs. Every partition input
had a minimum input delay of 0 ps, and the top padded about 1,000 of the 2,180
header inputs again. The hold cells of each final layout were counted by where
their path starts and ends, walking from each hold cell back to the first
register or port and forward to the first register, memory or port.

Diagnosis
---------

The partition's count did not bear out the first estimate that about 1,900 of
its hold cells sit on input paths. Most sit on scan shift paths between
neighbouring flops and on paths between registers, which no budget changes.

The top's header cells were not asked for by the partition view. Its port arcs
carry no clock uncertainty (the hold arc at ``hdr_in_data[100]`` is the same
with 8 ps and with 0 ps set), and on the final layout the header paths of pipes
1 to 3 had +33 to +35 ps of hold slack with a 12.7 ps hold cell, while pipe 0's
had +25 ps with none. The cells came from the top's repair after the clock tree
(1,280 cells, 12 ps margin), on estimated wires. The view's minimum-period fault
of ``r07`` played no part in it.

A first rebuild that left the header nets to the partitions then put 1,869 hold
cells on the block's output paths during global routing. The output budgets
count from a reference register picked as the spine's mean arrival when the
constraints were read, and the trees were balanced again after that, which left
the reference 31 ps late at FF. The port at ``hdr_out1_data[276]`` read -21 ps of
hold there and +49 ps on the final layout. The top now reads its constraints
again after every balance of its trees.

Fix
---

The specification (Hold repair) assigns each group to one level. The command bus
and the reset leave the top's registers and now have a minimum input delay of
15 ps at the partition. The header and scan inputs come from the block's ports
and stay at 0 ps. The top's hold repair holds the header nets untouched. The
partition's sign-off configuration states the same budgets.

.. list-table::
   :header-rows: 1

   * - Hold cells, by path
     - Partition before
     - Partition after
     - Top before
     - Top after
   * - header inputs
     - 551
     - 563
     - 1,072
     - 0
   * - command bus and reset inputs (at the top, its reset ports)
     - 87
     - 33
     - 8
     - 6
   * - scan inputs and scan enable
     - 9
     - 12
     - 3
     - 4
   * - register to register
     - 530
     - 636
     - 60
     - 20
   * - scan shift, register to scan input
     - 1,101
     - 1,053
     - 100
     - 99
   * - register to memory
     - 80
     - 88
     - 46
     - 34
   * - other
     - 0
     - 0
     - 2
     - 1
   * - total
     - 2,358
     - 2,385
     - 1,291
     - 164

The partition's register-to-register count moved by about 100 cells with its
netlist, since a new minimum input delay reshapes the repair of every stage;
the command inputs lost 54 cells. The top lost 1,127 cells.

.. list-table::
   :header-rows: 1

   * - Partition utilization (target 52% +- 3)
     - Before
     - After
   * - after detailed placement
     - 49.5%
     - 49.4%
   * - final layout
     - 54.7%
     - 54.6%

Left as it is: the 1,053 hold cells on the scan shift paths. The chains are
stitched by location, and neighbouring flops see almost the same clock, so each
link needs about one hold cell at FF in shift mode. Ordering the chains by clock
arrival or adding lockup latches could save them and was not tried.
