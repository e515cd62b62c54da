Release 2.0: closing run and release
====================================

Release 2.0 closes the block at 888.8 ps (1.125 GHz) at SS, with release 1.3's
rule in the RTL, on release 1.2's outlines, pins and floorplan. Its closing run
is one ``make signoff`` from a clean checkout of commit 583556d with an empty
build folder, then ``signoff run --release`` at both levels and ``make
handoff`` on that build.

Closing run
-----------

The clean checkout of commit 583556d, built with an empty HOME into an empty
build folder, took 3,020 s to the end of ``make signoff`` (exit 0). The two
release runs took 498 s and 1,139 s, and ``make handoff`` wrote 29 views into
build/handoff/release-2.0.

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS eic_pipe: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS eic_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS check_spares_dont_touch: all 143 free spares of eic_pipe are dont_touch
   PASS check_spares_dont_touch: all 1199 free spares of eic_top are dont_touch
   PASS check_top_pins: outline and 4923 pins of build/eic_top/views/eic_top.lef as listed in checks/top_pins_release_1_2.txt
   checks: all passed
   signoff run signoff/eic_pipe.toml --release: SIGNOFF PASS eic_pipe: 30 passed
   signoff run signoff/eic_top.toml --release: SIGNOFF PASS eic_top: 30 passed
   func ss: clk_core skew 25.1 ps over 13821 registers, spine mean 430.2 ps, u_pipe0 -5.3, u_pipe1 -1.3, u_pipe2 -0.9, u_pipe3 -0.0
   func ff: clk_core skew 21.8 ps over 13821 registers, spine mean 237.2 ps, u_pipe0 -3.6, u_pipe1 +0.2, u_pipe2 +0.7, u_pipe3 -0.1
   idle over full load: 8.5%, limit 15%, typical corner

Nothing is open: signoff/pending is empty, and both release runs passed with
it. The partition passed 30 checks, the record among them, and the top 30, the
levels check on the partition's run among them.

The DEFs, GDS, netlists, LEF and Liberty of the closing run equal byte for byte
those of the rehearsal build from which
``runs/signoff.csv`` was recorded (SIGNOFF PASS at both levels with
``--record``), and the record check compared the closing run's figures with
them.

Release 1.3 against release 2.0
-------------------------------

Release 1.3's figures are those of its closing run at 941.1 ps
(runs/r21_release_1_3_eco.rst), which equal release 1.2's outside the changed
path. Release 2.0's come from the closing run above, the partition's own
figures from ``eic_pipe`` and the block's from ``eic_top`` and the project's
checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3, 941.1 ps
     - Release 2.0, 888.8 ps
   * - setup at SS, ``func``: partition, top, flat
     - +52.7, +45.2, +36.3 ps
     - +43.5, +26.2, +25.9 ps
   * - hold at FF, both modes: partition, top, flat
     - +10.2, +1.2, +8.4 ps
     - +12.3, +10.3, +12.2 ps
   * - partition timing view, minimum period at SS (clock slew up to 60 ps)
     - 896.8 ps (release 1.2's view)
     - 843.0 ps; the top's minimum-period item +45.8 ps
   * - flat skew at SS and FF
     - 63.3 and 54.3 ps
     - 25.1 and 21.8 ps
   * - partitions' mean arrival less the spine's, SS and FF
     - -8.6 to -3.0 ps; +9.0 to +12.5 ps
     - -5.3 to 0.0 ps; -3.6 to +0.7 ps
   * - partition hold cells: header, command and reset, scan ports, register
       to register, scan shift, register to memory, other
     - 511, 1, 9, 836, 34, 283, 19; 1,693 (122.3 um2)
     - 544, 1, 6, 151, 25, 101, 0; 828 (69.1 um2)
   * - top hold cells, the same classes
     - 0, 8, 3, 10, 23, 28, 12; 84 (5.8 um2)
     - 0, 6, 2, 0, 13, 53, 2; 76 (4.8 um2)
   * - threshold voltages, partition (cells, RVT, LVT, SLVT)
     - 13,174, 11,025, 2,149, 0
     - 12,267, 10,823, 1,444, 0
   * - threshold voltages, top's own cells
     - 23,583, 22,444, 1,139, 0
     - 23,132, 22,022, 1,110, 0
   * - partition utilization, placed and final
     - 50.27%, 54.52%
     - 50.46%, 53.07%
   * - placed instances (spare cells)
     - 76,308 (1,763 free and 8 used)
     - 72,229 (1,771 free)
   * - partition standard-cell area, sign-off
     - 1,903.0 um2
     - 1,850.7 um2
   * - power at TT, full load: partition, block
     - 18.04 mW, 96.6 mW
     - 18.32 mW, 98.5 mW
   * - block standard cells at full load and idle, TT
     - 8.8% (release 1.2: 4.88 of 55.11 mW, 8.9%)
     - 57.05 and 4.86 mW, 8.5%
   * - full-load IR drop, partition and top (VDD, VSS)
     - 0.53%, 0.63%; 0.82%, 0.79%
     - 0.61%, 0.97%; 0.84%, 0.80%
   * - latencies, header and descriptor, partition and block
     - 2 and 5, 2 and 9 cycles
     - the same

RTL changes. The RTL of release 2.0 is release 1.2's with release 1.3's bit-15
term in the ingress check (commit 4d878a7). No path asked for an RTL change:
the first full pass at 888.8 ps placed at +46.3 ps in the partition and +33.3
ps at the top, above release 1.2's measured loss from placement to sign-off
(runs/r22_release_2_0_trial.rst), so the RTL was frozen after it. No latency
changed. No cell is SLVT, and the share of LVT cells fell at both levels.

Setup. The partition's worst path is still the counter increment (counter
bank 1's read data to ``u_counter.sum_value[23]``), and the top's the response
FIFO's write pointer into the configuration collector's drop counters
(``u_fifo.write_gray[0]`` to ``u_collect.drop_count[2]``). The partition's
view now lies 2.3 ps under the period less the partition's own slack
(845.3 ps), where release 1.2's lay 3.5 ps over it; the partition's margin of
+43.5 ps leaves the top's minimum-period item at +45.8 ps.

Clock trees and hold. runs/r23_release_2_0_clock_trees.rst gives the three
causes of release 1.2's skew and their fixes, with two more that the offsets
needed. The hold cells by class changed for these causes:

- Register to register in the partition, 836 to 151: in release 1.2 setup
  repair moved the gated tree's level-2 buffer and left three northern branches
  14 to 22 ps late, so most capture registers there needed hold cells. The tree
  is now held as built, and the gated branches arrive within about 5 ps.
- Register to memory in the partition, 283 to 101: the SRAMs' clock buffers are
  sized to the registers beside them, which sat on those late branches.
- Scan shift, 34 to 25 in the partition and 23 to 13 at the top: the chains
  are stitched along the leaf nets as before, and the spread between leaves
  fell with the skew.
- Header inputs in the partition, 511 to 544: the input stage stays on the
  free-running branch, whose level-3 buffer arrives about 9 to 14 ps after the
  gated ones at SS, and with the late gated branches gone the partition's mean
  arrival, from which the header inputs are timed, lies earlier against it.
  This was read from the tree's arrivals and not traced path by path.
- Register to register at the top, 10 to 0, and its other classes: the
  spine's branches lie within 12.8 ps of its mean. Register to memory at the
  top rose from 28 to 53; the SRAMs' clock buffers are sized to the registers
  beside them at the clock-tree stage, and the cause of the rise was not traced.

The top's hold at FF on the header inputs of the east partitions is +10.3 ps
in sign-off (release 1.2: +1.2 ps), with the partitions' offsets within 5.3 ps
at both corners.

Area and power. The partition's final utilization is 53.07%, 2.61 points over
its placement, where release 1.2 grew 4.25 points; the floorplan check still
projects with release 1.2's measured growth (152 um2), which reads 54.70%.
Full-load power rose with the clock, and the IR drop with it: the partition's
VSS drop of 0.97% is within 0.03 points of its share, with its worst point
beside the gated tree's leaf buffer ``clkbuf_leaf_30__03027_`` and 42% of the
drop on the M1 rail (``make ir_layers IR_RUN=build/signoff/eic_pipe``).

Spare cells. Each partition holds 143 spare cells in 13 clusters (1.2% of its
12,267 placed cells) and the top 1,199 in 109 clusters, 79 of them for the
15 um reach into the narrow channels (5.2% of its 23,132). Every free spare
carries dont_touch on the final databases of both levels (``make
check_spares_dont_touch``: 143 and 1,199), spare gates and tie cells from
placement and spare flops from the end of the clock-tree stage.

Pins. The top's LEF holds release 1.2's outline and all 4,923 of its pins with
their layers and shapes in order (``make check_top_pins``).

Extraction
----------

``make extraction_compare`` on the closing build times every endpoint at SS
with the flow's extraction and with the sign-off's, in one session:

.. code-block:: text

   eic_pipe  all, 9018 endpoints, sign-off less flow slack mean +2.6 ps, sigma 2.7 ps, from -3.6 to +13.6 ps
   eic_pipe  within 100 ps of the worst, 3293 endpoints, mean +1.3 ps, sigma 1.8 ps, from -3.6 to +11.9 ps
   eic_pipe  worst setup at SS +41.4 ps with the flow's, +43.4 ps with the sign-off's
   eic_top   all, 12226 endpoints, sign-off less flow slack mean +2.0 ps, sigma 3.9 ps, from -7.4 to +15.0 ps
   eic_top   within 100 ps of the worst, 1100 endpoints, mean -2.2 ps, sigma 4.2 ps, from -7.4 to +14.6 ps
   eic_top   worst setup at SS +25.9 ps with the flow's, +25.6 ps with the sign-off's

The top's guard band of 11 ps (``TOP_ROUTE_SETUP_MARGIN``), set from the first
layout's largest difference of 10.9 ps (runs/r22), covers the closing layout's
7.4 ps, and was not changed after the closing run. The partition's flow keeps
no setup guard band: its largest difference is 3.6 ps against +43.5 ps of
sign-off slack.

What failed on the way
----------------------

- The sign-off's bench takes at most twelve runs, so adding ``ecid_exempt`` as
  a thirteenth failed the design check. It takes the place of the second random
  seed, as in release 1.3's configurations.
- The partition's Ingress_E-CID fault no longer applied to the RTL with bit 15's
  term, so the faults check would have failed on it. It was carried onto the
  new line.
- The project's view check failed on the top's ``cpu_tdata[26]``, whose
  earliest fall in the layout comes from ``u_axis.header_beat[26]`` while the
  path of least slack starts at ``u_axis.data_beat[26]``, which has less clock
  reconvergence credit. The check now compares the view with the earliest and
  latest arrival over every path, and still fails a view whose arc was moved
  5 ps.
- The idle-power check, the four-state simulation and the 2^24-drop bench ran
  ``clk_core`` at the testbench's default of 941.1 ps. They now run at 888.8 ps,
  and the idle share went from 9.0% to 8.5%.
- runs/r23 lists the trees' own failed steps.
