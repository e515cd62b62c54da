Release 2.2: power recovered
============================

Release 2.2 is a new implementation of both levels at 888.8 ps with release
2.1's lost-request flag in the top's RTL. Its aims were at least a tenth of
release 2.0's 56.5 mW of standard-cell power back (the top's sign-off power at
most 92.8 mW), the partition's full-load IR drop at most 0.85% on each rail,
and every timing goal of release 2.0. This record gives the breakdown that the
levers came from, the three implementations and what failed between them, the
rebuild of release 2.1, and the closing run.

Breakdown
---------

``make power_breakdown`` on release 2.0's layouts in release 2.1's closing build
(commit de7219e, which rebuilt release 2.0 byte for byte; the sign-off runs of
``eic_pipe`` and ``eic_top``) splits each level's standard-cell
power by cause. A register's clock-pin part is the intercept of a fit of its
internal energy a cycle against its Q toggles a cycle, 1.20 fJ a cycle for
SDFHx1 (R2 0.996 in the partition); the registers whose Q never toggled draw
1.21 fJ, within 1% of it. Both levels' causes sum to the sign-off's figure.

.. code-block:: text

   level eic_pipe: causes sum to 10.4710 mW against the report's std cells 10.4710 mW
   (a) register clock pins, Q toggles on 1% of cycles or more            2.8772   27.48
   (b) register clock pins, Q steady (under 1% of cycles)                0.7370    7.04
   (d) clock buffers (clkbuf_leaf*)                                      1.2995   12.41
   level eic_top: causes sum to 14.6457 mW against the report's std cells 14.6457 mW
   (b) register clock pins, Q steady (under 1% of cycles)                1.9363   13.22
   (f) repair buffers (rebuffer*)                                        2.4619   16.81
   clock gate u_head_gate.u_cell: enable duty 1.00000

Three causes stood out. Registers that hold their value were clocked in every
cycle: 545 of the partition's 2,642 (the drop counters, the command slot's
words) and 1,563 of the top's 3,387 (the holding registers, 720, and the
command copies, 352, took 1.44 mW). The repair trees rooted at the four
attribute stages' input registers took 1.83 mW at the top, most of it on the
branches to the holding registers in the middle of the spine, which load the
request command only with a request. And every existing clock gate's enable was
high for the whole window, so the head gates saved nothing at full load.

Register-to-memory hold cells at the top. Release 2.0's 53 sit on the inputs of
u_attr0's and u_attr2's memories (24 each) and on the FIFO's read address (5).
The input registers of those two stages stand 30 and 34 um (median) from their
memory's pins, so a path of one inverter and one buffer fell inside the memory's
50 ps hold time and 8 ps of uncertainty; those of u_attr1 and u_attr3 stand about
130 um away behind four or five repair buffers and need none. The memories'
clocks arrive 3 to 10 ps after the launching registers at FF in the first two
and 19 to 20 ps in the others, so placement, not skew, is the cause of the rise.
Release 1.3's build was not kept, so where its 28 stood was not traced.

Levers and builds
-----------------

Each lever was estimated from the breakdown before it was built (Design
specification, Releases, Release 2.2). Three implementations followed, each a
full build of both levels with both sign-off runs.

.. list-table::
   :header-rows: 1

   * - Build
     - Commit
     - Change
     - Partition std cells
     - Top std cells
     - Top power
   * - release 2.0
     - de7219e
     -
     - 10.471 mW
     - 14.646 mW
     - 98.49 mW
   * - first
     - 22e6ec8
     - clock gates at both levels; request command held at 0 by logic;
       partition outputs unbuffered; partition grid moved
     - 9.885 mW
     - 13.962 mW
     - 95.48 mW
   * - second
     - a2aa5f5
     - hold gates as cells beside their registers for the request, the
       completion and the memories' write data; partition outputs buffered
     - 10.095 mW
     - 12.278 mW
     - 94.63 mW
   * - third
     - acffd7b
     - engine command gated; LVT cells with +20 ps to spare swapped to RVT
       after routing
     - 10.007 mW
     - 11.942 mW
     - 93.96 mW

What failed on the way:

- In the first build the request command's AND gates were gone: the holding
  registers load the command only with ``request_valid``, so synthesis folded
  the AND into their enables, and the 1.64 mW of repair trees kept toggling.
  The gates became kept cells (``hold_low``), and the top's placement puts each
  beside the register that feeds it, since a gate at the far end leaves the
  long wires toggling.
- Without output buffers the partition saved 0.19 mW (17.74 against 17.93 mW
  in a trial), but the top's repair then put 1,807 buffers (0.98 mW) on the
  partition outputs, whose inverter-driven edges it took for too slow beside the
  blocks. The partition's outputs are buffered again.
- Without output buffers the scan outputs lost theirs, and the sign-off's port
  check failed on three of them. Worse, ``scan_out[7]`` then shared a repair
  buffer of a functional net, and the chain restitch moved that buffer's input
  to the chain's new last register. The sign-off's equivalence check failed on
  nine registers, traced by running it on each stage's DEF to the clock-tree
  stage. The restitch now moves a port's buffer only when the port is all that
  it drives.
- With the new gates the leaf search for ``u_attr3``'s memory clock passed
  through the command copies' gate and clocked the memory from a gated net,
  which the equivalence, RTL and gate-level checks refused. The search now stops
  at clock gates.
- The partition's bench builds the whole block, and its sign-off models only
  the kit cells of its own design files, so its mutants failed to build on the
  hold gates' AND2 cells until the bench list named them and their model.
- The flow's power recovery in repair (``repair_timing -recover_power``) changed
  no cell at margins of 10 and 25 ps. A trial with the placer pricing power on
  random inputs (vectorless) read 10.067 mW against 10.095 mW in the partition,
  within noise, and was not kept.
- An equivalence of release 2.1's RTL against the gated netlist, with clock
  gates read as enables, ended without an answer (the gates' latches stayed
  unpaired), so the gated registers are checked by shadow registers in the
  twelve runs instead (``make gate_shadow``).

The third build is the best of the three and became release 2.2: its flow is
that of commit acffd7b, which the closing commit a682ef0 keeps, and its sign-off
figures were recorded into runs/signoff.csv from it (``signoff run --record``).
By cause, the partition's standard cells moved as follows (``make
power_breakdown`` on the third build against release 2.0's):

.. code-block:: text

   cause                                                         release 2.0  release 2.2 (mW)
   (a) register clock pins, Q toggles on 1% of cycles or more       2.8772       2.8231
   (b) register clock pins, Q steady (under 1% of cycles)           0.7370       0.3610
   (d) clock buffers (clkbuf_leaf*)                                 1.2995       1.1684
   total                                                           10.4710      10.0070

and the top's from 14.646 to 11.942 mW, of which the holding registers and
command copies gave 1.44 mW, the long wires behind the hold gates about 1.7 mW
less their gates' own 0.3 mW, and the swaps to RVT and the engine's gate 0.34
mW.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (2.1 at the top)
     - Third build
   * - top's power at full load
     - 98.49 mW
     - 93.96 mW (goal 92.8 mW, missed)
   * - standard cells: partition, top, block
     - 10.47, 14.65, 56.5 mW
     - 10.01, 11.94, 51.97 mW
   * - idle power
     - 4.86 mW, 8.5%
     - 2.78 mW, 5.3%
   * - IR drop, partition VDD and VSS; top
     - 0.61%, 0.97%; 0.84%, 0.80%
     - 0.49%, 0.60%; 0.82%, 0.78%
   * - partition's worst VSS point, by layer
     - M1 41.6%, M2 18.4%, M5-M6 13.7%, M1-M2 10.3%
     - M2 28.6%, M1-M2 27.9%, M5-M6 18.3%, M1 15.7%, at (4.095, 89.640) um
   * - setup at SS: partition, top, flat
     - +43.5, +18.7, +18.1 ps
     - +23.8, +13.8, +20.0 ps
   * - hold at FF: partition, top, flat; header inputs
     - +12.3, +10.4, +12.2 ps; +10.3 ps
     - +11.9, +7.2, +10.9 ps; +11.3 ps
   * - flat skew at SS and FF
     - 25.1, 21.8 ps
     - 21.1, 24.1 ps
   * - partition utilization, placed and final
     - 50.46%, 53.07%
     - 50.08%, 53.16%
   * - hold cells, partition and top
     - 828, 76
     - 942, 73
   * - clock buffers, partition and top
     - 89, 147
     - 117, 255
   * - placed instances
     - 72,229
     - 73,365

Clock buffers by size (instances named ``clkbuf*`` in the final netlists):

.. code-block:: text

   eic_pipe 2.0  89: BUFx4 1, BUFx5 2, BUFx6f 1, BUFx8 1, BUFx10 51, BUFx12 17, BUFx12f 4, BUFx16f 6, BUFx24 6
   eic_pipe 2.2 117: BUFx2 4, BUFx3 7, BUFx4 5, BUFx4f 7, BUFx5 3, BUFx6f 9, BUFx8 3, BUFx10 42, BUFx12 17,
                     BUFx12f 6, BUFx16f 5, BUFx24 9
   eic_top  2.0 147: BUFx4 15, BUFx4f 1, BUFx5 1, BUFx6f 2, BUFx8 56, BUFx10 4, BUFx12f 47, BUFx12 5, BUFx16f 8,
                     BUFx24 8
   eic_top  2.2 255: BUFx2 30, BUFx3 10, BUFx4f 15, BUFx4 24, BUFx5 7, BUFx6f 26, BUFx8 21, BUFx10 26, BUFx12 15,
                     BUFx12f 33, BUFx16f 25, BUFx24 23

The new ones are the gated groups' own branches; no clock buffer was resized
for power (DR-36), and flat skew stays within 21.1 and 24.1 ps.

The closing run
---------------

One ``make signoff`` ran on a clean clone of commit a682ef0 (the third build's
flow, runs/signoff.csv recorded from it and the power goal listed in
signoff/pending) beside the lock, with an empty build folder and an empty HOME,
at the Makefile's thread counts (3,859 s). Its DEF, GDS and netlist of both
levels equal the third build's byte for byte.

.. code-block:: text

   SIGNOFF PASS eic_pipe: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   OPEN  goals        4 of 5 items passed, 0 s
           fail power_mw: 93.955 (at most 92.8) [open: 93.955 mW at full load against release 2.2's 92.8 mW ...]
   SIGNOFF OPEN eic_top (not signed off): 30 passed; open: goals; not applicable: frozen, antenna, rebuilt
   header_hold: func: 2180 header input pins, worst hold +11.3 ps at u_pipe3/hdr_in_data[14]; worst hold of the top +11.3 ps
   header_hold: shift: 2180 header input pins, worst hold +11.3 ps at u_pipe3/hdr_in_data[14]; worst hold of the top +7.1 ps
   PASS bench_logs: 12 runs equal checks/bench_logs_release_2_1.txt
   PASS check_abstracts_release: 2 files under build equal checks/abstracts_release_2_0.txt byte for byte
   idle over full load: 5.3%, limit 15%, typical corner
   checks: all passed

Then ``signoff run --release`` ran on that checkout and build at both levels:

.. code-block:: text

   SIGNOFF PASS eic_pipe: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   FAIL  goals        4 of 5 items passed, 0 s
           fail power_mw: 93.955 (at most 92.8) [open: ...]
   SIGNOFF FAIL eic_top (not signed off): 30 passed; failed: goals; not applicable: frozen, antenna, rebuilt

The top's power goal is the one open item, so release 2.2 is not signed off and
release 2.1 stays the signed-off release. ``make handoff`` wrote release 2.2's
views into build/handoff/release-2.2 (29 views), and ``make image-pipe
image-top`` drew the pictures in doc/images from the closing build.

What was not checked: the gated registers against release 2.1's by an
equivalence tool (the shadow check in the twelve runs stands in), the power of
the hold gates' placement step beyond the sign-off's figure, and the rebuild of
releases 1.2 and 1.3 from commit 313b9b5 under release 2.2's lock, which was
not run again.

Rebuild of release 2.1
----------------------

Commit de7219e was cloned into a folder with nothing beside it, its build
folder linked under the clone, and ``make signoff`` run there with an empty
HOME. It took 6,366 s beside this release's builds, with the sign-off's lock
check not applicable for want of a lock:

.. code-block:: text

   SIGNOFF PASS eic_pipe: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   SIGNOFF PASS eic_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS eic_top-eco: 31 passed; not applicable: lock, antenna, rebuilt
   PASS check_eco_partition_release: 12 files under build equal checks/partition_release_2_0.txt byte for byte

Each run's record check passed against that commit's runs/signoff.csv (22, 23
and 23 items). Its DEF, GDS and netlist of both levels and of release 2.1's
change, and every view of both levels and of the change (32 files), equal those
of release 2.1's closing build byte for byte. Releases 1.2 and 1.3 were not
rebuilt again.

Setup margins path by path
--------------------------

``make worst_paths`` (flow/worst_paths.tcl) times a level's final database at
SS in the functional mode with the constraints and the SS extraction of its
sign-off run, and splits each of the ten worst setup paths into the launch
clock's latency, the cell arcs (clock-to-output included), the timer's net
delays, the capture clock's latency, the reconvergence credit and the setup
check. A second corner without parasitics times the same pins again, and the
difference in data arrival is given as the wire's whole share, since on ASAP7
most of a wire's cost is the load that it puts on its driver. It ran on the
closing build of release 2.2 and on the rebuild of release 2.1 (release 2.0's
partition and release 2.1's top), each level also timing the other release's
start and end pairs (``WORST_PATHS_DB``, ``WORST_PATHS_SIGNOFF``,
``SRAM_VIEWS`` and ``WORST_PATHS_PARTITION_LIB`` set to each build's files, and
``WORST_PATHS_PAIRS`` to the other run's list). The worst slack agreed with each
sign-off report within 0.05 ps:

.. code-block:: text

   PASS worst_paths: eic_pipe worst setup +23.88 ps within 0.5 ps of the sign-off, 10 paths in build/paths/eic_pipe_2_2.txt
   PASS worst_paths: eic_pipe worst setup +43.43 ps within 0.5 ps of the sign-off, 10 paths in build/paths/eic_pipe_2_0.txt
   PASS worst_paths: eic_top worst setup +13.84 ps within 0.5 ps of the sign-off, 10 paths in build/paths/eic_top_2_2.txt
   PASS worst_paths: eic_top worst setup +18.68 ps within 0.5 ps of the sign-off, 10 paths in build/paths/eic_top_2_1.txt

The first run of the top read +10.4 ps against the sign-off's +13.8 ps. The
layout tool's timer counts two inputs of one gate that carry the same signal
as switching together, which added 3.8 ps to an AO32x1 on the worst path, and
the sign-off's timer does not. The script now sets that off through the tool
layer. Register kinds (``$_DFFE_PP_`` and the like) are left out of the names
below. Times are in ps, and the clock column is capture latency less launch
latency plus the reconvergence credit.

In the partition, release 2.0's ten worst all ran from the counter's memory
``u_counter.g_bank[1].u_ram.u_macro`` to ``u_counter.sum_value[n]`` at +43.4
to +48.4 ps, with 10 to 16 of their 14 to 16 cells LVT. Release 2.2's are:

.. list-table::
   :header-rows: 1

   * - Slack
     - Start
     - End
     - Cells
     - Nets
     - Wire
     - Launch
     - Capture
     - CRPR
     - Setup
     - Release 2.0
   * - +23.9
     - ``cmd_valid``
     - ``u_head_gate.u_cell/ENA``
     - 73.2
     - 0.6
     - 7.7
     - 257.6
     - 17.9
     - 0.0
     - 65.0
     - +48.4
   * - +24.0, +25.8, +26.0, +27.4
     - ``u_realign.out_data[n]``
     - ``hdr_out_data[n]`` (214, 131, 155, 160)
     - 254.2 to 267.0
     - 1.7 to 3.6
     - 92.0 to 96.9
     - 257.9 to 260.1
     - 216.6
     - 21.9 to 29.9
     - 555.0 (output delay)
     - +80.7 to +117.0
   * - +24.4
     - ``u_counter.g_bank[1].u_ram.u_macro``
     - ``u_counter.sum_value[27]/D``
     - 765.4
     - 17.7
     - 47.3
     - 268.9
     - 218.7
     - 21.9
     - 25.0
     - +45.1
   * - +27.0, +27.2, +27.6
     - ``u_command.token_stage2``
     - ``u_drop.counts[n]/D`` (95, 63, 159)
     - 762.6 to 763.0
     - 6.0 to 6.2
     - 74.2 to 74.5
     - 261.7
     - 213.9 to 214.1
     - 0.0
     - 16.3 to 17.2
     - +100.2 to +102.0
   * - +27.8
     - ``u_counter.bank_select[1]``
     - ``u_counter.sum_value[30]/D``
     - 768.6
     - 25.3
     - 85.8
     - 262.4
     - 217.5
     - 21.9
     - 16.1
     - +96.2

Where the slack of each family went, release 2.0 to 2.2 on the same start and
end (a loss is negative):

.. list-table::
   :header-rows: 1

   * - Path
     - Slack
     - Cells
     - Nets
     - Clock
     - Setup or input
   * - ``cmd_valid`` to the head gate
     - -24.5
     - -4.0
     - +0.1
     - -5.5
     - -15.1
   * - ``out_data[214]`` to its port
     - -56.7
     - -60.6
     - -0.4
     - +4.3
     -
   * - memory to ``sum_value[27]``
     - -20.7
     - -10.6
     - +0.3
     - -0.6
     - -9.8
   * - memory to ``sum_value[23]`` (2.0's worst, +34.8 in 2.2)
     - -8.6
     - -9.1
     - +0.4
     - -1.0
     - +1.1
   * - ``token_stage2`` to ``u_drop.counts[95]``
     - -75.0
     - -68.6
     - +7.5
     - -25.4
     - +11.5
   * - ``bank_select[1]`` to ``sum_value[30]``
     - -68.4
     - -72.9
     - -4.7
     - -0.9
     - +10.1

The cells moved most, and the swap of LVT cells to RVT after routing is the
main cause. It takes every cell whose paths keep +20 ps, so paths that had
+45 to +117 ps in release 2.0 now end within 8 ps of that threshold, and seven
of the ten worst sit between +24.0 and +27.8 ps. The memory paths went from 10
to 16 LVT cells of 14 to 16 to 5 to 9, the drop counters' from 8 to 6 of 16,
and the register behind ``hdr_out_data[214]`` from SDFHx1 LVT to SDFHx2 RVT
(17 ps more clock-to-output). The inverter behind that register also drives a
second load now (0.6 to 4.2 fF), which took 30 ps of the path's 61 and shows as
23 ps more wire share. The clock gates of the held, word and drop
registers moved the clock on three families. The tree is 11 to 20 ps later at
the launching registers and 13 to 15 ps later at the capturing ones, which
largely cancels between registers. The drop counters, now behind their own gate, share
no clock buffer with their launching register and lost the 19.7 ps of
reconvergence credit. The head gate's enable check grew from 50.2 to 65.0 ps,
and the register that its input delay refers to sees the clock 15.4 ps later. The moved M5 straps show on none of these paths: the
memory paths' wire share changed by +3 ps at most and their net delays by less
than 1 ps.

At the top, release 2.1's ten worst ran from ``u_fifo.write_gray[0]`` to
``u_collect.drop_count[n]`` at +18.7 to +29.5 ps. In release 2.2 those moved
by -6.2 to +12.8 ps, to +20.7 to +36.4 ps, and left the list
(``drop_count[2]`` +18.7 to +31.5 ps: cells +16.5 ps, nets -2.0 ps, clock
+2.0 ps, setup -3.5 ps). All ten of release 2.2's are new:

.. list-table::
   :header-rows: 1

   * - Slack
     - Start
     - End
     - Cells
     - Nets
     - Wire
     - Launch
     - Capture
     - CRPR
     - Largest stage
     - Release 2.1
   * - +13.8
     - ``u_attr0.input_request``
     - ``u_collect.g_pipe[0].slot_command[52]/D``
     - 728.7
     - 48.6
     - 227.8
     - 471.0
     - 406.4
     - 29.6
     - AND2x2 hold gate, 52.8
     - +326.5
   * - +14.3 to +16.3
     - ``u_attr0.input_request``
     - ``u_collect.g_pipe[0].slot_command[n]/D`` (38, 54, 63, 142, 58, 76, 153,
       75, 144)
     - 718.5 to 742.9
     - 47.9 to 56.8
     - 191.3 to 249.5
     - 471.0
     - 406.8 to 408.3
     - 29.6
     - AND2x2 or repair buffer, 48.3 to 60.4
     - +293.1 to +368.8

On ``slot_command[52]`` the slack fell by 312.7 ps: cells -249.7 ps, nets -40.8
ps, clock -15.3 ps and setup -7.0 ps. The hold gates on the request command
are the cause. The request register now drives every command bit's AND2x2
gate beside ``u_attr0`` through a repair tree of nine buffers and an inverter,
and each gated
bit crosses to the collect slot behind eight BUFx3 repair buffers, so the path
has 18 to 21 cells against 8 to 11 in release 2.1, and its wire share grew from
74 to 95 ps to 191 to 250 ps. The collect slots' clock gate delays the capture
clock by 11 to 19 ps, but the launch clock is 19 ps later and the two share less of
the tree, with 10.1 ps less reconvergence credit, so the clock also lost
15 ps on these paths.

Not checked: the two sign-off reports of the partition disagree on its output
ports (the per-end list gives ``hdr_out_data[214]`` +35.2 ps and the path
report +24.0 ps), and the figures here follow the path report. The RVT swap's
own log was not read for these cells, and no build without one of the changes
was made, so each cause above is read from the reports only.
