Release 1.2: flat skew and the partition's hold cells
=====================================================

Flat skew over every ``clk_core`` register rose from 43.7 and 27.7 ps (SS and
FF) in release 1.1 to 63.3 and 54.3 ps in release 1.2. Over the same releases
the partition's register-to-register hold cells rose from 589 to 836 and its
register-to-memory cells from 116 to 283. This record traces both to the
layouts of release 1.2's closing run (runs/r19, commit 289cc6b).

Release 1.1 was rebuilt from commit 8cd5156 for the comparison (release 1.0's
partition and top, then the ECO). The rebuild gives release 1.1's recorded
flat skew (43.7, 28.5 and 27.7 ps at SS, TT and FF) and its hold cell counts
(589 and 116) with 4 threads, and a rebuild of release 1.2's partition gives the closing
run's DEF byte for byte. Arrivals are midpoints of the early and late arrival,
as the flat timing check reads them. Branch and leaf figures come from the
extracted wires of the final layouts unless a stage is named.

Where the skew lies
-------------------

At SS the spread lies inside the spine. The earliest register is
``u_collect.g_pipe[0].slot_command[40]`` at 374.0 ps, behind
``clkbuf_leaf_0_clk_core`` and ``clkbuf_3_0__f_clk_core``, and the latest
is ``u_fifo.hold[6]`` at 437.3 ps, behind ``clkbuf_2_0_0_clk_core``, the
BUFx3 ``clkbuf_3_4_0_clk_core`` and ``clkbuf_4_1__f_clk_core``. The
partitions' registers and SRAM clock pins lie between, from 382.9 to 433.2 ps.
Release 1.1's spread lay in the spine too, from ``u_attr1.input_data[32]`` at
377.8 ps to ``u_broadcast.cmd_data[45]`` at 421.5 ps.

At FF the earliest register is still in the spine (``u_attr3.input_data[89]``,
205.3 ps), but the latest pin is the read clock of
``u_pipe3/u_counter.g_bank[1]`` at 259.6 ps, behind ``clkbuf_memory_3`` on
the partition's branch ``clkbuf_3_2__f__03027_``. The latest flop,
``u_pipe3/u_realign.out_data[55]`` at 253.5 ps, hangs on the same branch.
The check counts the SRAMs' clock pins as registers, so the skew at FF is
48.3 ps over the flops alone.

.. code-block:: text

   func ss: clk_core skew 63.3 ps over 13821 registers, spine mean 405.1 ps, u_pipe0 -3.0, u_pipe1 -8.6, u_pipe2 -7.7, u_pipe3 -4.1
   func ff: clk_core skew 54.3 ps over 13821 registers, spine mean 221.5 ps, u_pipe0 +9.1, u_pipe1 +9.0, u_pipe2 +9.7, u_pipe3 +12.5

The skew at FF is the sum of three parts. The spine's earliest register lies
16.2 ps before the spine's mean, pipe 3's mean lies 12.5 ps after it, where the
top's balance left it, and the latest pin lies 25.6 ps after pipe 3's mean. In
release 1.1 the parts were 11.6, 8.5 and 7.6 ps, so the partition's own tree
accounts for 18.0 of the 26.6 ps rise and the balance for 4.0.

The partition's tree
--------------------

The head-gated tree has one level-2 buffer, ``clkbuf_2_0_0__03027_``, which
drives seven level-3 buffers over trunk wires. Three of those, at x = 13.3 um
and y = 87 to 111 um (``clkbuf_3_2``, ``clkbuf_3_3`` and ``clkbuf_3_4``),
switch 14 to 22 ps after the other four at SS, and with them 14 leaves of 701
flops and four of the six SRAMs. In release 1.1 the five level-3 buffers of
that tree switched within 3.0 ps of each other.

The clock-tree stage was replayed on the closing build's placement with the
flow's own scripts, and the gated tree's level-3 outputs read after each step
(placement parasitics, ps):

.. list-table::
   :header-rows: 1

   * - Step of the clock-tree stage
     - SS, four southern
     - SS, three northern
     - FF, four southern
     - FF, three northern
   * - tree built, memory buffers added
     - 179.8 to 182.5
     - 182.2 to 185.1
     - 95.3 to 100.1
     - 99.4 to 101.9
   * - chains stitched again by leaf net, then sized for slew
     - unchanged
     - unchanged
     - unchanged
     - unchanged
   * - setup repair
     - 182.6 to 188.2
     - 199.2 to 202.1
     - 98.9 to 105.9
     - 116.2 to 118.6
   * - ``clkbuf_2_0_0__03027_`` put back where the tree builder left it
     - 180.4 to 183.2
     - 182.9 to 185.8
     - 95.4 to 100.4
     - 99.7 to 102.2

The setup repair moved ``clkbuf_2_0_0__03027_`` 3.2 um east and 1.1 um south,
from (34.074, 61.020) to (37.314, 59.940) um. The slew at the three northern
level-3 inputs rose from 56 to 60 ps to 87 to 91 ps at SS, and their outputs
came 17 ps later. The hold repairs that follow do not move it back, and no
later step balances the partition's tree again. The final layout keeps it, as
the capture clock of a hold path into ``u_realign.held[131]`` shows at FF on
the extracted wires:

.. code-block:: text

   release 1.2
    22.6   60.4 ^ clkbuf_2_0_0__03027_/Y (BUFx24_ASAP7_75t_R)
    67.1  127.5 ^ clkbuf_3_3__f__03027_/Y (BUFx24_ASAP7_75t_R)
    28.3  155.8 ^ clkbuf_leaf_22__03027_/Y (BUFx16f_ASAP7_75t_R)
     4.3  160.1 ^ u_realign.held[131]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
   release 1.1
    27.4   68.0 ^ clkbuf_2_0_0__03022_/Y (BUFx24_ASAP7_75t_R)
    34.2  102.2 ^ clkbuf_3_1__f__03022_/Y (BUFx24_ASAP7_75t_R)
    32.3  134.5 ^ clkbuf_leaf_16__03022_/Y (BUFx10_ASAP7_75t_R)
     1.9  136.5 ^ u_realign.held[131]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)

The same step in release 1.1's build moved ``clkbuf_leaf_0_clk_core`` and
``clkbuf_leaf_50__03022_`` and left the trunk buffers in place. The memory
clock buffers are sized against the registers on the leaf next to each SRAM,
and on the northern branches those are late, so the SRAMs there are clocked
late with them:

.. code-block:: text

   clock tree: clkbuf_memory_0 on clknet_3_2__f__03027_ beside u_context.g_bank\[0\].u_ram.u_macro, 10.4 um from its registers
   clock tree: clkbuf_memory_0 is BUFx24_ASAP7_75t_R, 0.6 ps from its registers

Their load is not the cause. With their inputs taken off the tree at the end
of the clock-tree stage, their branches come 0.5 to 1.5 ps earlier.

The spine's tree
----------------

The spine's earliest branches leave ``clkbuf_1_0__f_clk_core`` through
``clkbuf_leaf_0`` or ``clkbuf_leaf_1`` and one level-3 buffer, and their leaves
arrive at 375.7 to 378.3 ps on average at SS. Its three latest branches take a
small level-3 buffer (BUFx3 or BUFx4) and a fourth level, and arrive at 414.0,
419.2 and 429.3 ps. The top's step that resizes inner buffers takes only
those whose slew passes 60 ps, which these meet. In release 1.1 the late
branches ran through two BUFx4f level-3 buffers, at 413.7 and 418.9 ps.

In both releases the latest branch also carries the FIFO's write-clock buffer,
whose nearest register leaf lies 127 to 135 um from the SRAM:

.. code-block:: text

   clock tree: clkbuf_memory_4 on clknet_4_1__f_clk_core for u_fifo.u_ram.u_macro/wclk, 127.2 um from its registers

At the clock-tree stage, with that buffer's input taken off its net, the
spine's latest register comes at 444.6 ps in place of 470.0 ps (SS, placement
parasitics). The spread was there before the second scan stitch and the
repairs, and they left it as it was:

.. code-block:: text

   clock offset slow: spine mean 427.5 ps over 3229 registers, 396.5 to 468.8; ...   (after the balance)
   clock offset slow: spine mean 428.0 ps over 3229 registers, 395.5 to 470.0; ...   (end of the stage)

Partition hold cells
--------------------

Hold cells are classed as ``make hold_cells`` classes them, by the worst hold
path through each. Their paths were then timed at FF on the partition's
extracted wires. On every such path the launch and capture clocks share only
the clock port, so hold timing applies the 5% derate to both whole trees. That
share, the late capture less the early launch beyond the midpoints, is 18 to
22 ps in both releases and did not change.

Of the 836 register-to-register cells, 793 take data from ``u_input`` and 766
end at ``u_realign``. ``u_input``'s data flops are clocked from the input
gate's tree (``clkbuf_*__03028_``) and ``u_realign`` from the head-gated tree.
At FF the input gate's leaves arrive 116 to 121 ps after the partition's pin,
the gated tree's southern leaves 126 to 138 ps and its northern leaves 146 to
152 ps. In release 1.1 they arrived at 119 to 121 ps and 122 to 129 ps. The
capture clock on these paths comes 26.4 ps after the launch clock (median),
against 6.0 ps. The cells fall on 511 endpoints, 1.6 to an endpoint, against
444 and 1.3.

Of the 283 register-to-memory cells, 175 take data from ``u_command``, whose
registers sit on the free-running branch at 109 to 114 ps, and 147 end at the
write data of ``u_context.g_bank[0]`` and ``[1]``. The clock buffers of the
four SRAMs on the northern branches switch 144.5 to 153.9 ps after the pin,
where release 1.1's six switched at 122.5 to 126.7 ps, so the median skew on
these paths is 34.1 ps against 11.5 ps.

.. list-table::
   :header-rows: 1

   * - Hold cells, by stage that inserted them
     - Register to register, 1.1
     - Register to register, 1.2
     - Register to memory, 1.1
     - Register to memory, 1.2
   * - clock tree
     - 175
     - 551
     - 109
     - 281
   * - global routing
     - 209
     - 285
     - 7
     - 2
   * - detailed routing
     - 205
     - 0
     - 0
     - 0
   * - total
     - 589
     - 836
     - 116
     - 283

The release 1.2 flow changes move cells between stages but do not explain the
rise:

- The routing stages now mend only the ends that miss, where release 1.1
  padded every end under the margin. That took the detailed routing stage's
  205 register cells to none. The global routing stage still added 285
  register cells. On the global routes its hold repair found 342 ends under
  the 12 ps margin, down to -8.5 ps, where release 1.1's found 59 and none
  under 0 ps.
- The repeat repair after the last sizing for slew, added with the fast-corner
  hold check (runs/r18), found 8 ends under the margin at the clock-tree stage
  (down to -7.5 ps, at an SRAM address input) and added 145 cells, 53 of them
  in the register class and 91 in the memory class.
- The fast-corner check handed nothing back in the closing run, so it added no
  cells.
- The derate on the unshared trees is the same in both releases.

The clock-tree stage added 376 more register cells and 172 more memory cells
than in release 1.1, for the skew that the moved trunk buffer put between the
trees.

Trials
------

Two partitions were built from release 1.2's sources with the flow unchanged
but for the spare cells. One left the spare stage out, and the other placed
the spares on a 25 um grid (12 clusters in place of 13). In both the gated
tree's level-3 outputs lie within 5 to 7 ps at the end of the clock-tree
stage. A top built without spares on the partition without spares gives the
flat figures of that column.

.. list-table::
   :header-rows: 1

   * - Partition
     - Release 1.1
     - Release 1.2
     - No spare cells
     - Spares every 25 um
   * - clock buffers, leaf buffers, path depth
     - 97, 78, 5
     - 84, 62, 5 to 6
     - 100, 87, 5
     - 84, 67, 5
   * - gated level-3 outputs at the clock-tree stage, SS
     - 182.0 to 184.2 ps
     - 182.6 to 202.1 ps
     - 179.1 to 184.0 ps
     - 179.7 to 186.0 ps
   * - flops behind the clock pin at FF, spread
     - 20.8 to 21.3 ps
     - 42.3 to 42.8 ps
     - 20.8 to 21.6 ps
     - not measured
   * - register-to-register hold cells
     - 589
     - 836
     - 240
     - 78
   * - register-to-memory hold cells
     - 116
     - 283
     - 105
     - 120
   * - flat skew at SS and FF
     - 43.7 and 27.7 ps
     - 63.3 and 54.3 ps
     - 67.8 and 31.0 ps
     - not built

So the spare cells did not unbalance the tree themselves. They changed the
placement, and on release 1.2's placement the setup repair moved a trunk
buffer. Without spares the spine's spread at SS is larger still
(373.2 to 440.9 ps), its late end behind a BUFx3 and a BUFx4, so the skew at SS
follows the spine's tree on each placement and is not a change of release 1.2.

Release 1.1 against release 1.2
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - flat skew at SS, TT and FF
     - 43.7, 28.5 and 27.7 ps
     - 63.3, 55.9 and 54.3 ps
   * - flat skew at FF over the flops alone
     - 26.5 ps
     - 48.3 ps
   * - spine's registers at SS
     - 377.8 to 421.5 ps
     - 374.0 to 437.3 ps
   * - a partition's latest SRAM clock pin behind its clock pin at FF
     - 127.2 to 128.1 ps
     - 157.3 to 158.2 ps
   * - partitions' mean arrival after the spine's at FF
     - 4.0 to 8.5 ps
     - 9.0 to 12.5 ps
   * - register-to-register hold cells, endpoints, median skew at FF
     - 589, 444, 6.0 ps
     - 836, 511, 26.4 ps
   * - register-to-memory hold cells, endpoints, median skew at FF
     - 116, 99, 11.5 ps
     - 283, 206, 34.1 ps

Not checked
-----------

Why the setup repair moved the trunk buffer was not established. It also
moves cells off the most sagging rails and places cells again for wire, and
either can have done it. No remedy was tried: keeping the clock cells in place
during the repairs, or balancing the partition's tree again after them. The
trials ran to the final layout and the flat check only, with no sign-off run,
and only the trial without spares has a top.

The flat check reads no LEF, so its test for memories does not hold and it
counts the 28 SRAM clock pins among its 13,821 registers. The Design
specification (Clock distribution) now says so, and the check is unchanged.

The Design specification's Hold repair section estimates the command bus and
reset hold at the top from release 1.0's skew and offset, which left about
15 ps. With release 1.2's figures (the spine's earliest register 16.2 ps before
its mean, the partitions up to 12.5 ps after it) the same estimate leaves about
8 ps, while flat timing reads +24.9 ps on the command bus at FF. That section
was not changed.

The figures were read with scripts in the build folder, which are not kept.
