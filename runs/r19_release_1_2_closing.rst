Release 1.2 closing run
=======================

Release 1.2 is a new implementation of both levels from the RTL (Design
specification, Releases). This record gives its closing run and sets it
against release 1.1.

Closing run
-----------

One ``make signoff`` on a clean checkout of commit 289cc6b with an empty build
folder built both levels from the RTL to GDS and their views, ran the sign-off
command on each and then the project's checks. It took 2,056 s (34 minutes) and ended
with exit 0.

.. code-block:: text

   PASS  slack        36 of 36 items passed            (eic_pipe)
   PASS  ir           2 of 2 items passed
   PASS  faults       1 of 1 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS eic_pipe: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  slack        36 of 36 items passed            (eic_top)
   PASS  ir           2 of 2 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       23 of 23 items passed
   SIGNOFF PASS eic_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   checks: all passed
   make signoff: exit 0, 2056 s

Then ``signoff run --release`` on that checkout and build, each level with its
own ``--out``:

.. code-block:: text

   signoff run signoff/eic_pipe.toml --release --out build/signoff/release_pipe
   SIGNOFF PASS eic_pipe: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   signoff run signoff/eic_top.toml --release --out build/signoff/release_top
   SIGNOFF PASS eic_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

A rehearsal of the same flow on a clean build (commit 02624a6's sources, whose
layout inputs are the closing commit's) wrote ``runs/signoff.csv`` with
``--record`` before the closing run, which compared its figures with it. The
closing build's DEFs, netlists, GDS files, LEF and Liberty views equal the
rehearsal's byte for byte; the partition's GDS now carries no time stamps, so
``cmp`` compares it too.

``make handoff`` wrote release 1.2's 26 views with their list.

Two earlier closing runs were stopped or repeated. The first, on commit
c1afbd3, was stopped during the partition's routing, because CI's early runs
at that commit stopped on the SRAM views that the configurations name and CI
had not built (fixed in 09fd5a0). The second, on 09fd5a0, passed: ``make
signoff`` exit 0 in 1,931 s, SIGNOFF PASS at both levels with 30 checks each,
``checks: all passed``, and ``signoff run --release`` passed at ``eic_pipe``.
``make handoff`` then stopped on an apostrophe in the hand-off list's
description of the top's chain report, which the list quotes, so the closing
run was repeated on the fixed commit 289cc6b. Its DEFs and GDS files equal the
rehearsal's, as the second run's did.

Fast-corner hold check
----------------------

.. code-block:: text

   eic_pipe 4_1_cts:   misses 0; fast: worst hold +12.1 ps
   eic_pipe 5_1_grt:   misses 0; fast: worst hold +0.0 ps
   eic_pipe 5_2_route: misses 0; fast: worst hold +11.2 ps
   eic_top 4_1_cts:    misses 0; fast and shift_fast: 115 endpoints under 0 left to a later stage, worst -3.5 ps
   eic_top 5_1_grt:    misses 0; fast and shift_fast: 1 endpoint under 0 left to a later stage, worst -0.0 ps
   eic_top 5_2_route:  misses 0; fast and shift_fast: worst hold +4.2 ps

No stage handed misses back in this run; the hand-back ran once on an earlier
build (runs/r18). At the top's clock tree and global routing stages the
partitions' header pins stand apart: the top leaves those nets to the
partitions, and the balance of its trees at the detailed routing stage decides
their hold.

Release 1.1 against release 1.2
-------------------------------

Release 1.1's figures come from its closing run (runs/r13, commit 8cd5156)
and, for the hold cells, from ``make hold_cells`` on that run's layouts.

.. list-table::
   :header-rows: 1

   * - Timing (ps)
     - Release 1.1
     - Release 1.2
   * - partition, setup func and shift at SS
     - +32.1 and +8,788
     - +52.7 and +8,199
   * - partition, hold func and shift at FF
     - +13.0 and +13.0
     - +10.1 and +10.1
   * - top, setup func and shift at SS
     - +24.7 and +633
     - +45.2 and +716
   * - top, hold func and shift at FF
     - +11.6 and +11.6
     - +1.2 and +1.2
   * - flat, setup func at SS
     - +27.5
     - +43.3
   * - flat, hold func and shift at FF
     - +12.4 and +10.5
     - +8.4 and +8.4
   * - flat, skew at SS and FF
     - 43.7 and 27.7
     - 63.3 and 54.3
   * - flat, worst offset of a partition's mean arrival at SS and FF
     - 2.5 and 8.4
     - 8.6 and 12.5

The partition's shift setup fell because its scan budgets rose from 901 and
918 ps to 1,495 ps (Design specification, Timing budgets). Its hold fell by
2.9 ps because the routing stages now mend only the ends under the margin
(runs/r17). The top's hold is the header input of the east partitions:

.. code-block:: text

   Startpoint: hdr_in3_data[84] (input port clocked by clk_core)
   Endpoint: u_pipe3 (rising edge-triggered flip-flop clocked by clk_core)
     0.2109 ^ u_attr2.output_data[15]$_DFF_P_/CLK     (budget reference)
     0.2244 v input9976/Y (BUFx2_ASAP7_75t_R)
     0.1200 ^ u_pipe3/clk_core (eic_pipe)
     0.0954   library hold time
     0.0012   slack (MET)

The final balance of the top's trees puts pipe 3's partition 3.6 ps before the
spine's mean arrival at SS and 12.8 ps after it at FF (each partition lies 2.3
to 8.2 ps before it at SS and 9.3 to 12.8 ps after it at FF), and one buffer
size a branch cannot centre both corners. Flat timing, which follows the clock into
each partition's own tree, reads +8.4 ps on these paths. The top's worst setup path is release 1.1's, from ``u_fifo.write_gray[0]`` to
``u_collect.drop_count[11]``, at +45.2 ps where release 1.1 had +24.7 ps to
``drop_count[12]``; trial builds of release 1.0 had spread from -17 to +39 ps.
The balance of the trees on the new placement decided it, and no seed or tree
setting was tried for it.

.. list-table::
   :header-rows: 1

   * - Hold cells, count and area
     - Partition 1.1
     - Partition 1.2
     - Top 1.1
     - Top 1.2
   * - header inputs
     - 563, 51.31 um2
     - 511, 42.21 um2
     - 0
     - 0
   * - command bus and reset inputs
     - 33, 1.95 um2
     - 1, 0.06 um2
     - 6, 0.55 um2
     - 8, 0.64 um2
   * - scan inputs and scan enable
     - 12, 1.01 um2
     - 9, 0.60 um2
     - 4, 0.29 um2
     - 3, 0.20 um2
   * - register to register
     - 589, 34.35 um2
     - 836, 55.83 um2
     - 0
     - 10, 0.58 um2
   * - scan shift, register to scan input
     - 1,073, 64.43 um2
     - 34, 2.36 um2
     - 99, 5.89 um2
     - 23, 1.49 um2
   * - register to memory
     - 116, 7.16 um2
     - 283, 19.99 um2
     - 53, 3.25 um2
     - 28, 1.69 um2
   * - other
     - 0
     - 19, 1.28 um2
     - 2, 0.15 um2
     - 12, 1.21 um2
   * - total
     - 2,386, 160.21 um2
     - 1,693, 122.33 um2
     - 164, 10.13 um2
     - 84, 5.82 um2

.. list-table::
   :header-rows: 1

   * - Partition standard-cell area (sign-off, without fill, decap and taps)
     - Release 1.1
     - Release 1.2
   * - Ingress_E-CID logic
     - 6.2 um2 (the ECO's cells)
     - about 6.6 um2 (the synthesized difference)
   * - hold cells on scan shift paths
     - 64.4 um2
     - 2.4 um2
   * - other hold cells
     - 95.8 um2
     - 120.0 um2
   * - spare cells
     - none
     - 17.1 um2
   * - all other cells
     - 1,752.2 um2
     - 1,763.6 um2
   * - partition in all
     - 1,912.4 um2
     - 1,903.0 um2

The recovered scan links give back 62.1 um2 a partition. The repair on the
routes moved part of that to other paths, so the other hold cells grew by
24.2 um2, and the spare cells take 17.1 um2.

.. list-table::
   :header-rows: 1

   * - Power and IR drop (TT)
     - Release 1.1
     - Release 1.2
   * - partition, sign-off power
     - 30.3 mW (whole run, SRAMs about three times)
     - 18.04 mW (full load, SRAMs once)
   * - top, sign-off power
     - 154.9 mW
     - 96.59 mW
   * - block standard cells, full load and idle
     - 55.26 and 4.83 mW (8.7%)
     - 55.11 and 4.88 mW (8.9%)
   * - partition IR drop, VDD and VSS
     - 0.31% (whole run); 0.59% at full load
     - 0.53% and 0.63%
   * - top IR drop, VDD and VSS
     - 1.38% and 1.30% (whole run); 2.16% and 2.04% at full load
     - 0.82% and 0.79%

IR drop by layer, release 1.2, from ``make ir_layers`` on the closing run's
``ir`` folders (mV):

.. list-table::
   :header-rows: 1

   * - Worst point
     - M1
     - M1 to M2
     - M2
     - M2 to M3
     - M3 to M4
     - M4 to M5
     - M5
     - M5 to M6
   * - partition VDD (3.70)
     - 0.00
     - 0.60
     - 0.89
     - 0.36
     - 0.48
     - 0.33
     - 0.27
     - 0.76
   * - partition VSS (4.43)
     - 1.06
     - 0.38
     - 1.33
     - 0.19
     - 0.29
     - 0.20
     - 0.04
     - 0.90

.. list-table::
   :header-rows: 1

   * - Worst point
     - partition's M6 pins
     - M6 to M7
     - M7
     - M7 to M8
     - M8
     - M8 to M9
     - M9
     - into the load point
   * - top VDD (5.77)
     - 3.99
     - 0.06
     - 0.11
     - 0.02
     - 1.35
     - 0.10
     - 0.00
     - 0.13
   * - top VSS (5.50)
     - 3.47
     - 0.06
     - 0.06
     - 0.00
     - 1.62
     - 0.15
     - 0.00
     - 0.14

.. list-table::
   :header-rows: 1

   * - Layout
     - Release 1.1
     - Release 1.2
   * - partition utilization, final
     - 54.8%
     - 54.52%
   * - placed instances (spare cells)
     - 76,078 (none)
     - 76,308 (1,771)
   * - scan chain length, QN to SI, partition and top
     - 6,583 and 7,621 um
     - 5,257 and 6,515 um
   * - top's scan route at SS, worst in and out
     - 405.8 and 422.4 ps (release 1.0's top)
     - 451.1 and 447.5 ps, budget 1,000 ps each way

Not run or left open: the top's power in the idle window; the IR split's via
model was fitted against the solver's pin voltages; the Design
specification's clock-tree figures (Clock distribution) remain release 1.0's
measurement, beside release 1.2's flat skew and offsets above.
