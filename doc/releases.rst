Releases
========

Main builds two products: release 2.3, the derivative for a 300 x 216 um slot
(Design specification, Releases, Release 2.3), whose targets and measured
figures the README gives, and release 2.2 (Release 2.2 below), byte for byte.
This document holds the targets and measured figures of release 2.2 and the
earlier releases and their comparison tables. Releases 1.0 to 1.3 ran
``clk_core`` at 941.1 ps (1.0625 GHz) at SS and releases 2.0 to 2.3 at 888.8 ps
(1.125 GHz). Releases 1.0 to 2.1 are signed off, release 2.2 is not (Release
2.2), and each rebuilds from a commit with an empty build folder:

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Clock at SS
     - Rebuilds with
   * - 1.0
     - 61b268e
     - 941.1 ps (1.0625 GHz)
     - ``git checkout 61b268e`` and ``make signoff``
   * - 1.1
     - 8cd5156
     - 941.1 ps (1.0625 GHz)
     - ``git checkout 8cd5156`` and ``make eco`` (both levels to GDS and
       views), or ``make signoff`` (both releases with their sign-off)
   * - 1.2
     - 289cc6b
     - 941.1 ps (1.0625 GHz)
     - ``make signoff`` at commit 313b9b5, which builds release 1.2 before it
       makes release 1.3's change
   * - 1.3
     - 313b9b5
     - 941.1 ps (1.0625 GHz)
     - ``make signoff`` at commit 313b9b5
   * - 2.0
     - 583556d
     - 888.8 ps (1.125 GHz)
     - ``make signoff`` at commit de7219e, which builds release 2.0 before it
       makes release 2.1's change
   * - 2.1
     - de7219e
     - 888.8 ps (1.125 GHz)
     - ``make signoff`` at commit de7219e
   * - 2.2
     - a682ef0
     - 888.8 ps (1.125 GHz)
     - ``make signoff`` at main, which builds it beside release 2.3, or at
       commit a682ef0
   * - 2.3
     - 3d6b1dd
     - 888.8 ps (1.125 GHz)
     - ``make signoff`` at main (the derivative's levels ``eic_pipe_wide`` and
       ``eic_top_wide``)

The sign-off's lock check compares a checkout with the limits and bench locked
for the current release, which an older commit does not equal: under release
2.3's lock, ``make signoff`` at commit de7219e or 313b9b5 stops at the lock
check. A release is therefore rebuilt from a clone of its commit in a folder
with nothing beside it, where the lock check has nothing to compare and the
commit's own limits and bench are those that were locked when it passed (the
README gives the commands). Release 2.1's rebuild was run once that way and its
layouts and views compared with release 2.1's closing build (runs/r27); the
rebuild of releases 1.2 and 1.3 from commit 313b9b5 was not run again.

Release 1.3's sign-off configurations, ``eic_pipe-eco`` and ``eic_top-eco``,
left main with release 1.3 and rebuild from commit 313b9b5, and release 2.1's
``eic_top-eco`` left main with release 2.2 and rebuilds from commit de7219e.
Setup is at SS (0.63 V, 100 C) and hold at FF, with 5% OCV, 28 ps and 8 ps of
uncertainty and the 10% derate on the SRAMs' typical-only views. Power, IR drop
and SRAM timing rest on the SRAMs' typical-only views and assumed power, so they
are estimates. runs/runs.rst has the records of the runs named below.

Release 2.2
-----------

Release 2.2 (commit a682ef0) is a new implementation of both levels from the RTL
at 888.8 ps with release 2.1's lost-request flag in the top's RTL, on release
2.0's outlines, pins, partitions and floorplan, with clock gates, hold gates
and swaps to RVT that took 4.53 mW of release 2.0's 56.5 mW of standard cells
back (runs/r27). It is not signed off: its top draws 93.96 mW at full load
against its goal of 92.8 mW, which stands open in signoff/pending, and the
check of the hold gates' places that came with release 2.3 finds 63 of its top's gates beyond
their 9.2 um reach (open in signoff/pending too). Its closing run was one
``make signoff`` from a clean checkout of commit a682ef0 with an empty build
folder; main's build equals it byte for byte (``make check_release_2_2``).

.. list-table::
   :header-rows: 1

   * - Target
     - Goal
     - Measured
     - Where
   * - Power at full load, TT (top's sign-off)
     - 92.8 mW at most
     - 93.96 mW, missed (release 2.0 98.49 mW)
     - sign-off goal, signoff/pending
   * - Standard cells of the block, full load
     - 50.8 mW at most
     - 51.97 mW: 4 x 10.01 partition, 11.94 top (release 2.0 56.5 mW)
     - sign-off runs, ``make power_breakdown``
   * - Partition at full load, with its SRAMs
     - about 17.3 mW
     - 17.86 mW (18.32 mW)
     - partition sign-off
   * - Idle power
     - 4.86 mW and 15% at most
     - 2.78 mW, 5.3%
     - ``make idle_power``
   * - Function
     - release 2.1's, cycle for cycle
     - twelve runs' logs equal release 2.1's; gated registers equal their shadows
     - ``make bench_logs``, ``make gate_shadow``
   * - Partition IR drop at full load, VDD and VSS
     - 0.85% each at most
     - 0.49%, 0.60% (0.61%, 0.97%)
     - partition sign-off, ``make ir_layers``
   * - Top IR drop at full load, VDD and VSS; sums
     - 2%; 3%
     - 0.82%, 0.78%; 1.31%, 1.38%
     - top sign-off
   * - Setup at SS: partition, top, flat
     - partition +5 ps, view 888.8 ps at most; positive
     - +23.8 ps (view 867.9 ps), +13.8 ps, +20.0 ps
     - sign-off, ``make flat_timing``
   * - Placed setup at SS: partition, top
     - +28 and +20 ps
     - +53.9, +34.8 ps
     - the flow's placement reports
   * - Hold at FF, both modes: partition, top, flat
     - positive; header inputs +5 ps
     - +11.9, +7.2, +10.9 ps; header inputs +11.3 ps
     - sign-off, ``make header_hold``, ``make flat_timing``
   * - Flat skew at SS and FF
     - 45 and 35 ps at most
     - 21.1, 24.1 ps; partition offsets +0.7 to +3.8 ps at FF
     - ``make flat_timing``
   * - Partition utilization, final
     - 52% +/- 3 points, 49.5% at least
     - 53.16% (50.08% placed)
     - ``make check_floorplan_targets``
   * - Outlines, top pins, partition pins
     - release 2.0's
     - both abstracts equal release 2.0's byte for byte
     - ``make check_abstracts_release``, ``make check_top_pins``
   * - Hold cells, partition and top
     - stated
     - 942 and 73 (release 2.0: 828 and 76), by class in the Design specification
     - ``make hold_cells``
   * - SLVT share
     - 35% at most
     - 0%; 1,109 LVT cells of 73,336
     - ``make check_vt``
   * - Placed instances, SRAMs
     - about 110,000, 29
     - 73,365 (1,771 spares), 29
     - ``make count_instances``
   * - Mutants, coverage
     - 85% and 70%; 90%
     - partition 29 of 30 and 18 of 20; top 30 of 30 and 19 of 20; lines 100% at both, branches 100% and 97.7%
     - sign-off runs

Release 2.2: weaknesses
-----------------------

- The power goal is missed by 1.16 mW. After the levers, the block's standard
  cells go on the header and descriptor pipeline, whose registers load new data
  in every full-load cycle, the port buffers that the plan puts at every
  switching port of both levels, and the clock trees; none of them holds its
  value at full load.
- Setup margins are smaller. The top's fell to +13.8 ps (release 2.1: +18.7
  ps; +23.5 ps in the second build, before the swaps to RVT) and its hold in
  ``shift`` to +7.2 ps. The partition's fell to +23.8 ps (release 2.0: +43.5 ps;
  +31.7 ps in a build with the gates and release 2.0's grid, +26.7 ps in the
  second build). The paths behind each step were not traced one by one.
- The gated registers were not proved equal to release 2.1's by an equivalence
  tool, which gave no answer with the clock gates read as enables. They are
  checked against shadow registers in the twelve runs instead, which covers
  only what those runs exercise.
- The hold gates at the top are placed by a flow step beside their registers,
  and nothing later holds them there. ``make hold_gate_distance`` fails on the
  final top: 63 of the 745 gates that it pairs with a register lie beyond the
  9.2 um bound (up to 23.6 um), 16 take their data through a hold buffer or on
  their other input, and timing repair rebuilt 11 under other names. The gates
  themselves draw about 0.3 mW.
- Both levels carry more hold cells on register paths than release 2.0 (the
  partition 942 against 828) and more clock buffers (117 and 255 against 89
  and 147), from the new gates' branches.
- The partition's output buffers stay, since without them the top's repair
  added more power in buffers on the slower edges than the partition saved.
- Mutants that survive the sign-off's mutants check, as in release 2.0: in the
  partition, bit 24 of a drop counter, which only the 2^24-drop run reaches
  (``make drop_count_bench``, outside the sign-off's short set and in CI), a
  counter index reloaded while idle (equivalent at every port) and a command
  taken during the reset sweep, which the block never delivers; at the top, a
  command index reloaded while idle (equivalent at every port).

Release 2.1
-----------

Bit 32 of the status word is set at the end of every cycle in which one or more
configuration requests are dropped because their pipe's holding registers are
full, and stays set until a status read and clear or ``rst_core_n`` clears it;
release 2.0 returns it as 0 (Interface specification, Commands). Firmware raises
its configuration-loss alarm from it, since the 16-bit drop count wraps. It is a
change of the software interface, and a read and clear lost to ``rst_cpu_n``
loses the flag with the counts (doc/integration.rst). At commit de7219e the change
lives in eco/lost_flag as RTL, model and bench patches and the edits of the top.
Release 2.2 carries it in the top's RTL, bench and model.

.. image:: images/eic_top_eco_lost_flag.png
   :width: 300

The change on release 2.0's top: the seven spare cells of cluster 12 taken into
use (red) and 98 um of new M2 and M3 wire (blue), most of it the two branches
to bit 32 of the response data register at the lower left (``make image-eco
ECO_CHANGE=lost_flag`` at commit de7219e).

Release 2.1 is signed off: one ``make signoff`` from a clean checkout of commit
de7219e, with an empty build folder, built release 2.0 from the RTL and then
release 2.1 on it, and ended in SIGNOFF PASS at ``eic_pipe``, ``eic_top`` and
``eic_top-eco`` with every check in checks/ passing; ``signoff run --release`` then
passed at all three with nothing open (runs/r25_release_2_1_eco.rst). The
figures below come from that run.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification or goal
     - Measured
     - Where
   * - Cells added, removed, resized, moved
     - 0
     - 0, 0, 0, 0
     - frozen check and goals of ``eic_top-eco``
   * - Base layers, placement, clock tree, pins, outline, V3 to V9
     - release 2.0's
     - unchanged; the flop the tree's one new sink, excepted
     - frozen check
   * - Mask layers changed
     - the fewest the connections need
     - M1 (VIA12 landings), V1, M2, V2, M3
     - ``make eco_masks``
   * - Nets rerouted
     - 20 at most, fixed after the trial
     - 18
     - goals of ``eic_top-eco``
   * - Spare cells used
     - the fewest, one flop
     - 7 in cluster 12: NOR2, NAND2, AOI21, OAI21, INV, AO22, SDFHx1
     - the ECO log, ``make count_instances``
   * - Tapped worst path and the flag's set path at the trial, SS
     - +11 ps at least each
     - +21.6 ps and +252.1 ps
     - the ECO's edit stage
   * - Setup at SS, top and flat
     - positive
     - +18.7 ps (release 2.0 +26.2); flat +18.1 ps (+25.9)
     - sign-off, ``make flat_timing``
   * - Hold at FF, both modes, top and flat
     - positive
     - +10.4 ps (+10.3); flat +12.2 ps; new paths +10.6 ps at least
     - sign-off, ``make flat_timing``, ``make eco_paths``
   * - Clock tree
     - one new sink on an existing leaf
     - ``clknet_leaf_21_clk_core``, 31 to 32 sinks, spread 1.0 to 2.6 ps at SS; flat skew 25.1 and 21.8 ps, unchanged
     - the run record
   * - Scan chains
     - one ``clk_core`` chain 1,070 to 1,071 flops
     - chain 33, 1,071
     - the ECO's chain report, ``make scan_shift_sim``
   * - Partition
     - release 2.0's byte for byte
     - 12 of 12 files equal
     - ``make check_eco_partition_release``
   * - Full-load IR drop at the top, placed instances
     - unchanged
     - 0.84% VDD, 0.80% VSS; 72,229
     - sign-off, ``make count_instances``
   * - Bench
     - the flag's cases in the twelve runs, four faults caught
     - ``+test=config`` carries them; 4 of 4 faults caught
     - sign-off bench and faults
   * - Wrap with the flag set
     - 65,536 drops
     - count 0 with bit 32 set
     - ``make drop_count_bench_eco``
   * - Mutants caught, coverage
     - 85% and 70%; 90%
     - 30 of 30 and 19 of 20; 100% lines, 99.1% branches
     - sign-off

Release 2.1: weaknesses
~~~~~~~~~~~~~~~~~~~~~~~

- The tapped drop terms end the top's worst path, which now leaves +18.7 ps at
  SS in sign-off against release 2.0's +26.2 ps.
- The trial estimates the touched nets from their pins' places. It read the
  tapped path within 4 ps of the routed layout, but the path into bit 32 of
  the response data 92 ps optimistic, because its two long branches were
  routed on M2 and M3 only.
- The edits find the drop terms, the count's keep term and the status load by
  their function, and are written for the forms that release 2.0's netlist has
  (pipes 0 to 2's terms true, pipe 3's complemented); on another netlist they
  stop rather than guess.
- The scan link from the flag's flop keeps +10.6 ps of hold at FF in ``shift``
  with the sign-off's extraction, the least of the new paths; no spare hold
  buffer was needed.
- Two of the four faults (a drop in the clear's cycle lost, cleared by
  ``rst_cpu_n``) are caught by one read each, in ``+test=config`` alone, and a
  status clear cut off by ``rst_cpu_n`` is reached only by that run's two
  directed cases.
- The sign-off's mutants are drawn from the whole top, and none is reported on
  the flag, so the four faults are what show that the bench sees it.

Release 2.0
-----------

Release 2.0 is signed off at 888.8 ps: one ``make signoff`` from a clean checkout
of commit 583556d, with an empty build folder, built both levels from the
RTL to GDS and ended in SIGNOFF PASS at ``eic_pipe`` and at ``eic_top``, and every
check in checks/ passed. Then ``signoff run --release`` passed at both levels with
nothing open, and signoff/pending is empty (runs/r24_release_2_0_closing.rst).
The figures below come from that run. Setup is at SS (0.63 V, 100 C) and hold
at FF, with 5% OCV, 28 ps and 8 ps of uncertainty and the 10% derate on the
SRAMs' typical-only views.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Where
   * - Clock, setup at SS
     - 888.8 ps; partition +5 ps at least
     - partition +43.5 ps; top +26.2 ps; flat +25.9 ps
     - sign-off, ``make flat_timing``
   * - Partition timing view, minimum period at SS
     - 888.8 ps at most
     - 843.0 ps (clock slew up to 60 ps)
     - the view's own log, and the top's minimum-period item (+45.8 ps)
   * - Hold at FF, both modes
     - 0 ps or more; top header inputs +5 ps
     - partition +12.3 ps; top +10.3 ps (header inputs of ``u_pipe3``); flat +12.2 ps
     - sign-off, ``make flat_timing``
   * - Header input delay
     - 376 ps
     - met, in the top's slack
     - top sign-off
   * - Descriptor and header output delay
     - 470 ps
     - met, in the top's slack
     - top sign-off
   * - CPU stream, each way
     - 1.8 ns
     - met, in the top's slack
     - top sign-off
   * - Throughput
     - one header a cycle a pipe (1,125 Mpps)
     - 1000 headers per 1000 cycles
     - bench ``+test=workload``
   * - Latency to partition output
     - 8 cycles at most
     - 2 (header), 5 (descriptor)
     - bench, all runs
   * - Latency to block output
     - 13 cycles at most
     - 2 (header), 9 (descriptor)
     - bench, all runs
   * - SLVT share of cells
     - 35% at most
     - 0% (RVT and LVT only)
     - ``make check_vt``
   * - Clock skew through the hierarchy
     - 100 ps; release goal 45 ps at SS, 35 ps at FF
     - 25.1 ps at SS, 21.8 ps at FF
     - ``make flat_timing``
   * - Offset of the levels' mean clock arrivals
     - 25 ps; release goal about 8.5 ps at FF
     - 5.3 ps at SS, 3.6 ps at FF
     - ``make flat_timing``
   * - Idle standard-cell power
     - 15% of full load at most
     - 8.5% (4.86 of 57.05 mW, TT, ``clk_core`` at 888.8 ps)
     - ``make idle_power``
   * - Partition utilization
     - 52% +/- 3 points
     - 53.07% final, spare cells included (50.46% placed)
     - ``make check_floorplan_targets``, ``make check-floorplan-pipe``
   * - Top channel width
     - 12 um at most
     - 11.41 um widest
     - ``make check_floorplan_targets``
   * - Die area
     - 6,607 um2 and 63,305 um2 at most
     - 6,606.5 and 63,304.9 um2
     - sign-off goals
   * - Top pins and outline
     - release 1.2's
     - outline and 4,923 pins equal
     - ``make check_top_pins``
   * - Static IR drop at full load
     - 1% partition, 2% top, 3% a rail
     - partition 0.61% VDD, 0.97% VSS; top 0.84% VDD, 0.80% VSS; sums 1.45% and 1.77%
     - sign-off runs
   * - Placed instances, SRAMs
     - about 110,000, 29
     - 72,229 (66%), 1,771 of them spare cells; 29
     - ``make count_instances``
   * - Spare cells
     - about 1% a partition; the top at a 15 um reach
     - 143 a partition (13 clusters, 1.2% of its cells); 1,199 at the top (109 clusters)
     - ``make count_instances``, ``make check_spares_dont_touch``
   * - Rule report
     - 0 exceptions
     - 0 at both levels
     - ``make check_rules``
   * - Hold cells on scan shift paths
     - 525 a partition, 50 at the top
     - 25 and 13
     - ``make hold_cells``
   * - Mutants caught
     - 85% of all, 70% of control
     - partition 29 of 30 and 18 of 20; top 30 of 30 and 19 of 20
     - sign-off runs
   * - Coverage
     - 90% of lines and branches
     - partition 100% and 100%; top 100% and 99.1%
     - sign-off runs

Power, IR drop and SRAM timing rest on the SRAMs' typical-only views and
assumed power, so they are estimates. runs/r24_release_2_0_closing.rst compares
release 2.0 with release 1.3 figure by figure. No RTL change was needed for the
new clock: the first full pass at 888.8 ps met the placement bar at both levels
(runs/r22_release_2_0_trial.rst), and the clock trees were rebuilt at their
causes (runs/r23_release_2_0_clock_trees.rst).

Release 2.0: weaknesses
~~~~~~~~~~~~~~~~~~~~~~~

- The partition's full-load IR drop on VSS is 0.97% against its 1% share. The
  worst point lies beside the gated tree's leaf buffer ``clkbuf_leaf_30__03027_``,
  and 42% of that drop is on the M1 rail, so a denser clock leaf in that row is
  the first thing to move if the drop must come down.
- The design is far smaller than the specification's estimate: about 9,100
  cells a partition at the largest parser setting (``TAG_POSITIONS`` = 6) against
  about 24,000, and 72,229 placed instances against about 110,000. Nothing was
  added to reach a size (runs/r01_first_synthesis.rst).
- The top's worst setup path, from the FIFO's write pointer into the
  configuration collector's drop counters, is still release 1.2's and leaves
  +26.2 ps, the least of the three timing figures.
- The top holds 109 spare clusters, about twice the plan's estimate, because
  its narrow channels along the die edges, the partitions and the spine's SRAMs
  need their own clusters for a 15 um reach (runs/r17_spare_cells.rst).
- The fast-corner hold check lists the top's header-input misses apart at the
  clock tree and global routing stages, since the top never repairs those nets
  and only its detailed routing stage balances the trees on extracted wires.
- Mutants that survive the sign-off's mutants check: in the partition, bit 24
  of a drop counter, which only the 2^24-drop run reaches (``make
  drop_count_bench``, outside the sign-off's short set and in CI), a counter
  index reloaded while idle (equivalent at every port) and a command taken
  during the reset sweep, which the block never delivers; at the top, a
  command index reloaded while idle (equivalent at every port).
- None of the sign-off's mutants falls on the Ingress_E-CID condition or on
  bit 15, so the partition's three faults (``tests/cases/ingress_ecid_ignored.patch``,
  ``tests/cases/ecid_exemption_ignored.patch`` and
  ``tests/cases/ecid_exemption_always.patch``) are what show that the bench sees
  them. The sign-off's bench takes twelve runs, so ``+test=ingress_ecid`` takes
  the place of the third random seed and ``+test=ecid_exempt`` that of the second.
- The model lets a frame see the old context entry until the bench reads the
  write's response, a little longer than the pipe does; only ``ecid_exempt``'s
  write section pins the slot in which a write of bit 15 takes effect.
- The Liberty views leave out path exceptions with ``-through`` or ``-to``, so
  resets and scan ports carry ordinary arcs there (runs/r06_top_views.rst).
- The top's IR analysis lumps each partition's load on its supply pins and
  stops there, and current density is not checked, since ASAP7's LEF gives no
  limits. ASAP7 has no antenna rules, so the antenna check does not apply.

Release 1.3
-----------

Release 1.3 (commit 313b9b5) makes release 1.1's Ingress_E-CID rule switchable
per context: bit 15 of a context's flags permits a nonzero Ingress_E-CID. The
change takes two spare cells of release 1.2's partition and ten of its nets, on
M1 to M3, V1 and V2, and leaves every base layer and the top's own layout as
release 1.2 has them.

Release 1.3: targets and results
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 is signed off: one ``make signoff`` from a clean checkout of commit
313b9b5, with an empty build folder, built release 1.2 from the RTL to GDS,
made release 1.3's change on it, ended in SIGNOFF PASS at ``eic_pipe``,
``eic_top``, ``eic_pipe-eco`` and ``eic_top-eco``, and every check in checks/
passed on both releases' layouts (runs/r21_release_1_3_eco.rst). Then
``signoff run --release`` passed at ``eic_pipe-eco`` and ``eic_top-eco`` with
nothing open. The figures below come from that run. The Interface
specification gives the rule (Drop reasons, Tables), and the Design
specification gives the method, the fixed layer range and the goals (Releases,
Release 1.3).

.. image:: images/eic_pipe_eco_ecid_exempt.png
   :alt: Release 1.3's change in the partition
   :width: 360px

The change's area of the partition: the two used spares in red and the new
wires in blue (``make image-eco`` at commit 313b9b5). The SRAMs on the left are
empty in the GDS.

.. list-table::
   :header-rows: 1

   * - Target
     - Goal
     - Release 1.3
     - Where
   * - Cells added, removed, resized, moved
     - 0 each
     - 0, 0, 0, 0
     - frozen check and goals of ``eic_pipe-eco``
   * - Base layers, placement, clock tree, ports, pins, pin order, outline
     - unchanged
     - unchanged
     - frozen check
   * - Layers V3 and M4 to M9 with their vias
     - unchanged
     - unchanged
     - frozen check
   * - Mask layers changed
     - M1 to M3, V1, V2 at most
     - M1, V1, M2, V2, M3
     - the ECO's splice
   * - Nets rerouted
     - 21 at most
     - 10
     - goals of ``eic_pipe-eco``
   * - Spare cells used
     - the fewest that the change needs
     - 2: ``spare_c04_mux`` and ``spare_c11_mux`` (AO22x1)
     - the ECO's log
   * - Setup at SS, hold at FF, both modes
     - positive
     - partition +52.7 and +10.2 ps; top +45.2 and +1.2 ps; flat +36.3 and +8.4
       ps
     - sign-off, ``make flat_timing``
   * - The change's path at SS, index to counter bypass
     - positive
     - +36.3 ps (flow extraction); the sign-off's worst path into that register
       is +56.6 ps
     - the ECO's reports, sign-off
   * - Full-load IR drop
     - unchanged
     - partition 0.53% VDD, 0.63% VSS; top 0.82% VDD, 0.79% VSS
     - sign-off runs
   * - Partition utilization
     - unchanged
     - 54.52%, the two used spares (0.3 um2) counted as logic
     - ``make checks-eco``
   * - Placed instances
     - unchanged
     - 76,308, 1,763 of them unused spares and 8 used ones (two in each
       partition)
     - ``make checks-eco``
   * - Gate-level simulation
     - every run
     - 24 of 24 at the partition, ``ecid_exempt`` on the changed netlist
       included
     - sign-off
   * - LVS and rules
     - clean
     - 0 opens, 0 shorts, 0 cell differences; DRC deck clean
     - sign-off
   * - Mutants caught
     - 26 of 30, 14 of 20
     - partition 29 and 18; top 30 and 19
     - sign-off runs
   * - Coverage
     - 90% of lines and branches
     - partition 100% and 100%; top 100% and 99.1%
     - sign-off runs

Software must write bit 15 of every context's flags as 0 unless the exemption
is wanted. Up to release 1.2 the bit was an opaque flag copied to the
descriptor, so this is a change of the software interface (Integration notes,
Configuration from the CPU).

Release 1.3 against release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Partition setup at SS, hold at FF (func and shift)
     - +52.7 ps, +10.1 ps
     - +52.7 ps, +10.2 ps
   * - Top setup at SS, hold at FF (func and shift)
     - +45.2 ps, +1.2 ps
     - +45.2 ps, +1.2 ps
   * - Flat setup at SS, hold at FF (func)
     - +43.3 ps, +8.4 ps
     - +36.3 ps (the change's path), +8.4 ps
   * - The change's path at SS, through the match gate
     - +325.7 ps
     - +36.3 ps
   * - Hold at FF through the match gate
     - +101.0 ps
     - +128.3 ps
   * - Flat skew at SS and FF
     - 63.3 and 54.3 ps
     - the same
   * - Cells added, removed, resized, moved; nets rerouted
     -
     - 0, 0, 0, 0; 10
   * - IR drop at full load, partition and top (VDD, VSS)
     - 0.53%, 0.63%; 0.82%, 0.79%
     - the same
   * - Partition power at TT, full load; idle over full load
     - 18.04 mW; 8.9%
     - 18.04 mW; 8.8%
   * - Partition utilization, final
     - 54.52%
     - 54.52%
   * - Placed instances (unused spares)
     - 76,308 (1,771)
     - 76,308 (1,763)

The change's path figures come from the ECO's own extraction, which reads about
20 ps less slack on the new M2 and M3 wires than the sign-off command's. The
sign-off's worst setup of the partition is still release 1.2's counter path.
runs/r21_release_1_3_eco.rst gives the attempts that set the change's shape,
its paths before and after, the nets it rewired and the layers it changed.

Sign-off status of releases 1.2 and 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Open
   * - ``eic_pipe`` (1.2)
     - SIGNOFF PASS, 30 checks
     - none
   * - ``eic_top`` (1.2)
     - SIGNOFF PASS, 30 checks
     - none
   * - ``eic_pipe-eco`` (1.3)
     - SIGNOFF PASS, 31 checks
     - none
   * - ``eic_top-eco`` (1.3)
     - SIGNOFF PASS, 30 checks
     - none

Release 1.3 is commit 313b9b5, the commit of its closing run. On that run's
checkout and build, ``signoff run --release`` passed at ``eic_pipe-eco`` and at
``eic_top-eco`` with nothing open (runs/r21_release_1_3_eco.rst), and
signoff/pending was empty. At that commit ``make handoff`` writes the views of
releases 1.2 and 1.3 into build/handoff/release-1.2/ and
build/handoff/release-1.3/. Release 1.3's partition views come from the changed
partition, and its top views from release 1.2's top with the changed
partition's views and GDS.

Release 1.2
-----------

Release 1.2 is a new implementation of both levels from the RTL, with release
1.1's Ingress_E-CID rule in the RTL, the scan chains stitched again along the
clock tree, each SRAM's power counted once at full load, and spare cells.

Release 1.2: targets and results
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 is commit 289cc6b and rebuilds from it with ``git checkout
289cc6b`` and ``make signoff``. It also rebuilds from commit 313b9b5, whose
``make signoff`` builds the same layouts before it makes release 1.3's change:
the closing run of release 1.3 gave DEFs, netlists and GDS equal to release
1.2's byte for byte (runs/r21_release_1_3_eco.rst). Release 1.2 is signed off:
one ``make signoff`` from a clean checkout of commit 289cc6b, with an empty
build folder, built both levels from the RTL to GDS and ended in SIGNOFF PASS
at ``eic_pipe`` and at ``eic_top``, and every check in checks/ passed
(runs/r19_release_1_2_closing.rst). All figures come from that run unless the
last column names another.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Where
   * - Clock, setup at SS
     - 941.1 ps
     - partition +52.7 ps; top +45.2 ps; flat +43.3 ps
     - sign-off, ``make flat_timing``
   * - Hold at FF
     - 0 ps or more
     - partition +10.1 ps; top +1.2 ps; flat +8.4 ps (func and shift)
     - as above
   * - Header input delay
     - 376 ps
     - met, in the top's slack
     - top sign-off
   * - Descriptor and header output delay
     - 470 ps
     - met, in the top's slack
     - top sign-off
   * - CPU stream, each way
     - 1.8 ns
     - met, in the top's slack
     - top sign-off
   * - Throughput
     - one header a cycle a pipe
     - 1000 headers per 1000 cycles
     - bench ``+test=workload``
   * - Latency to partition output
     - 8 cycles at most
     - 2 (header), 5 (descriptor)
     - bench, all runs
   * - Latency to block output
     - 13 cycles at most
     - 2 (header), 9 (descriptor)
     - bench, all runs
   * - SLVT share of cells
     - 35% at most
     - 0%
     - ``make check_vt``
   * - Clock skew through the hierarchy
     - 100 ps at most
     - 63.3 ps at SS, 54.3 ps at FF
     - ``make flat_timing``
   * - Offset of the levels' mean clock arrivals
     - 25 ps at most
     - 8.6 ps at SS, 12.5 ps at FF
     - ``make flat_timing``
   * - Idle standard-cell power
     - 15% of full load at most
     - 8.9% (4.88 of 55.11 mW, TT)
     - ``make idle_power``
   * - Partition utilization
     - 52%
     - 54.52% on the final layout, spare cells included (50.27% placed)
     - ``make check_floorplan_targets``
   * - Top channel width
     - 12 um at most
     - 11.41 um widest
     - ``make check_floorplan_targets``
   * - Die area
     - 6,607 um2 and 63,305 um2 at most
     - 6,606.5 and 63,304.9 um2
     - sign-off goals
   * - Static IR drop at full load
     - 1% partition, 2% top, 3% a rail
     - partition 0.53% VDD, 0.63% VSS; top 0.82% VDD, 0.79% VSS; sums 1.35% and
       1.42%
     - sign-off runs
   * - Placed instances, SRAMs
     - about 110,000, 29
     - 76,308 (69%), 1,771 of them spare cells; 29
     - ``make count_instances``
   * - Rule report
     - 0 exceptions
     - 0 at both levels
     - ``make check_rules``
   * - Hold cells on scan shift paths
     - 525 a partition, 50 at the top
     - 34 and 23
     - ``make hold_cells``
   * - Mutants caught
     - 26 of 30, 14 of 20
     - partition 29 and 18; top 30 and 19
     - sign-off runs
   * - Coverage
     - 90% of lines and branches
     - partition 100% and 100%; top 100% and 99.1%
     - sign-off runs

Release 1.2 against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Partition setup at SS, hold at FF (func and shift)
     - +32.1 ps, +13.0 ps
     - +52.7 ps, +10.1 ps
   * - Top setup at SS, hold at FF (func and shift)
     - +24.7 ps, +11.6 ps
     - +45.2 ps, +1.2 ps
   * - Flat setup at SS, hold at FF (func, shift)
     - +27.5, +12.4, +10.5 ps
     - +43.3, +8.4, +8.4 ps
   * - Hold cells, partition (scan shift among them)
     - 2,386 (1,073), 160.2 um2
     - 1,693 (34), 122.3 um2
   * - Hold cells, top (scan shift among them)
     - 164 (99)
     - 84 (23)
   * - Scan chain length, QN to SI, partition and top
     - 6,583 and 7,621 um
     - 5,257 and 6,515 um
   * - Partition standard-cell area (sign-off)
     - 1,912.4 um2
     - 1,903.0 um2, 17.1 of it spare cells
   * - Partition power, TT
     - 30.3 mW, whole run, SRAMs about three times
     - 18.04 mW, full load, SRAMs once
   * - Idle over full load, standard cells
     - 8.7% (4.83 of 55.26 mW)
     - 8.9% (4.88 of 55.11 mW)
   * - IR drop, partition and top (VDD, VSS)
     - 0.31%; 1.38%, 1.30% (whole run)
     - 0.53%, 0.63%; 0.82%, 0.79% (full load)
   * - Partition utilization, final
     - 54.8%
     - 54.52%
   * - Placed instances (spare cells)
     - 76,078 (none)
     - 76,308 (1,771)

runs/r19_release_1_2_closing.rst splits the standard-cell area into the
Ingress_E-CID logic, the recovered scan links and the spare cells, and gives
the IR drop by layer.

Release 1.1
-----------

Release 1.1 is commit 8cd5156 and rebuilds from it with ``git checkout
8cd5156`` and ``make eco`` (both levels to GDS and views), or ``make signoff``
(both releases with their sign-off). From a fresh clone with an empty ``HOME``
and no build folder, ``make route-eco`` took 55 s and ``make eco`` 3 min 14 s,
both with exit 0, and their DEFs and the top's GDS equal the closing build's
byte for byte (runs/r14_release_1_2_sources.rst). The paths below are those of
that commit.

From release 1.1 an E-tagged frame whose 20-bit Ingress_E-CID is not zero fails
the ingress check with reason 5, as a GRP or E-CID mismatch does (Interface
specification, Drop reasons). Nothing else changes at the ports. The change was
made as an ECO on release 1.0's routed partition, which make rebuilds
unchanged: the RTL and bench changes are patches in eco/ecid/ that make applies
to a copy, ``flow/eco.tcl`` brings the new logic into the routed database, and
each level has its own sign-off configuration (``eic_pipe-eco``,
``eic_top-eco``) with the same locked limits (runs/r11_release_1_1_eco.rst).
The partition's holds it to release 1.0's routed layout by a frozen table and
to goals on the ECO's size. The top has no ECO: its RTL, netlist and layout are
release 1.0's, so its configuration has no frozen table and no goals on cells
or nets changed, and ``make check_eco_top_unchanged`` is its own target for
this release, which fails unless its DEF equals release 1.0's byte for byte
(runs/r13_release_1_1_top_signoff.rst). The release has no spare cells, so the
ECO changes the base layers.

.. image:: images/eic_pipe_eco.png
   :alt: Cells added by the ECO
   :width: 120px

The cells that the ECO added to the partition (``make image-eco`` at commit
8cd5156).

Release 1.1 against release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Partition setup at SS, hold at FF
     - +32.1 ps, +13.0 ps
     - +32.1 ps, +13.0 ps
   * - Top setup at SS, hold at FF
     - +24.7 ps, +11.6 ps
     - +24.7 ps, +11.6 ps
   * - Flat setup at SS, hold at FF (func, shift)
     - +27.5, +12.4, +10.5 ps
     - +27.5, +12.4, +10.5 ps
   * - Partition cells added, removed, resized, moved
     -
     - 45, 0, 0, 0 (goals 54, 0, 0, 0)
   * - Partition nets rerouted
     -
     - 159 (goal 180)
   * - Top cells and nets changed
     -
     - none; its DEF equals release 1.0's
   * - Partition utilization, final
     - 54.6%
     - 54.8%
   * - Partition power at TT, IR drop
     - 30.3 mW, 0.31%
     - 30.3 mW, 0.31%
   * - Top IR drop
     - 1.38% VDD, 1.30% VSS
     - 1.38% VDD, 1.30% VSS
   * - Placed instances
     - 75,898
     - 76,078
   * - Mutants caught, partition and top
     - 29/30 and 18/20; 30/30 and 19/20
     - the same
   * - Throughput, latency
     - 1000 headers per 1000 cycles, 2 and 9 cycles
     - the same

One ``make signoff`` from a clean checkout of commit 8cd5156, with an empty
build folder, built both releases to GDS, ran the sign-off command on all four
configurations and the checks in checks/ on both releases' layouts, and ended
with exit 0 in 82 minutes: SIGNOFF PASS at ``eic_pipe``, ``eic_top``,
``eic_pipe-eco`` and ``eic_top-eco``, and every check passed on both releases,
``make check_eco_top_unchanged`` included
(runs/r13_release_1_1_top_signoff.rst). Its layouts are those of the closing
run of commit 1e1093c (runs/r11_release_1_1_eco.rst): DEFs, netlists, views and
the top's GDS byte for byte, and the partition's GDS record for record but for
the stream's time stamps. The figures of release 1.1 above come from both runs.

Release 1.0
-----------

Release 1.0: targets and results
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 is commit 61b268e and rebuilds from it with ``git checkout
61b268e`` and ``make signoff``. It is signed off: one ``make signoff`` from a
clean checkout of commit 61b268e, with an empty build folder, built both levels
from the RTL to GDS and ended in SIGNOFF PASS at ``eic_pipe`` and at
``eic_top``, and every check in checks/ passed (runs/r10_closing_signoff.rst).
All figures come from that run unless the last column names another.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Where
   * - Clock, setup at SS
     - 941.1 ps
     - partition +32.1 ps; top +24.7 ps; flat +27.5 ps
     - sign-off, ``make flat_timing``
   * - Hold at FF
     - 0 ps or more
     - partition +13.0 ps; top +11.6 ps; flat +12.4 ps (func), +10.5 ps (shift)
     - as above
   * - Header input delay
     - 376 ps
     - met, in the top's slack
     - top sign-off
   * - Descriptor and header output delay
     - 470 ps
     - met, in the top's slack
     - top sign-off
   * - CPU stream, each way
     - 1.8 ns
     - met, in the top's slack
     - top sign-off
   * - Throughput
     - one header a cycle a pipe
     - 1000 headers per 1000 cycles
     - bench ``+test=workload``
   * - Latency to partition output
     - 8 cycles at most
     - 2 (header), 5 (descriptor)
     - bench, all runs
   * - Latency to block output
     - 13 cycles at most
     - 2 (header), 9 (descriptor)
     - bench, all runs
   * - SLVT share of cells
     - 35% at most
     - 0%
     - ``make check_vt``
   * - Clock skew through the hierarchy
     - 100 ps at most
     - 43.7 ps at SS, 27.7 ps at FF
     - ``make flat_timing``
   * - Offset of the levels' mean clock arrivals
     - 25 ps at most
     - 2.5 ps at SS, 8.4 ps at FF
     - ``make flat_timing``
   * - Idle standard-cell power
     - 15% of full load at most
     - 8.7% (4.83 of 55.26 mW, TT)
     - ``make idle_power``
   * - Partition utilization
     - 52%
     - 54.6% on the final layout (49.4% placed)
     - ``make check_floorplan_targets``
   * - Top channel width
     - 12 um at most
     - 11.41 um widest
     - ``make check_floorplan_targets``
   * - Die area
     - 6,607 um2 and 63,305 um2 at most
     - 6,606.5 and 63,304.9 um2
     - sign-off goals
   * - Static IR drop
     - 1% partition, 2% top, 3% a rail
     - partition 0.31%; top 1.38% VDD, 1.30% VSS, fed at the assumed bumps
     - sign-off runs
   * - Placed instances, SRAMs
     - about 110,000, 29
     - 75,898 (69%), 29
     - ``make count_instances``
   * - Rule report
     - 0 exceptions
     - 0 at both levels
     - ``make check_rules``
   * - Mutants caught
     - 26 of 30, 14 of 20
     - partition 29 and 18; top 30 and 19
     - sign-off runs
   * - Coverage
     - 90% of lines and branches
     - partition 100% and 100%; top 100% and 99.1%
     - sign-off runs

