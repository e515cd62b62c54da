Integration notes
=================

The E-tag ingress classifier (``eic_top``) is a hard block that serves four 400G
ingress pipes. It takes header beats from the ingress front end on its west and
east edges, returns the realigned headers on the same edges and hands one
descriptor for each header to the forwarding pipeline on its south edge. Its
configuration arrives in-band on the header stream, and its responses leave on a
64-bit AXI4-Stream to the CPU port complex on its north edge. The chip carries
two such blocks.

The block is 228.744 x 276.750 um. The outline is derived from the measured cell
area and is fixed at RTL freeze. Each partition parses six tag positions after
the source MAC address (``TAG_POSITIONS`` is 6, the largest of the accepted 4 to
6), and the Interface specification gives what each tag stack yields in section
Header parsing.

These notes describe release 2.2, which runs ``clk_core`` at 1.125 GHz
(888.8 ps), as releases 2.0 and 2.1 do, where releases 1.0 to 1.3 ran 1.0625 GHz
(941.1 ps). Release 2.2 is a new implementation of both levels whose RTL holds
release 2.1's function: release 1.3's bit 15 of a context's flags, which permits
a nonzero Ingress_E-CID, and release 2.1's lost-request flag at bit 32 of the
status word. Its pins, port names, outline, floorplan, port budgets at the
block's edge and list of hand-off views are release 2.0's, so it takes release
2.0's place in the chip's floorplan. It draws less power at full load than
release 2.0 (Power) and its partitions have a different power grid inside, which
the abstracts do not show. Release 2.1 made the flag as a metal-only change of
release 2.0's top (runs/r25), release 1.3 made bit 15 as a metal-only change of
release 1.2's partition (runs/r21), and release 1.2 is a new implementation of
both levels with the Ingress_E-CID condition in the RTL, the scan chains
stitched again along the clock tree, spare cells, and power counted at full
load with each SRAM at its assumed figure (runs/r19). Releases 2.0 and 2.1
rebuild from commit de7219e and releases 1.2 and 1.3 from commit 313b9b5.
Figures measured on the final layouts name the release and the run that
measured them, and those of releases 1.0 to 1.3 were measured at 941.1 ps.
Power and IR drop rest on the kit's typical-only SRAM views and on assumed SRAM
power, so they remain estimates. Ports and the command set are specified in the
Interface specification, and the floorplan and budgets are derived in the
Design specification.

The derivative of release 2.3
-----------------------------

Release 2.3 is the same block for a chip whose floorplan gives it a slot of at
most 300 x 216 um. Its levels are ``eic_pipe_wide`` and ``eic_top_wide``, with
release 2.2's RTL, function, port names, clocks, modes, port budgets and
hand-off views, and everything in these notes holds for it except the outline,
the pin positions, the reserved M6 tracks over the partitions and the figures
measured on its layouts, which this section gives. Its outlines and floorplans
are derived in the Design specification, section Release 2.3.

The block is 292.896 x 216.000 um (63,265.5 um2). The partitions are 66.204 x
99.360 um, the west ones at x 5.760 um (R0) and the east ones at x 220.608 um
(mirrored), the south ones at y 5.760 um and the north ones at y 111.168 um, so
each reserved M6 track over a partition lies at its origin plus 0.016 + 0.256k
um, k = 0 to 388. The M7 reserved tracks are release 2.2's, at x = 0.016 +
0.256k um over the whole die, k = 0 to 1,144. Each header input is on M4 and its
output on the M6 track just below it, at most 0.048 um apart. Pins are 0.084 um
long, 0.024 um wide on M4 and M5 and 0.032 um wide on M6, flush with the die
edge. The block has 4,921 signal pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer and pitch
     - Position (um)
     - Pins
   * - west
     - ``hdr_in0``; ``hdr_out0``
     - M4, at least 0.096 um; M6, 0.128 um or more
     - y 124.860 to 196.908; y 124.816 to 196.880
     - 545; 513
   * - west
     - ``hdr_in1``; ``hdr_out1``
     - M4; M6, as above
     - y 19.452 to 91.500; y 19.408 to 91.472
     - 545; 513
   * - east
     - ``hdr_in2``, ``hdr_out2``; ``hdr_in3``, ``hdr_out3``
     - as on the west edge
     - as ``hdr_in0`` and ``hdr_out0``; as ``hdr_in1`` and ``hdr_out1``
     - 2 x 1,058
   * - south
     - ``desc_out0``, ``desc_out1``, ``desc_out3``, ``desc_out2``, from west to
       east
     - M5, 0.144 um
     - x 107.340 to 185.532
     - 4 x 136 = 544
   * - north
     - scan chains 0 to 15, ``scan_en``, ``test_mode``, ``rst_core_n``,
       ``clk_core``, scan chains 32 to 35, ``clk_cpu``, ``rst_cpu_n``, the CPU
       stream, scan chains 16 to 31, from west to east
     - M5, 0.384 um
     - x 118.812 to 174.108, at y 215.958
     - 145

The north edge keeps release 2.2's order and pitch, shifted 32.064 um east:
``clk_core`` at x 132.252, ``clk_cpu`` at 135.708 and ``cpu_tdata[0]`` to
``cpu_tdata[63]`` at 137.628 to 161.820 um. The supply pins are the M9 straps,
1.6 um wide at 5.4 um pitch across the die height, and the top's IR drop is fed
at 270 VDD and 180 VSS points under the assumed bump array on the new die
(signoff/eic_top_wide.sources.toml).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Functional
     - Scan shift
     - Notes
   * - ``clk_core``
     - 1.125 GHz (888.8 ps); 1.0625 GHz (941.1 ps) in releases 1.0 to 1.3
     - 100 MHz
     - headers, descriptors and tables
   * - ``clk_cpu``
     - 250 MHz (4 ns), asynchronous to ``clk_core``
     - 100 MHz
     - the response stream only

Clock uncertainty is 28 ps for setup and 8 ps for hold. In scan shift the tester
runs both clocks in step.

Both resets are active low and asynchronous. Each clock domain synchronizes both
resets itself, so they may be asserted and released in any order and at any
time. ``test_mode`` and ``scan_en`` must be 0 in functional operation, because
``test_mode`` at 1 bypasses the reset synchronizers.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - After assertion
     - Recovery after release
   * - ``rst_core_n``
     - 20 ns and 15 ``clk_core`` periods, with both clocks running
     - Counting the first ``clk_core`` edge after the fall as edge 1, every
       ``hdr_out*_valid`` and ``desc_out*_valid`` is 0 from edge 6 on. A
       response already held whole in the CPU stream's output registers is
       still sent.
     - Headers are accepted from edge 262 on, where edge 0 is the first
       ``clk_core`` edge that samples the pin high (232.9 ns after edge 0 at
       1.125 GHz), and are ignored before it.
   * - ``rst_cpu_n``
     - 20 ns and 15 ``clk_core`` periods, with both clocks running
     - ``cpu_tvalid`` is 0 from the fourth ``clk_cpu`` edge after the fall, and
       the active command ends without a response. Headers keep flowing. The
       CPU port complex must be reset with ``rst_cpu_n``, since a response
       offered when ``rst_cpu_n`` falls can be cut after its first beat.
     - No response is sent before the fourth ``clk_cpu`` edge after the rise,
       at most 16 ns after it.

The front end must hold back headers until edge 262 after a core reset. The
forwarding pipeline must be reset with ``rst_core_n``, because headers that it
already holds have no descriptor after a core reset.

Either reset cancels all outstanding commands. After a reset the CPU counts no
command outstanding and sends again any write that it has no response for, since
a cancelled write may have reached some pipes and not others. After a core reset
all contexts are not valid and all counters are 0, while the attribute tables
keep their contents. Software must write an attribute entry before a context
names it, which after power-up means before the context that names it is
written.

Clock latency and skew
----------------------

The port budgets count from the block's mean clock arrival, so the chip's clock
trees must be balanced to the block's mean insertion delay at its clock pins.
Inside the block the ``clk_cpu`` tree is delayed to the insertion of the
``clk_core`` tree, so both pins take about the same latency. The table gives
release 2.0's final layouts (release 2.0's closing build, runs/r24). The mean is
the top's sign-off figure over its own registers, from which the port budgets
below count. The skew is that of flat timing over every register of the clock,
the partitions' included, with the SRAMs' clock pins counted and clock gates
left out. Flat timing runs at SS and FF only, so TT has no skew.

.. list-table::
   :header-rows: 1

   * - Pin
     - Corner
     - Mean at the top's registers (ps)
     - Skew, flat (ps)
   * - ``clk_core`` (13,821 registers flat)
     - SS
     - 428.8
     - 25.1
   * - ``clk_core``
     - TT
     - 306.6
     - not measured
   * - ``clk_core``
     - FF
     - 237.0
     - 21.8
   * - ``clk_cpu`` (163 registers)
     - SS
     - 429.4
     - 12.4
   * - ``clk_cpu``
     - TT
     - 298.4
     - not measured
   * - ``clk_cpu``
     - FF
     - 224.3
     - 5.2

Flat timing put the spine's mean arrival on ``clk_core`` at 430.2 ps at SS and
237.2 ps at FF, with each partition's mean within 5.3 ps of it at SS and 3.6 ps
at FF. Release 1.2's flat skew on ``clk_core`` was 63.3 ps at SS and 54.3 ps at
FF (runs/r19). The Design specification gives the trees and each level's
figures in section Clock distribution, and release 2.0's skew goals in section
Releases, Release 2.0.

Port budgets
------------

Each group is timed against the clock named, with an input or output delay
outside the block between the minimum and the maximum. A minimum of 0 means that
the block holds its outputs until the reference edge and needs its inputs held
until that edge. The driver and load stand for an adjacent block's buffer and
its wire.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Delay outside the block
     - Minimum
     - Maximum
     - Left inside the block
     - Driver or load
   * - ``hdr_in<p>_*``
     - ``clk_core``
     - input
     - 0
     - 376 ps
     - 484.8 ps, less setup
     - ``BUFx4_ASAP7_75t_R``
   * - ``hdr_out<p>_*``, ``desc_out<p>_*``
     - ``clk_core``
     - output
     - 0
     - 470 ps
     - 390.8 ps
     - 5 fF
   * - ``cpu_tready``
     - ``clk_cpu``
     - input
     - 0
     - 1.8 ns
     - 2.17 ns
     - ``BUFx4_ASAP7_75t_R``
   * - ``cpu_tvalid``, ``cpu_tdata``, ``cpu_tlast``
     - ``clk_cpu``
     - output
     - 0
     - 1.8 ns
     - 2.17 ns
     - 5 fF
   * - ``scan_in[0]`` to ``scan_in[34]``
     - ``clk_core``
     - input
     - 0
     - 470 ps
     - 9.5 ns in scan shift
     - ``BUFx4_ASAP7_75t_R``
   * - ``scan_out[0]`` to ``scan_out[34]``
     - ``clk_core``
     - output
     - 0
     - 470 ps
     - 9.5 ns in scan shift
     - 5 fF
   * - ``scan_in[35]``, ``scan_out[35]``
     - ``clk_cpu``
     - input, output
     - 0
     - 470 ps
     - 9.5 ns in scan shift
     - ``BUFx4_ASAP7_75t_R``, 5 fF
   * - ``rst_core_n``, ``rst_cpu_n`` in scan shift
     - both
     - input
     - 0
     - 470 ps
     - 9.5 ns
     - ``BUFx4_ASAP7_75t_R``
   * - ``scan_en``, ``test_mode``
     - ``clk_core``
     - input
     - 0
     - 470 ps
     - held constant in each mode
     - ``BUFx4_ASAP7_75t_R``

The delays outside the block are those of releases 1.0 to 1.3. The time left
inside is taken at 888.8 ps less 28 ps of uncertainty, where 941.1 ps left 537
ps and 443 ps (Design specification, Timing budgets).

In functional operation the resets are asynchronous. The block bounds the path
from each reset pin to its first synchronizer stages to one ``clk_core`` period
(888.8 ps), and the chip's reset needs no timing to the block's clocks. The
scan pins carry data only while they shift, so at the functional clock rate only
their hold is timed. In scan shift the header, descriptor and CPU stream ports
keep their functional budgets.

The header leaves the block two edges after it enters, and the descriptor nine
edges after. Each header gives exactly one descriptor, in order, and the
forwarding pipeline pairs them by order. A configuration packet is forwarded
too, and its descriptor carries the drop flag with reason 7.

Pins
----

Positions are pin centres in um from the block's lower-left corner. Every pin is
0.084 um long and 0.024 um wide and ends flush with the die edge. The block has
4,921 signal pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer and pitch
     - Position
     - Pins
   * - west
     - ``hdr_in0``, ``hdr_out0``
     - M4, 0.096 um
     - y 155.196 to 256.668
     - 1,058
   * - west
     - ``hdr_in1``, ``hdr_out1``
     - M4, 0.096 um
     - y 19.836 to 121.308
     - 1,058
   * - east
     - ``hdr_in2``, ``hdr_out2``
     - M4, 0.096 um
     - y 155.196 to 256.668
     - 1,058
   * - east
     - ``hdr_in3``, ``hdr_out3``
     - M4, 0.096 um
     - y 19.836 to 121.308
     - 1,058
   * - south
     - ``desc_out0``, ``desc_out1``, ``desc_out3``, ``desc_out2``, from west to
       east
     - M5, 0.144 um
     - x 75.276 to 153.468
     - 4 x 136 = 544
   * - north
     - scan chains 0 to 15, ``scan_en``, ``test_mode``, ``rst_core_n``,
       ``clk_core``, scan chains 32 to 35, ``clk_cpu``, ``rst_cpu_n``, the CPU
       stream, scan chains 16 to 31, from west to east
     - M5, 0.384 um
     - x 86.748 to 142.044
     - 72 scan, 6 clock, reset and test, 67 stream, 145 in all

Header pins are ordered by byte index along their edge, byte 0 at the north end,
with each input bit just north of its output bit. The valid, length and port
pins stand north of byte 0. Each pipe's header pins face the outer edge of its
partition across a channel of about 6 um, on the same M4 tracks as the
partition's own pins, and the front end and the forwarding pipeline of that pipe
are best placed beside them. Each descriptor group starts with its valid pin,
and the two pins of a scan chain (``scan_in`` then ``scan_out``) stand side by
side. The single pins of the north edge stand at these positions, all at y
276.708.

.. list-table::
   :header-rows: 1

   * - Pin
     - x (um)
   * - ``scan_en``
     - 99.036
   * - ``test_mode``
     - 99.420
   * - ``rst_core_n``
     - 99.804
   * - ``clk_core``
     - 100.188
   * - ``clk_cpu``
     - 103.644
   * - ``rst_cpu_n``
     - 104.028
   * - ``cpu_tready``
     - 104.412
   * - ``cpu_tvalid``
     - 104.796
   * - ``cpu_tlast``
     - 105.180
   * - ``cpu_tdata[0]`` to ``cpu_tdata[63]``
     - 105.564 to 129.756

Reserved tracks and routing
---------------------------

The block routes on M1 to M7, and its partitions on M1 to M6. One M7 track in
four over the whole block and one M6 track in four over each partition are kept
empty for the chip's buses, one reserved track in each 0.256 um. Their positions
follow the kit's M6 and M7 track grids, on which the origins of the block and of
its partitions lie. Only these tracks are free for chip wiring over the block.

.. list-table::
   :header-rows: 1

   * - Layer
     - Reserved tracks (um from the block's lower-left corner)
     - Extent
   * - M7, vertical
     - x = 0.016 + 0.256k, k = 0 to 893
     - the whole die height
   * - M6, horizontal, over ``u_pipe1`` and ``u_pipe3``
     - y = 5.776 + 0.256k, k = 0 to 506
     - each partition's width
   * - M6, horizontal, over ``u_pipe0`` and ``u_pipe2``
     - y = 141.136 + 0.256k, k = 0 to 506
     - each partition's width

The kit allows no width between the minimum (0.032 um) and 0.16 um on these
layers, and a wider wire needs 0.072 um of spacing. A chip bus on the reserved
tracks must therefore use minimum-width wires.

Power
-----

The block has one supply pair (VDD and VSS) at 0.7 V and no power switching. M8
and M9 carry only power, in 1.6 um straps at 5.4 um pitch. The block's supply
pins are its M9 straps, which run the whole die height. Release 2.0's abstract
has 42 VDD straps centred at x = 4.916 + 5.4k um and 42 VSS straps at
x = 2.216 + 5.4k um, k = 0 to 41 (runs/r24), as release 1.2's had. M7 carries
power only in minimum-width wires on tracks 4k + 1 (VDD) and 4k + 2 (VSS),
which leaves the reserved tracks free. The chip feeds the M9 straps from its
bumps, with several feed points on the straps under each bump.

The static IR-drop limit of 3% per rail is shared between the levels, counted
from ideal sources at those feed points. The chip's drop down to M9 comes in
addition.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Measured from
     - Worst drop, VDD and VSS, release 2.2
   * - partition
     - 1% (7 mV)
     - its M6 supply pins
     - 0.49% and 0.60% (runs/r27)
   * - top
     - 2% (14 mV)
     - feed points on the M9 straps
     - 0.82% and 0.78% (runs/r27)

The top's figure is fed at 270 VDD and 180 VSS points on the M9 straps, under
the assumed bump array of the Design specification, section Power grid and IR
drop. The analyses load the block with its full-load power at TT, from the
window of the testbench's workload run in which every pipe takes a header in
every cycle: 93.96 mW in release 2.2 (98.5 mW in release 2.0), at 888.8 ps
(runs/r27). Each SRAM counts
at its assumed power of the Design specification, section Memories (41.7 mW
for all 29), through views of the SRAMs that the build writes without the kit's
own power. In release 2.2 the levels' drops add to 1.31% on VDD and 1.38% on
VSS, inside the 3% rail limit (release 2.0: 1.45% and 1.77%, with the
partition's VSS drop within 0.03 points of its share).

Scan
----

The block has 36 scan chains, shifted at 100 MHz with ``test_mode`` and
``scan_en`` at 1. Each chain holds the scan flops of one clock domain. The
synchronizer stages and the spare flops are not in any chain. The chains are
stitched again by leaf clock net once the clock tree stands, and the lengths
are counted from that stitch's report (``4_1_scan_chains.txt``) of both levels
of release 2.0 (runs/r24).

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops in each
     - Path
   * - 8p + k, for pipe ``p`` and ``k`` = 0 to 7
     - ``clk_core``
     - 331 for ``k`` = 3 and 7, 330 for the others
     - straight from the pins through chain ``k`` of partition ``u_pipe<p>``
   * - 32, 33, 34
     - ``clk_core``
     - 1,069, 1,070 and 1,070
     - the top's own flops
   * - 35
     - ``clk_cpu``
     - 146
     - the top's own flops

The order of the flops within a chain follows the clock tree, so it changes
with every layout and is listed in each level's chain report, which comes with
the hand-off.

The longest chain takes 1,070 shift cycles, 10.7 us at 100 MHz.

Spare cells
-----------

Both levels carry clusters of spare cells for metal-only ECOs. Every cluster
holds the eleven cells below, all RVT, in four rows 1.512 um wide. The kit has
no multiplexer cell, so an AO22x1 with one of the inverters serves as a 2:1
multiplexer.

.. list-table::
   :header-rows: 1

   * - Instance
     - Cell
     - Use
   * - ``spare_cNN_nand2``
     - NAND2x1
     - 2-input NAND
   * - ``spare_cNN_nor2``
     - NOR2x1
     - 2-input NOR
   * - ``spare_cNN_aoi21``
     - AOI21x1
     - AND-OR-invert
   * - ``spare_cNN_oai21``
     - OAI21x1
     - OR-AND-invert
   * - ``spare_cNN_mux``
     - AO22x1
     - AND-OR, a multiplexer with ``spare_cNN_inv``
   * - ``spare_cNN_xor2``
     - XOR2x1
     - 2-input XOR
   * - ``spare_cNN_inv``
     - INVx2
     - inverter
   * - ``spare_cNN_buffer``
     - BUFx2
     - buffer
   * - ``spare_cNN_hold``
     - HB1xp67
     - hold buffer
   * - ``spare_cNN_flop``
     - SDFHx1
     - scan flop (output QN only)
   * - ``spare_cNN_tielo``
     - TIELOx1
     - ties every input of the cluster low through net ``spare_cNN_low``

Every instance and net of a cluster begins with ``spare_`` and its two-digit
cluster number. The inputs are tied low and the outputs are left open. The
cells are placed FIXED after global placement, so the detailed placer moves
the logic off them. From release 2.0 the spare gates and tie cells are
dont_touch from placement, and the spare flops from the end of the clock-tree
stage, because a dont_touch flop stops the clock tree builder. The databases
delivered with the block carry dont_touch on every spare, and on release 2.0's
final databases ``make check_spares_dont_touch`` found all 143 free spares of
the partition and all 1,199 of the top with the flag (runs/r24). In release 1.2 the
flops were left free, and release 1.3's changed partition database left the
clusters' tie cells without the flag. Release 2.1 uses seven spares of the
top's cluster 12 (Design specification, Release 2.1), and its database keeps
the flag on the other 1,192.

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Spare cells
     - Share of the level's standard cells
     - Area (um2)
   * - ``eic_pipe``, each copy
     - 13
     - 143
     - 1.2%
     - 17.1
   * - ``eic_top``, its own
     - 109
     - 1,199
     - 5.2%
     - 143.0
   * - block
     - 161
     - 1,771
     - 2.5%
     - 211.3

The counts above are release 2.0's, from ``make count_instances`` on its final
layouts (runs/r24), and equal release 1.2's (runs/r17). The top's count is set
by the 15 um reach below. The clusters are
placed by ``flow/spares.tcl`` in stage ``3_3_spares``. The
core is divided into squares of about 20 um (``SPARE_PITCH``), and each square
whose rows are at least half free gets one cluster, as near to the centroid of
its free rows as it fits. Free rows are the rows less the memories,
partitions, fixed cells and blockages, so the keep-outs in front of the memory
pins stay empty. Clusters are then added until every free row point lies
within 15 um of a cluster centre (``SPARE_REACH``). At the top these additions
fill the narrow channels along the die edges, beside the partitions and
between the spine memories, which take 79 of the 109 clusters. The placement
depends only on the floorplan, so it stays the same as long as the floorplan
does. The partition's cluster centres, in um from its lower-left corner, are:

.. list-table::
   :header-rows: 1

   * - Clusters
     - Centres (x, y)
   * - 00 to 06
     - (7.6, 12.4), (32.5, 12.4), (10.2, 34.8), (35.2, 34.6), (7.6, 54.3),
       (41.4, 52.9), (7.6, 75.1)
   * - 07 to 12
     - (7.6, 96.1), (7.6, 116.9), (38.6, 95.8), (37.5, 116.1), (34.8, 73.4),
       (49.0, 40.0)

The log of the stage lists the top's centres. Spare cells count in the
utilization and among the placed instances like any other cell, and ``make
count_instances`` and ``make check_floorplan_targets`` report their number and
area apart.

Spare flops are never stitched into a scan chain while they are spare. A
spare is used once any of its inputs is off its cluster's tie net or its
output is connected, and it keeps its ``spare_`` name, so that the base layers
compare cell for cell. The instance count, the floorplan and chain checks, the
rule report, the partition's clock latency and the hold-cell count tell a used
spare by those connections: an unused spare is left out and stated apart, and
a used one counts as the logic that it has become. A used spare flop must be
clocked from the tree, take ``SE`` from the scan enable and sit on a chain, and
each of those checks fails a used flop whose ``CLK``, ``SE`` or ``SI`` is still
tied.

The ECO flow (``make eco``, Design specification, Release 1.3), which serves
release 2.0's spares as it served release 1.2's, takes spares into a change in
metal only. A change's ``edits.tcl`` names the kind of each
new gate and its connections. The flow takes the free spare of that kind that
lies nearest to the pins it connects, clears dont_touch on it alone, moves
only the inputs that it uses off the tie net and connects them and the
output. A spare flop taken into use joins a chain of 330 flops between its two
nearest links: its clock comes from that link's leaf, ``SE`` from its scan
enable, ``SI`` from its ``QN``, and its own ``QN`` feeds the next flop. Only
the stubs of pins that left a net are removed, the new branches are routed on
M2 and M3, and the base layers and M4 and above stay unchanged.

Release 1.3 used two spares of release 1.2's partition, both AO22x1. Release
2.0 holds that logic in its RTL, and its spares are all free:

.. list-table::
   :header-rows: 1

   * - Instance
     - Place (um)
     - Serves as
   * - ``spare_c04_mux``
     - (7.290, 54.000)
     - selects bit 15 of the context entry from both banks' read data
   * - ``spare_c11_mux``
     - (34.560, 73.170)
     - ORs that bit into the Ingress_E-CID term of the match

Configuration from the CPU
--------------------------

The CPU sends each command as a configuration packet into any ingress pipe. The
front end must give each frame from the CPU port ``hdr_in_port`` equal to
``CPU_PORT`` (16'hFFFF). The packet carries EtherType 0x88B5 at bytes 12 and 13
and the command in bytes 14 to 27, as the Interface specification gives in
section Configuration packets, and must be at least 28 bytes long. A packet with
that EtherType from any other port is dropped with reason 6 and carries no
command.

Each command gives one two-beat response on the AXI4-Stream, which the CPU
matches by its tag. The CPU must keep at most two commands outstanding (sent and
not yet answered). A request beyond that can find its pipe's two holding
registers full, and it is then dropped and only counted in the status word.
Commands never delay or drop headers. A command waits for a free header slot in
each pipe that it targets, a few cycles at line rate, and a wait of more than
256 cycles is counted in the status word. Responses wait in the block while
``cpu_tready`` is low.

From release 1.3 bit 15 of a context entry's flags belongs to the block: with
it set, the context accepts frames with a nonzero Ingress_E-CID that release
1.2 drops with reason 5 (Interface specification, Drop reasons and Tables).
Software written for release 1.2 may have used the bit for the forwarding
pipeline, and must now write it 0 on every context unless the exemption is
wanted. This is the one change of the software interface in release 1.3, and
release 2.0 keeps it, with the rule in its RTL.

From release 2.1 bit 32 of the status word is a sticky flag of lost
configuration requests, set whenever a request is dropped because its pipe's
holding registers are full and cleared by a status read and clear or by
``rst_core_n`` (Interface specification, Commands). Up to release 2.0 the bit
reads 0, and software that reads only bits 31:0 sees no change. This is the one
change of the software interface in release 2.1. Firmware raises its
configuration-loss alarm from the flag, since the drop count wraps after 65,536
drops. A status read and clear clears the flag and the counts when the engine
decodes it, so if ``rst_cpu_n`` is asserted while such a read is outstanding,
its response and with it the flag may be lost: firmware treats a CPU reset with
a status read and clear outstanding as a possible loss.

Software must read and clear each frame and byte counter at least once in 0.2 s,
because the frame count can wrap after 2^28 / 1.125e9 = 0.239 s on a context
that receives a header in every cycle (0.25 s in releases 1.0 to 1.3), so the
interval has less to spare than before. The block has 4 x 512 = 2,048 counters,
which is 10,240 read-and-clear commands a second. With two commands outstanding,
a command's round trip from packet to response must therefore average at most 2
x 0.2 s / 2,048 = 195 us.

Hand-off views
--------------

``make handoff`` builds every view of both levels of release 2.2 from a clean
checkout into ``build/handoff/release-2.2``, with an ``eic_pipe`` and an
``eic_top`` folder, and lists them, with their corner or mode, the database that
each comes from and what they model, in ``views.txt``. The rule report (``make
check_rules``) and the idle-power figure (``make idle_power``) come with them.
The views are the same files as in the earlier releases. Releases 2.0 and 2.1
are rebuilt from commit de7219e, releases 1.2 and 1.3 from commit 313b9b5 and
releases 1.0 and 1.1 from their own commits, as the README gives, and ``make
handoff`` (``make handoff-1.0`` for release 1.0) at those commits writes their
views.

Release 2.2 is a new layout of both levels. Its abstracts (pins, outline,
supply pins, reserved tracks) equal release 2.0's byte for byte (``make
check_abstracts_release``), and its SDC files are release 2.0's, while its GDS,
netlists, parasitics, timing views and chain reports are its own. A chip that
holds release 2.0 or 2.1 takes release 2.2 as a new block of the same outline
and pins, not by a metal change.

Release 2.1 was a metal-only change of release 2.0's top, whose views stood
beside release 2.0's in ``build/handoff/release-2.1`` at commit de7219e. The
top's GDS differed from release 2.0's on M1 to M3, V1 and V2 only, and the
partition's files were release 2.0's byte for byte.

Release 2.0 keeps the pins, outline, supply pins, reserved tracks and port
budgets at the block's edge of the earlier releases. It is a new layout of both
levels at 888.8 ps, so every view changes: the Liberty views give the block's
timing at that clock, and the SDC files carry ``clk_core`` at 888.8 ps and the
partition's descriptor, command, reset and test ports at 455.4 ps (Design
specification, Timing budgets), which only the partition's own sign-off uses. A
chip that holds release 1.2 or 1.3 takes
release 2.0 as a new block of the same outline, not by a metal change.

Release 1.3 changed the partition's GDS above the base layers on M1 to M3, V1
and V2 only, and its netlist, parasitics, abstract and timing views, on release
1.2's layout. Release 1.2 was a new layout of both levels and changed the
partition's scan budgets in shift (Design specification, Timing budgets).

.. list-table::
   :header-rows: 1

   * - File
     - Make target
     - Corner or mode
     - Models
     - Leaves out
   * - ``eic_pipe.gds``, ``eic_top.gds``
     - ``gds-pipe``, ``gds-top``
     - all
     - the layout, the top with the partitions merged in
     - the SRAMs' layout, which the kit does not provide
   * - ``eic_pipe.lef``
     - ``views-pipe``
     - all
     - the partition's pins as placed, M1 to M6 closed except the reserved M6
       tracks, M6 supply pins
     - the inside of the partition
   * - ``eic_top.lef``
     - ``views-top``
     - all
     - the block's pins as placed, M1 to M7 closed except the reserved M7
       tracks and the reserved M6 tracks over the partitions, M8 and M9 supply
       pins
     - the inside of the block
   * - ``eic_pipe_slow.lib``, ``_typical``, ``_fast``
     - ``views-pipe``
     - SS, TT, FF
     - setup and hold at the inputs, clock-to-output, the clock pin's latency,
       pulse width and minimum period for a clock slew of at most 60 ps
     - clock uncertainty and a port driver, which the user adds; path
       exceptions with ``-through`` or ``-to``; SRAM timing beyond the kit's
       typical-only views
   * - ``eic_top_slow.lib``, ``_typical``, ``_fast``
     - ``views-top``
     - SS, TT, FF
     - the same for the block, with both clock pins and the partitions through
       their own views; the minimum period covers the partitions' own
     - as for the partition; ``test_mode`` and the shift mode are not
       modelled
   * - ``eic_pipe.v``, ``eic_top.v``
     - ``views-pipe``, ``route-top``
     - all
     - the gate-level netlist, the top with the partitions as ``eic_pipe``
       instances
     - fill cells
   * - ``eic_pipe_*.spef``, ``eic_top_*.spef``
     - ``views-pipe``, ``views-top``
     - SS, TT, FF
     - the extracted parasitics of each level alone
     - corner differences in the wires, since the kit has one set of
       extraction rules
   * - ``eic_pipe*.sdc``, ``eic_top*.sdc``
     - ``handoff``
     - flow, ``func``, ``shift``
     - the constraints of each level and mode
     - nothing
   * - ``eic_pipe_scan_chains.txt``, ``eic_top_scan_chains.txt``
     - ``handoff``
     - ``shift``
     - each chain's flops in shift order from its ``scan_in``, the top's file
       with its own chains 32 to 35
     - the partitions' chains inside the top's file, which pass through each
       copy as its own file gives

Power and IR figures rest on the assumed SRAM powers, through SRAM views that
the build derives from the kit's with their power taken out, and the SRAM
timing on typical-only views with a 10% derate each way, so both are
estimates. runs/r06 compares each Liberty view with its
layout's own timing.
