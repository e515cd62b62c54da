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
