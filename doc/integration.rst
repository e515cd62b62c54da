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
the source MAC address (``TAG_POSITIONS`` is 6, the largest of the accepted 3 to
6), and the Interface specification gives what each tag stack yields in section
Header parsing.

The block is not yet signed off, and its power figures below are estimates until
the first full sign-off run passes at both levels. Ports and the command set are
specified in the Interface specification, and the floorplan and budgets are
derived in the Design specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Functional
     - Scan shift
     - Notes
   * - ``clk_core``
     - 1.0625 GHz (941.1 ps)
     - 100 MHz
     - headers, descriptors and tables
   * - ``clk_cpu``
     - 250 MHz (4 ns), asynchronous to ``clk_core``
     - 100 MHz
     - the response stream only
   * - ``rst_core_n``
     - active low, asynchronous, at least 20 ns
     -
     - headers accepted from edge 262 after release (see below)
   * - ``rst_cpu_n``
     - active low, asynchronous, at least 20 ns
     -
     - the stream sends from the fourth ``clk_cpu`` edge after release

Clock uncertainty is 28 ps for setup and 8 ps for hold. The port budgets below
count from the mean clock arrival at the block's port registers, so the chip's
``clk_core`` tree must be balanced to the block's insertion delay.

Each clock domain synchronizes both resets itself. The two resets may therefore
be asserted and released in any order and at any time, each for at least 20 ns.
``test_mode`` and ``scan_en`` must be 0 in functional operation, because
``test_mode`` at 1 bypasses the reset synchronizers.

After ``rst_core_n`` is released, let edge 0 be the first ``clk_core`` edge that
samples it high. The block sweeps its contexts and counters and accepts headers
from edge 262 on. Headers offered before that are ignored, and the front end
must hold them back. The forwarding pipeline must be reset with ``rst_core_n``,
because headers that it already holds have no descriptor after a core reset.

Either reset cancels all outstanding commands. After a reset the CPU counts no
command outstanding and sends again any write that it has no response for, since
a cancelled write may have reached some pipes and not others. After a core reset
all contexts are not valid and all counters are 0, while the attribute tables
keep their contents. Software must write an attribute entry before a context
names it, which after power-up means before the context that names it is
written.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block
     - Used inside the block
     - Driver or load
   * - ``hdr_in<p>_*``
     - ``clk_core``
     - 376 ps input delay
     - 537 ps, less setup
     - ``BUFx4_ASAP7_75t_R``
   * - ``hdr_out<p>_*``, ``desc_out<p>_*``
     - ``clk_core``
     - 470 ps output delay
     - 443 ps
     - 5 fF
   * - ``cpu_tvalid``, ``cpu_tdata``, ``cpu_tlast``
     - ``clk_cpu``
     - 1.8 ns output delay
     - 2.17 ns
     - 5 fF
   * - ``cpu_tready``
     - ``clk_cpu``
     - 1.8 ns input delay
     - 2.17 ns
     - ``BUFx4_ASAP7_75t_R``

The driver and load stand for an adjacent block's buffer and its wire. The
header leaves the block two edges after it enters, and the descriptor nine edges
after. Each header gives exactly one descriptor, in order, and the forwarding
pipeline pairs them by order. A configuration packet is forwarded too, and its
descriptor carries the drop flag with reason 7.

Pins
----

Positions are pin centres in um from the block's lower-left corner. Every pin is
0.084 um long and 0.024 um wide and ends flush with the die edge.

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
     - 67 + 6 + 72 = 145

Header pins are ordered by byte index along their edge, byte 0 at the north end,
with each input bit just north of its output bit. The valid, length and port
pins stand north of byte 0. Each pipe's header pins face the outer edge of its
partition across a channel of about 6 um, on the same M4 tracks as the
partition's own pins, and the front end and the forwarding pipeline of that pipe
are best placed beside them. Each descriptor group starts with its valid pin,
and the two pins of a scan chain (``scan_in`` then ``scan_out``) stand side by
side.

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
     - x = 0.016 + 0.256k, k = 0 to 917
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

The block has one supply pair (VDD and VSS) and no power switching. M8 and M9
carry only power, in 1.6 um straps at 10.8 um pitch. The M9 straps are the
block's supply pins, and the chip feeds them from its bumps, with several feed
points on the straps under each bump. The static IR-drop limit of 3% per rail is
shared as 1% inside a partition and 2% at the top, counted from ideal sources at
those feed points. The chip's drop down to M9 comes in addition. The SRAMs are
counted at the assumed powers of the Design specification, section Memories
(41.7 mW for all 29).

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

Software must read and clear each frame and byte counter at least once in 0.2 s,
because the frame count can wrap after 0.25 s on a context that receives a
header in every cycle. The block has 4 x 512 = 2,048 counters, which is 10,240
read-and-clear commands a second. With two commands outstanding, a command's
round trip from packet to response must therefore average at most 2 x 0.2 s /
2,048 = 195 us.

Hand-off views
--------------

The Makefile builds these views from a clean checkout and the installed tools.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - the block's layout, with the partitions merged in
   * - LEF
     - the block's abstract, with its pins, obstructions and reserved tracks
   * - Liberty
     - the block's timing at the slow and fast corners
   * - netlist
     - the gate-level Verilog of the top and of the partition
   * - SPEF
     - the extracted parasitics of the top and of the partition
   * - SDC
     - the block's constraints for the ``func`` and ``shift`` modes

The SRAM timing in these views rests on the kit's typical-only SRAM views and is
an estimate. Until the block is signed off the views are built from the best
routed database, and each miss stands with its figure in the project's pending
list.
