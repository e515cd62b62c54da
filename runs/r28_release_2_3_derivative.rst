Release 2.3: the derivative for a 300 x 216 um slot
===================================================

Release 2.3 is a derivative of the block with release 2.2's RTL for a slot of
at most 300 x 216 um, signed off as ``eic_pipe_wide`` and ``eic_top_wide`` beside
release 2.2, whose layouts stay as they are. This record gives the floorplan
trial, the builds and what failed between them, the setup margins path by path,
and the closing run. The outlines and floorplans are derived in the Design
specification (Releases, Release 2.3).

Floorplan trial
---------------

Both levels were placed with their memories, pins, grid and spares (``make
PRODUCT=wide place-pipe`` and ``place-top``) before any full build, on the
settings that the closing build keeps. Placed slack is the flow's at SS after
detailed placement; the loss is release 2.2's from that figure to its sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2
     - Derivative
   * - partition outline, core
     - 50.976 x 129.600 um, 904 x 464 sites and rows
     - 66.204 x 99.360 um, 1,186 x 352
   * - partition placed utilization (``check-floorplan-pipe``)
     - 50.08%
     - 49.75%, 54.02% with the 152 um2 allowance
   * - header pins
     - 1,058 on M4, every second track, 101.5 um
     - 545 on M4 and 513 on M6, 72.1 um (13.648 to 85.740 um)
   * - inner pins
     - 207 on M4 between the counter banks
     - 207 on M4 in the 27.84 um gap of the inner column
   * - partition placed setup at SS; release 2.2's loss to sign-off
     - +53.9 ps; 30.1 ps (to +23.8 ps)
     - +56.9 ps
   * - block outline
     - 228.744 x 276.750 um
     - 292.896 x 216.000 um, within the slot and 63,305 um2
   * - top channels, partition to die edge, spine, partition
     - about 6 um
     - 5.760 and 6.084 um; 6.012 and 5.904 um; 5.760, 6.048 and 5.472 um
   * - top placed setup at SS; release 2.2's loss
     - +34.8 ps; 21.0 ps (to +13.8 ps)
     - +56.3 ps
   * - global route: usage, overflow, partition and top
     - 27.7%, 8.6%; none
     - 24.8%, 9.2%; none (M6 at the top 14.0% against 6.7%, the header's
       outputs)

The trial showed no cause for which the slot could not hold the design at 888.8
ps: placed slack at both levels stands well above release 2.2's loss to
sign-off, neither level's global route overflows, and the partition places at
release 2.2's utilization.

.. code-block:: text

   utilization: 49.75% placed, 54.02% with 152 um2 for the clock tree, hold repair and sizing (target 52% +- 3)
   outline: die 66.204 x 99.360 um, height over width 1.50
   header pins: 545 on M4, 513 on M6
   floorplan check: pass
   floorplan: die 292.896 x 216.000 um, partitions 66.204 x 99.360 um at x 5.760 and 220.608, y 5.760 and 111.168, spine 136.728 um from x 77.976

Builds
------

Each step below was a full build of the level named, with its sign-off run
where one is given.

Partition grid. The first partition sign-off (M5 straps at release 2.2's offset
of 0.876 um) failed ``ir`` at 1.40% of VDD and 1.28% of VSS, at a memory clock
buffer at the top of the counter channel: of the two pairs that land in the
8.65 um channel at that offset, the grid keeps only one, since the other lies
within 0.5 um of a memory's halo. An offset of 5.316 um put two pairs in the
channel and passed at 0.86% and 0.80%, but moved the first pair 5.3 um inside
the west edge, where the header's 544 hold cells stand (worst pin ``hold2855``
at x 1.314 um). The offset of 0.12 um puts a pair at the west edge and two in
the channel 0.8 um or more clear of the halos: 0.49% and 0.56%.

Hold gates. Release 2.2's top moves each hold gate onto its register, but later
repair moved and rebuilt gates (``make hold_gate_distance`` on release 2.2's
final top: 63 of 761 named gates beyond 9.2 um, up to 23.6 um, and 11 of 772
rebuilt under other names). In the derivative the placement step also removes
the 953 buffers that stood between a register and its gate before the move, and
makes the gates dont_touch. Repair in the tree's stage still moved them up to
24.0 um (93 beyond the bound), so they are FIRM as well. The swap to RVT after
routing then stopped on a dont_touch gate (ODB-0368), and skips such cells.

Partition clock branch. The partitions' clock branch from the north edge to
pins 150 um apart was one buffer with four long wires, which scale less between
the corners than the spine's tree: an even split left the partitions 8 to 9 ps
early at SS and 11 to 12 ps late at FF, and the top's header-input hold at the
tree's stage fell to -2.7 ps (828 misses, the flow's hold check stopped). Trials
of the tree's stage alone (``cts-top`` in folders of their own):

.. list-table::
   :header-rows: 1

   * - Branch, aim at SS
     - Offset at SS
     - Offset at FF
   * - stock, even split
     - -9.0 to -7.9 ps
     - +10.8 to +11.9 ps
   * - buffers every 35 um, even split
     - -12.1 to -11.8 ps
     - +10.6 to +12.3 ps
   * - buffers every 20 um, even split
     - -2.5 to -1.7 ps
     - +11.2 to +14.6 ps
   * - stock, 10 ps early
     - -17.6 to -16.5 ps
     - +8.0 to +9.1 ps
   * - buffers every 20 um, 10 ps early
     - -13.8 to -12.7 ps
     - +2.4 to +5.9 ps

The stock branch at 15 and 20 ps early came out as at 10 ps, the delay chain's
steps being coarser than the difference. At 10 ps early the tree's stage still
missed hold on header inputs by 1.0 to 1.2 ps, since the port budgets take the
register nearest the mean arrival at both corners as reference and that
register lies about 20 ps below the spine's mean at FF. The closing build
buffers the branch every 20 um and aims 20 ps early: the tree's stage held +2.4
ps and the routed top +10.0 ps at FF.

Top grid in the header bands. Release 2.2's top runs 0.288 um M6 straps at 5.4
um pitch across the west and east channels. In the derivative they would block
the header's M6 wires, so the grid generator keeps them out of the header bands.
The first sign-off of that top failed ``ir`` at 6.60% of VDD and 6.90% of VSS at
port buffers in the east channel (``output9051`` at x 291.465 um), which hung on
the channel's M5 straps alone over the 72 um band. The band now has a pair of
minimum-width M6 straps every 5.4 um on tracks free of header pins, each joined
to the channel's M5 straps and to the M7 straps that cross it (112 straps).

Sign-off of the derivative's top, before the last change: 29 checks passed,
``exceptions`` failed on a line number that the check read from a constraint
file edited while the run was going (a later run on committed files is the
judge), record written. Power 93.30 mW at full load, setup +23.0 ps and hold +8.5
ps, IR drop 1.19% and 1.06% (with the partition's 0.49% and 0.56%, sums 1.68%
and 1.62%), DRC clean, header inputs +8.5 ps in both modes (``make
header_hold``).

Flat timing and the descriptor outputs. With the partitions 20 ps early at SS,
``make flat_timing`` failed at SS by 13.4 ps on ``desc_out0_valid``. Flat
timing takes the ports' budgets against the mean arrival over all the block's
registers, most of them the partitions', which now comes about 20 ps before the
spine's, while the top's own timing takes the spine's registers and met the
path. The path runs from ``u_attr0.output_valid`` at y 69.7 um through six
BUFx2 cells to the south edge:

.. code-block:: text

   494.82 ^ u_attr0.output_valid$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   819.80 ^ desc_out0_valid (out)
   1304.36 ^ u_pipe0/u_counter.g_bank[3].u_ram.u_macro/rclk (fakeregfile_128x64)   reference
   -470.00  806.36   output external delay
   -13.44   slack (VIOLATED)

The derivative's layout flow therefore reads constraints/eic_top_wide_flow.sdc,
the block's constraints with the descriptor outputs held tighter, and the
sign-off and the views keep the block's 470 ps. At 20 ps tighter flat timing
still missed by 4.4 ps, on ``desc_out2_data[70]``: its reference, the register
nearest the mean arrival of all 13,822 registers at both corners, was
``u_pipe0/u_descriptor.word[42]`` at 407.1 ps at SS, 49 ps before the spine's
mean (456.1 ps), since the partitions' registers are early at SS and not at
FF. The closing build holds them 45 ps tighter.

Setup margins path by path
--------------------------

``make worst_paths`` on the derivative's final layouts with its sign-off's
constraints and extraction (the partition's full sign-off, the top's run of the
figures' checks on the closing build's flow), each within 0.5 ps of the
sign-off's worst. Cell, wire and clock are split as in the section of the same
name in runs/r27_release_2_2_power.rst, which gives release 2.2's lists.

.. code-block:: text

   eic_pipe_wide: worst setup +24.50 ps, sign-off +24.46 ps (release 2.2: +23.8 ps)
   slack  cell   wire  capture  start -> end
   24.5    75.3   4.2   14.2    cmd_valid -> u_head_gate.u_cell/ENA
   24.6   778.0  83.1  210.8    u_counter.g_bank[0].u_ram.u_macro -> u_counter.sum_value[63]
   26.2   761.6  77.1  211.5    u_counter.g_bank[0].u_ram.u_macro -> u_counter.sum_value[61]
   26.9   745.8  91.3  205.7    u_command.target[0] -> u_drop.counts[54]
   27.2   752.9  78.4  209.2    u_input.frame_data[169] -> u_parser.depth[1]

   eic_top_wide: worst setup +21.31 ps, sign-off +21.57 ps (release 2.2: +13.8 ps)
   slack  cell   wire  capture  start -> end
   21.3   765.5  69.2  446.1    u_fifo.write_gray[2] -> u_collect.drop_count[14]
   23.9   754.9 184.9  455.5    u_attr0.input_completion -> u_attr0.u_ram.u_macro/wd_in[5]
   27.7   718.0 215.0  455.8    u_attr3.input_data[93] -> u_attr3.u_ram.u_macro/wd_in[32]
   31.0   759.2 106.4  445.4    u_engine.last_served[0] -> u_engine.command[48]

The partition's worst paths are release 2.2's kinds (the head gate's enable,
the counter banks' read into the sums, the drop counters), and its margin moved
by +0.7 ps. At the top, release 2.2's ten worst, from ``u_attr0.input_request``
through the request's hold gate to the collect slots (18 to 21 cells and +250
ps of cell delay over release 2.1's), are gone from the list: the derivative
removes the 953 buffers that stood between the registers and their gates and
keeps the gates beside their registers. Its worst is release 2.1's (the FIFO's
write pointer into the drop count, +18.7 ps there), then the memories' write
data behind the hold gates, whose wires cross the spine.

Closing run
-----------

One ``make signoff`` from a clean clone of commit 3d6b1dd with an empty build
folder and an empty HOME, both products side by side: 4,301 s, exit 0.

.. code-block:: text

   SIGNOFF PASS eic_pipe_wide: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   SIGNOFF PASS eic_pipe: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   SIGNOFF PASS eic_top_wide: 30 passed; not applicable: lock, frozen, antenna, rebuilt
   SIGNOFF OPEN eic_top (not signed off): 29 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt
   checks: all passed                                                  (derivative)
   checks: all passed but the open hold_gate_distance (signoff/pending)  (release 2.2)
   PASS check_release_2_2: 25 files under build equal checks/layouts_release_2_2.txt byte for byte

The clone stood in a folder with no lock beside it, so the lock item was not
applicable in these runs. ``signoff run --only lock`` on a checkout of the same
commit beside the lock passed at all four configurations (LOCK PASS, 0 of 8
locked files missing or changed). The record check compared each level with
runs/signoff.csv and passed; the derivative's rows were written from builds of
the same flow whose layouts the closing run rebuilt. ``signoff run --release``
on the closing build: SIGNOFF PASS at ``eic_pipe_wide`` (29 passed) and at
``eic_top_wide`` (30 passed), nothing open. ``make handoff`` wrote both releases' views,
29 views each in build/handoff/release-2.2 and release-2.3.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2
     - Release 2.3
   * - outline, block; partition
     - 228.744 x 276.750 um; 50.976 x 129.600 um
     - 292.896 x 216.000 um; 66.204 x 99.360 um
   * - final partition utilization
     - 53.16%
     - 52.52% (49.75% placed)
   * - setup at SS: partition (its view's minimum period), top, flat
     - +23.8 (867.9 ps), +13.8, +20.0 ps
     - +24.5 (868.5 ps), +21.6, +14.7 ps
   * - hold at FF: partition, top, flat; header inputs
     - +11.9, +7.2, +10.9 ps; +11.3 ps
     - +11.3, +7.6, +5.8 ps; +7.7 ps
   * - flat skew at SS and FF; partitions' offsets
     - 21.1, 24.1 ps; +0.7 to +3.8 ps at FF
     - 34.2, 25.8 ps; -21.3 to -18.4 ps at SS, -2.3 to +2.0 ps at FF
   * - IR drop at full load, partition; top; sums (VDD, VSS)
     - 0.49%, 0.60%; 0.82%, 0.78%; 1.31%, 1.38%
     - 0.49%, 0.56%; 1.19%, 1.06%; 1.68%, 1.62%
   * - partition IR split, worst VDD path
     - M2 28.6%, M1-M2 27.9%, M5-M6 18.3%, M1 15.7%
     - M2 35.9%, M5-M6 30.1%, M1 9.5%, M3-M4 7.5%
   * - power at full load: top; partition; block standard cells
     - 93.96; 17.86; 51.97 mW
     - 93.47; 17.64; 52.01 mW
   * - idle power
     - 2.78 mW, 5.3%
     - 2.81 mW, 5.4%
   * - hold cells: partition; top
     - 942; 73
     - 789; 128
   * - clock cells of the final DEFs (clkbuf, clkdelay): partition; top
     - 117; 267
     - 117; 277
   * - placed instances; spares; SLVT
     - 73,365; 1,771; 0%
     - 73,265; 1,760 (121 a partition, 1,276 at the top); 0%, 864 LVT
   * - hold gates beyond 9.2 um of their registers
     - 63 of 761 named, 11 rebuilt
     - none of 772, the farthest 2.46 um

Hold cells by class, partition and top: header inputs 542 and 0 (release 2.2:
544, 0), command bus and reset 4 and 10 (1, 8), scan inputs and enable 10 and 4 (9, 3),
register to register 55 and 5 (220, 0), scan shift 42 and 47 (43, 29),
register to memory 136 and 61 (125, 32), other 0 and 1 (0, 1). The
partition's 165 fewer register-to-register hold cells and the top's 29 more
register-to-memory cells were not traced path by path. Clock cells by size: partition BUFx10 29, BUFx12 28,
BUFx3 24, BUFx24 7, BUFx6f 7, BUFx16f 6, BUFx5 6 and 10 smaller or larger
(release 2.2: BUFx10 42, BUFx12 17); top BUFx4 43, BUFx12f 41, BUFx12 28,
BUFx16f 28, BUFx8 26, BUFx24 24, BUFx10 18, BUFx6f 18, BUFx3 17 and 34 others,
6 of them the partitions' branch inverters.

What was not run: no metal-only change on the derivative's databases (only
``make PRODUCT=wide eco_edits_case``, which refused its edits as it must); the
congestion map was read as the global router's usage by layer, not drawn.
