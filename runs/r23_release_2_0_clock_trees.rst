Release 2.0: the clock trees of both levels
===========================================

Release 2.0 builds both levels at 888.8 ps (1.125 GHz) with release 1.3's
outlines, pins and floorplan. The record of release 1.2's skew (Release 1.2:
flat skew and the partition's hold cells) found three causes of its flat skew:
the partition's tree was moved by setup repair after it was built, the FIFO's
write clock hung on a late branch of the spine far from its registers, and the
spine's small branch buffers arrived late because the resize step looks at slew
alone. This record fixes each at its cause, and balances the levels so that the
header inputs of the east partitions keep their hold at both corners.

Release 2.0's goals for the trees are below. Skew and offsets are read by
``make flat_timing`` on the final layouts, hold and setup by the flow's final
report and the sign-off command.

.. list-table::
   :header-rows: 1

   * - Goal
     - Limit
   * - flat skew over every ``clk_core`` register, SS and FF
     - 45 ps and 35 ps
   * - the spine's earliest register before the spine's mean
     - about 12 ps
   * - each partition's mean arrival from the spine's, FF
     - about 8.5 ps
   * - the top's hold at FF on the header inputs of ``u_pipe2`` and ``u_pipe3``
     - +5 ps, by the trees' balance at both corners
   * - setup at SS, flow and ``signoff run --only slack``
     - positive at both levels, +5 ps at the partition's sign-off

Builds
------

Every build ran with ``THREADS=4`` and ``TOP_THREADS=4``, in which the flow
repeats exactly. The main build at 888.8 ps (commit 4d878a7) was built again
with those counts as the reference. A clean export of commit ff74228, built
into an empty folder with ``make sram-views gds-pipe views-pipe gds-top
views-top``, gave DEFs and netlists equal byte for byte to the final layouts
below, as the same check did at commit 3b0dca5.

.. list-table::
   :header-rows: 1

   * - Build
     - Commit
     - What it changes
   * - reference
     - 4d878a7
     - main at 888.8 ps
   * - held tree
     - 0ddbff3
     - both levels' trees held through repair and legalisation
   * - memory branch
     - 2521f1e
     - the FIFO's write clock on the net nearest to it
   * - branch sizing
     - ebe13b6
     - the spine's branch buffers sized for arrival
   * - head at the port
     - 2d7f38e
     - the partitions' tree starts at the clock port
   * - mean read again
     - 3b0dca5
     - the levels' balance reads the spine's mean in full after each sizing
   * - final
     - ff74228
     - chain buffers legalised ahead of the routes' parasitics

The partition's tree
--------------------

In the reference build the clock-tree stage's setup repair moved five clock
buffers after the tree was built: the free-running level-3 buffer
``clkbuf_3_0__f_clk_core`` 3.24 um west and 1.08 um south, and the gated leaf
buffers ``clkbuf_leaf_0``, ``_29``, ``_30`` and ``_33`` of ``__03027_`` by 0.5
to 2.0 um. The gated level-2 buffer ``clkbuf_2_0_0__03027_`` stayed, unlike
release 1.2's. Setup repair moves cells for shorter wires, clock buffers among
them, and nothing balanced the tree again.

The tree's buffers, clock gates and nets are now dont_touch and its cells FIRM
from the tree's build to the end of each stage's repair and legalisation, in
the clock-tree, global-route and detailed-route stages of both levels. Each
keeps the flags it had once the stage is done, so the DEF and the database's
other flags are as before. No clock cell of the partition moves from the tree's
build to the final layout now (five did).

In this build the moves cost little, so the fix holds the tree rather than
mending a large offset. Level-3 outputs on the final extracted wires (ps):

.. list-table::
   :header-rows: 1

   * - Level-3 buffers
     - SS, reference
     - SS, held
     - FF, reference
     - FF, held
   * - gated tree, four buffers
     - 163.8 to 169.2
     - 163.3 to 168.2
     - 86.7 to 91.1
     - 86.4 to 90.4
   * - ``clkbuf_3_0__f_clk_core``
     - 178.6
     - 176.9
     - 88.1
     - 87.0
   * - register leaves' means
     - 218.4 to 234.7
     - 218.0 to 233.8
     - 112.6 to 128.6
     - 112.3 to 127.8

The partition's setup at SS rose from +34.7 to +37.1 ps in the flow and from
+37.8 to +43.5 ps in sign-off. Its cell area rose by 10.1 um2 (utilization
52.79% to 53.07%). The cells behind that were not traced; the likely cause is
setup repair sizing data cells where it had moved clock buffers.

The FIFO's write clock
----------------------

The top gives each memory clock pin a leaf buffer on the net above the nearest
register leaf, with at most two memory buffers to a net. The four attribute
memories filled both nets beside the FIFO, so its write clock went to the next
net with room:

.. code-block:: text

   reference: clock tree: clkbuf_memory_4 on clknet_4_1__f_clk_core for u_fifo.u_ram.u_macro/wclk, 124.4 um from its registers
   final:     clock tree: clkbuf_memory_4 on clknet_5_0__f_clk_core for u_fifo.u_ram.u_macro/wclk, 21.2 um from its registers

The long wire to it made its own pin and the whole branch late. In the
reference build the write clock pin arrives 35.1 ps after the spine's mean at
SS and 35.0 ps at FF, and the branch's north leaves 24 to 29 ps after it. A net
that already holds two memory buffers is now passed over only for a free one
within ``MEMORY_BRANCH_REACH`` (40 um) of the nearest. In the final build the
write clock pin arrives 2.3 ps after the spine's mean at SS and 0.9 ps at FF.

This fix needs the next. Alone (build memory branch) the write clock joined a
fifth-level net behind a BUFx2, which already fed two attribute memories, and
the flat skew at SS rose to 94.7 ps, with the memories up to 64 ps after the
spine's mean.

The spine's branch buffers
--------------------------

The top's resize step sizes an inner buffer only where its output slew passes
60 ps. In the reference build the small buffers that meet the limit held the
spine's latest branches (BUFx5 leaves at 416 to 430 ps at SS, and a BUFx6f
fifth level with a BUFx2 leaf at 429 ps), while the branch that the step had
upsized from BUFx5 to BUFx6f arrived first (388 ps, 16.0 ps before the mean).

Each buffer of the spine's tree, level by level from the root, now takes the
size of ``BRANCH_BUFFERS`` (BUFx2 to BUFx24) at which its registers' and
memories' mean arrival lies closest to the spine's mean, SS and FF counted
together, within the slew limit. Two registers of each leaf net stand for it,
weighted by its register count. The buffers ahead of the whole spine and the
partitions' tree are left to the levels' balance. The clock-tree stage sizes on
placement parasitics (111 buffers changed) and the global-route stage again on
the global routes (35 changed), since the routes come out faster than the
placement foretold. The first version judged SS alone, and its FF spread at the
clock-tree stage was 35 ps, so both corners are counted.

The levels' balance
-------------------

Two more causes stood between the trees and the goals on the header inputs.

The partitions' head buffer was placed beside the spine's first buffer, which
the tree builder put at (92, 190) um in these builds (at the port in the
reference). The north partitions then hung on short branches through a BUFx2
and the south ones on a 135 um wire, and their pins' arrivals scaled by 2.04
and 1.70 between SS and FF, so that no buffer size could centre a partition at
both corners (build branch sizing: -9.0 to +7.1 ps at FF, -5.1 to -1.6 ps at
SS). The head now stands at the ``clk_core`` port.

The balance follows the spine's mean at one load of its first buffer. Resizing
that buffer changes the slew below it too, so the followed mean drifted: the
detailed-route stage's balance foretold 6.3 ps at worst, and build head at the
port read pipe 3 9.3 ps late at SS and 7.6 ps at FF, with +3.2 ps of sign-off
hold on its header inputs. The mean is now read in full after the head buffers
are sized and again after the chains.

.. code-block:: text

   reference: clock offset fast: spine mean 221.4 ps over 3229 registers, 209.7 to 250.1; ... u_pipe2 offset +7.7 u_pipe3 offset +9.6
   final:     clock offset fast: spine mean 237.2 ps over 3229 registers, 230.0 to 246.3; ... u_pipe2 offset +0.6 u_pipe3 offset +0.0

Results
-------

Release 1.2's figures are its closing run's at 941.1 ps. Flat figures are
``make flat_timing`` (midpoints of early and late arrival, the SRAMs' clock pins
counted). Offsets are each partition's mean arrival less the spine's. The
header hold is the top's own, on the partitions' views: from the flow's
extraction for each east partition, and the sign-off's worst, which is pipe 3's
in every build.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Reference
     - Final
   * - flat skew, SS and FF
     - 63.3, 54.3 ps
     - 54.1, 40.4 ps
     - 25.1, 21.8 ps
   * - spine's earliest register before its mean, SS and FF
     - 31.1, 16.2 ps
     - 16.0, 11.6 ps
     - 12.3, 7.2 ps
   * - spine's latest register after its mean, SS and FF
     - 32.2 ps (SS)
     - 38.1, 28.7 ps
     - 12.8, 9.1 ps
   * - partitions' offsets, SS
     - -8.6 to -3.0 ps
     - +5.1 to +7.2 ps
     - -5.3 to 0.0 ps
   * - partitions' offsets, FF
     - +9.0 to +12.5 ps
     - +4.5 to +9.7 ps
     - -3.6 to +0.7 ps
   * - top hold at FF, header inputs of pipes 2 and 3 (flow)
     - not read
     - +7.0, +4.3 ps
     - +12.4, +12.4 ps
   * - top hold at FF, header inputs of pipe 3 (sign-off)
     - +1.2 ps
     - +6.5 ps
     - +10.3 ps
   * - partition hold cells: scan shift, register to register, register to memory
     - 34, 836, 283
     - 25, 149, 106
     - 25, 151, 101
   * - top hold cells: scan shift, register to register, register to memory
     - 23, 10, 28
     - 23, 73, 72
     - 13, 0, 53
   * - partition setup at SS, flow and sign-off
     - +52.7 ps (sign-off)
     - +34.7, +37.8 ps
     - +37.1, +43.5 ps
   * - top setup at SS, flow and sign-off
     - +45.2 ps (sign-off)
     - +29.4, +30.5 ps
     - +25.9, +26.2 ps
   * - flat setup at SS, flat hold at FF
     - +43.3, +8.4 ps
     - +29.4, +2.4 ps
     - +25.9, +12.2 ps
   * - partition hold at FF, sign-off
     - +10.1 ps
     - +11.6 ps
     - +12.3 ps
   * - partition utilization, final
     - 54.52%
     - 52.79%
     - 53.07%
   * - standard-cell area, partition and top
     - 1,903.0 and 2,976.3 um2
     - 1,840.6 and 2,940.3 um2
     - 1,850.7 and 2,939.8 um2

The spine's earliest register at SS is ``u_fifo.hold[0]``, alone on a BUFx4
leaf (``clkbuf_leaf_51_clk_core``); the next is 8.8 ps before the mean. The
sign-off's ``clocks`` and ``electrical`` checks pass on both final levels, with
a skew of 17.7 ps and 24.5 ps over each level's own registers and a clock slew
of 35.3 ps and 42.0 ps at TT (partition and top).

The top's worst setup path is release 1.2's, ``u_fifo.write_gray[0]`` to
``u_collect.drop_count``. Its capture clock now comes 8.7 ps nearer its launch
clock than in the reference, but on the final placement its data path is 22.5
ps longer (the first flop drives two loads in place of one), so the top's setup
fell by 4.3 ps in sign-off. The top's placement differs from the reference
because the partition's views changed with the held tree. Build mean read again,
whose global-route stage mended no slew (below), read +48.6 ps.

Hold cells
----------

The partition's counts barely move: the held tree leaves the register leaves
within about 1 ps of where the moved one put them. Against release 1.2 the
partition's register-to-register cells fell from 836 to 149 already in the
reference build. The gated tree's level-2 buffer was not moved there, so the
gated and the input gate's leaves arrive together (the cause that release 1.2's
record found). At the top the clock-tree stage added 171 hold cells in the
reference and 66 in the final build: with the spine's branches within 12.8 ps
of the mean, no register-to-register path needs one, scan shift needs 13 and
the memories' inputs 53.

What failed on the way
----------------------

- The first held tree stopped the top's global-route stage with DPL-0033: the
  balance's new chain buffers overlapped and were held FIRM before any
  legalisation. They are now legalised before the tree is held.
- Build held tree: the top's tree builder put the spine's first buffer, and the
  partitions' head with it, mid-die. Flat skew 67.6 and 40.0 ps.
- Build memory branch: flat skew 94.7 and 40.6 ps, as above.
- Build branch sizing: 28.3 and 33.0 ps, partitions' offsets at FF -9.0 to
  +7.1 ps.
- Build head at the port: 32.0 and 22.4 ps, but pipe 3 7.6 ps late at FF and
  +3.2 ps of sign-off hold on its header inputs.
- Build mean read again: 25.6 and 22.3 ps and +9.0 ps of sign-off hold, but the
  legalisation that the held tree needed stood between the global-route
  stage's estimate and repair_design, which then mended no net. ``test_mode``
  kept 780 ps of slew at the partitions' pins and the sign-off's electrical
  check failed at the top. The final build legalises ahead of the estimate.

Not checked
-----------

No whole sign-off ran. The sign-off command ran ``--only slack`` and ``--only
clocks,electrical`` on both final levels, ``--only slack`` on the reference, and
both on the top of build mean read again. ``make ci`` was not run. The branch
sizing makes the top's clock-tree and global-route stages take 148 and 173 s,
against 53 and 47 s; the clean build of both levels took 7 min 48 s. The Design
specification's clock distribution figures and the README still give release
1.2's. The figures were read with scripts in the build folder, which are not
kept.
