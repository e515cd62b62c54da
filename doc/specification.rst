Design specification
====================

The Ossining-EIC E-tag ingress classifier (``eic_top``) is the 802.1BR ingress
block of the controlling-bridge switch. It takes the header beats of four 400G
ingress pipes, finds the E-tag in each, checks it against a per-port context,
counts the frame, removes the tag and hands a realigned header beat and a
descriptor to the forwarding pipeline. The chip carries two such blocks.

Each pipe is one hardened partition, ``eic_pipe``, placed four times in
``eic_top`` as ``u_pipe0`` to ``u_pipe3``. The top holds the four copies of the
global attribute table, the configuration engine and the response path to the
CPU. The block runs on ``clk_core`` at 1.125 GHz (888.8 ps) except the
response stream, which runs on ``clk_cpu``. That is the clock of release 2.0,
which main builds; releases 1.0 to 1.3 ran ``clk_core`` at 1.0625 GHz (941.1
ps). The ports, the tables, the command set and the outcome of requests that
meet are specified in the Interface specification and are not repeated here.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Clocks
     - Routing layers
   * - partition
     - ``eic_pipe``
     - ``u_pipe0`` to ``u_pipe3`` in ``eic_top``
     - ``clk_core``
     - M1 to M6
   * - top
     - ``eic_top``
     - the block
     - ``clk_core``, ``clk_cpu``
     - M1 to M7

The partition is instantiated without parameter overrides, so its parameters
have their final values in its source. ``TAG_POSITIONS`` is 6. Settings from 4
to 6 are accepted, and the rate does not depend on it. At 3 the parser finds the
E-tag behind one VLAN tag only, not behind two as the block must. The setting
was chosen at the first synthesis as the one nearest the first estimate of about
24,000 cells of logic per partition.

.. list-table::
   :header-rows: 1

   * - ``TAG_POSITIONS``
     - Partition cells
     - Registers
   * - 3
     - 8,520
     - 2,630
   * - 4
     - 8,536
     - 2,633
   * - 5
     - 8,698
     - 2,634
   * - 6
     - 8,815
     - 2,637

These counts are those of release 1.0's RTL. No setting comes near the
estimate, because the parser is a small part of the partition. Removing an
8-byte tag at one of a few 4-byte aligned offsets leaves each output byte with
two sources, so the header datapath is one 2:1 multiplexer a byte. The
registers are set by the 512-bit header, the descriptor and the drop counters.
In release 2.0 the top's own logic synthesizes to 10,355 cells with 3,387
registers, against a first estimate of 14,000 (release 2.0's closing build,
runs/r24). A partition of release 2.0 is about 9,100 cells (Ingress check)
against the estimate of 24,000, and release 2.0's final layouts hold 72,229
placed instances against the estimate of about 110,000 (see Placed instances).
Nothing was added to reach either estimate.

The floorplan and its areas are derived from the cell counts of the first
synthesis and placement. Figures measured on the final layouts name the release
and the run that measured them, and a figure of release 1.0 to 1.3 was measured
at 941.1 ps. Power, IR drop and SRAM timing rest on the kit's typical-only SRAM
views and on assumed SRAM power, so they remain estimates.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Pin
   * - ``clk_core``
     - 888.8 ps (1.125 GHz); releases 1.0 to 1.3 ran 941.1 ps (1.0625 GHz)
     - 10 ns
     - north edge
   * - ``clk_cpu``
     - 4 ns (250 MHz), asynchronous to ``clk_core``
     - 10 ns
     - north edge

Clock uncertainty is 28 ps for setup and 8 ps for hold in both modes. Setup is
signed off at SS (0.63 V, 100 C) and hold at every corner, with 5% OCV.

In ``shift`` mode ``scan_en`` and ``test_mode`` are held at 1 by case analysis,
both clocks run at 100 MHz and the reset synchronizers are bypassed, so that the
tester controls reset. All flops are scan flops except the synchronizer stages.
The kit's scan flops have no asynchronous reset, and all logic resets
synchronously.

Reset synchronization
~~~~~~~~~~~~~~~~~~~~~

``rst_core_n`` and ``rst_cpu_n`` are asynchronous inputs. Each clock domain has
a two-flop synchronizer for each of the two resets, and each register sees a
reset that is asserted and released on its own clock. In ``clk_core`` the
synchronized core reset is registered once more beside each partition in the top
and once inside the partition, to keep its fanout off the critical paths. The
reset registers run on the free-running clock, and the clock gates are enabled
while reset is asserted, to reset gated flops in an idle pipe too.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect in ``clk_core``
     - Effect in ``clk_cpu``
   * - ``rst_core_n``
     - All registers are cleared, the write side of the response FIFO included.
       ``hdr_in*_valid`` is ignored and the output valids are low. After release
       the partitions sweep their contexts and counters.
     - The read side of the response FIFO is cleared and ``axis_out`` takes no
       new load. A response that ``axis_out`` already holds whole is still sent.
   * - ``rst_cpu_n``
     - The holding registers, the active command and the write side of the
       response FIFO are cleared. The active command ends without a response.
       Headers keep flowing.
     - The read side of the response FIFO and ``axis_out`` are cleared, and a
       partial load of ``axis_out`` is discarded.

Either reset cancels all outstanding commands. A cancelled write may have
reached some pipes and not others. After a reset the CPU therefore counts no
command outstanding and sends again any write that it has no response for. The
forwarding pipeline is reset with ``rst_core_n``, since headers already sent
have no descriptor after a core reset.

The response FIFO keeps three rules so that no reset leaves a half response. The
write pointer advances once per whole response, after both beats are written.
The write side clears its pointer only once the read side's FIFO reset is surely
asserted, because a write pointer that returns to zero under a running read side
shows it a false fill level, and the read side then streams stale entries. Loads
of ``axis_out`` are blocked while the FIFO is in reset, and a reset of the FIFO
ends the active command without a response.

Reset length and recovery
~~~~~~~~~~~~~~~~~~~~~~~~~

Each reset must last at least 20 ns and at least 15 ``clk_core`` periods, with
both clocks running. The 20 ns are five ``clk_cpu`` periods.
An assertion that falls inside the setup window of an edge may be missed by it,
and the first edge that surely samples it comes at most one period (4 ns) later.
The next edge passes it through the second synchronizer stage, and the one after
resets the read side of the FIFO and ``axis_out``. They are surely in reset 3 x
4 ns = 12 ns after the assertion. The write side of the FIFO clears its pointer
only after that time, while its own reset is still asserted, and the remaining
two periods (8 ns) are kept for it.
A shift register in the write side clears the pointer on the 13th consecutive
``clk_core`` edge of its synchronized reset, 14 periods after the assertion at
the earliest: 14 x 888.8 ps = 12.44 ns against the read side's 12 ns (13.18 ns
at 941.1 ps), and at the latest one period more, 13.33 ns. The count is fixed in
the RTL, so a core period under 12 / 14 ns = 857 ps would need a longer shift
register. The 13 edges need the pin low for 15 ``clk_core`` periods, since
either end of the pulse can be missed by one edge: 13.33 ns at 888.8 ps, inside
the 20 ns, and longer than 20 ns for a core period above 1.33 ns. Each side of
the FIFO is reset by the edges of its own clock alone, so a side whose clock
stops keeps its pointer while the other clears, and both clocks must run. In
``clk_core`` the longest chain (up to one period to an edge that may miss the
assertion, one to the edge that surely samples it, the second synchronizer
stage, the top's reset register, the partition's reset register and the edge
that acts) takes 6 x 888.8 ps = 5.3 ns, well inside the same 20 ns.

After a core reset all contexts are not valid and all counters are 0. Let edge 0
be the first ``clk_core`` edge that samples ``rst_core_n`` high. Edges 0 and 1
release the two synchronizer stages, edge 2 the top's register beside the
partition and edge 3 the partition's register. Edge 4 starts the sweep counter.
The write enables are registered to keep reset off the SRAM pins, so the context
banks (256 entries) are written on edges 5 to 260 and the counter banks (128
entries) on edges 5 to 132. Edge 261 opens the input. Headers are accepted from
edge 4 + 256 + 2 = 262 on and ignored before it, with no margin either way. The
drop counters are flops and are cleared by the reset itself. The attribute
tables are not swept. They hold what they held before a core reset and undefined
data after power-up. Software therefore must write an attribute entry before a
context names it.

Partition pipeline
------------------

A partition accepts one header beat per cycle with no back-pressure. Each beat
gives exactly one header beat on ``hdr_out`` and one descriptor or request on
the descriptor bus, in order and at a fixed latency. A frame that fails a check
still gives both, with the drop flag and reason in the descriptor. Latency is
counted in edges, from the edge that samples ``hdr_in`` (edge 0) to the edge
that loads the output register.

.. list-table::
   :header-rows: 1

   * - Edge
     - Header datapath
     - Classification and tables
   * - 0
     - input register (data flops load only on valid)
     -
   * - 1
     - header held, chosen offset registered
     - tag positions classified, E-tag chosen, context and counter addresses
       captured by the SRAMs
   * - 2
     - realigned header in the output register
     - ingress check, accept condition and counter increment with its bypass,
       registered
   * - 3
     -
     - counter written, descriptor fields registered
   * - 4
     -
     - descriptor assembled
   * - 5
     -
     - descriptor output register

The header leaves the partition after edge 2 and the descriptor after edge 5.
Both are within the specification's limit of 8 edges, with 6 and 3 edges to
spare. The header does not wait for the check, because a dropped frame is still
forwarded with its descriptor's drop flag, and the forwarding pipeline pairs
headers and descriptors by order.

Tag parsing
~~~~~~~~~~~

Position 0 starts at byte 12, after the source MAC address. A VLAN tag is 4
bytes and an E-tag 8. Position ``k`` behind ``a`` VLAN tags and ``b`` E-tags
(``a + b = k``) starts at byte ``12 + 4a + 8b`` and has ``k + 1`` candidate
offsets. The parser reads positions 0 to ``P`` (the ``P`` parsed positions and
one further position). Their ``(P + 1)(P + 2) / 2`` candidates fall on the
``2P + 1`` offsets from byte 12 to byte ``12 + 8P`` in steps of 4 (13 at
``P = 6``). The parser compares the TPID at each of these and resolves the stack
from position 0. At ``P = 6`` the furthest candidate starts at byte 12 + 8 x 6 =
60. Its TPID (bytes 60 and 61) is the last that the 64-byte beat holds, which
makes 6 the largest setting. An accepted E-tag stands at one of ``P - 1``
offsets (12, 16, 20, 24 and 28 at ``P = 6``), and the E-CID and the realignment
are selected among those. What each setting finds, and the order of the drop
reasons, is given in the Interface specification, section Header parsing.

Ingress check
~~~~~~~~~~~~~

The context index is ``E-CID_base[8:0]``. An E-tagged frame reads its context
entry and its counter entry at edge 1, whatever its drop reason. A frame is
accepted when it is E-tagged, has no parser drop reason, its context entry is
valid, GRP is zero and its E-CID and ``hdr_in_port`` equal the entry's. This one
accept condition is registered at edge 2. It decides the drop flag of an
E-tagged frame that has no parser reason (reason 4 or 5 when it fails), enables
the counter write, makes the slot a bypass source and, in the top, selects the
attribute word. A frame with no E-tag and no parser reason is forwarded
unchanged and marked untagged.

From release 1.1 the accept condition also requires a zero Ingress_E-CID
(Interface specification, Drop reasons). At edge 1 the parser registers one
flag for each of the ``P - 1`` accepted E-tag offsets, set when the 20
Ingress_E-CID bits at that offset are not all zero. The flags take no input
from the stack walk, so they add nothing behind it. At edge 2 the check takes
the flag of the chosen offset into the match, beside GRP, so a set flag gives
reason 5, clears the accept condition and keeps the frame out of the counter
bypass, as a nonzero GRP does. Release 1.1 made this change as an ECO on
release 1.0's routed partition, and from release 1.2 it is in the RTL
(Releases).

From release 1.3 bit 15 of the context entry's flags permits a nonzero
Ingress_E-CID (Interface specification, Drop reasons and Tables). The check
ORs the selected entry's bit 15 into the Ingress_E-CID term of the match, so
with the bit set the chosen offset's flag no longer clears the accept
condition, and with it clear release 1.1's rule stands. Every context entry is
0 after reset. Release 1.3 made this OR in metal on release 1.2's spare cells,
and from release 2.0 it is in the RTL. It lies on the accept path from the
context SRAMs' read data into the counter bypass (Memories). Release 2.0's
partition synthesizes to 9,099 cells and 2,642 registers at
``TAG_POSITIONS`` = 6 (release 2.0's closing build, runs/r24), where release
1.2's came to 8,914 cells and the same registers (runs/r14).

Counters
~~~~~~~~

A counter entry packs a 28-bit frame count and a 36-bit byte count, and both
wrap to zero. At one header per cycle on one context (1.125e9 frames a second)
the frame count wraps after 2^28 / 1.125e9 = 0.239 s. At the 400GbE
minimum-size rate of 400e9 / ((64 + 20) x 8) = 595 Mpps it wraps after 0.45 s,
and the byte count at 400 Gbit/s (5e10 bytes a second) after 2^36 / 5e10 = 1.37
s. Software therefore reads and clears each counter at least once in 0.2 s,
inside the fastest wrap. The interval still holds at 1.125 GHz, with about 39
ms to spare where 941.1 ps (a wrap after 0.25 s) left about 53 ms.

The read data is available after edge 1 and passes a 4:1 bank select. The sum is
formed and registered at edge 2 and written at edge 3, only when the slot
writes. A read can meet a write that is not yet visible in two ways. The
previous slot's sum is still in its register, and the sum from two slots back is
being written on the same edge as the read. Both are bypass sources, the nearer
slot first, and a slot is a source only if it writes. The increment and this
bypass form one stage, and back-to-back frames on one context lose no count. A
counter write or read-and-clear token writes in its slot and is a bypass source
like an accepted frame.

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - ``pipe_input``
     - input register and its clock gate on ``hdr_in_valid``
   * - ``tag_parser``
     - TPID compares, stack depth, E-tag choice, parser drop reasons
   * - ``context_lookup``
     - context bank addressing and read, reset sweep of the contexts
   * - ``ingress_check``
     - accept condition, drop reasons 4 and 5
   * - ``counter_update``
     - bank select, bypass, increment and write, reset sweep of the counters
   * - ``header_realign``
     - 8-byte tag removal on the chosen offset
   * - ``descriptor_build``
     - descriptor, request and completion words
   * - ``command_slot``
     - command capture on the free-running clock, token insertion in a free slot
   * - ``drop_counters``
     - six 32-bit drop counters
   * - ``pipe_output``
     - header and descriptor output registers
   * - ``ctx_ram``, ``cnt_ram``, ``clock_gate``
     - wrappers of the kit's SRAMs and clock gate

Top descriptor path
-------------------

Each pipe has a descriptor path in the spine, beside its attribute copy.

.. list-table::
   :header-rows: 1

   * - Edge
     - Descriptor path, one per pipe
   * - 6
     - spine input register beside the pipe's attribute copy
   * - 7
     - attribute copy captures the global virtual port as its address
   * - 8
     - 39-bit attribute word appended to the 96-bit descriptor, 0 unless the
       frame is accepted
   * - 9
     - output register at the south edge

The descriptor leaves the block after edge 9, within the specification's limit
of 13 edges with 4 to spare. The top does not register the header ports. Each
``hdr_in<p>`` and ``hdr_out<p>`` bit passes one port buffer and at most 12 um of
top wire, and the header leaves the block after the partition's edge 2.

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - ``cfg_collect``
     - takes requests from the four descriptor buses into two holding registers
       per pipe, puts the reason-7 drop descriptor in their place
   * - ``cfg_engine``
     - round-robin choice, one command at a time, completion tracking, status word
   * - ``cmd_broadcast``
     - registered copies of the command beside every partition and table
   * - ``attr_stage``
     - four instances, edges 6 to 9 of each pipe's descriptor path
   * - ``resp_builder``
     - two-beat response into the FIFO
   * - ``resp_fifo``
     - two-clock FIFO, Gray pointers and synchronizers
   * - ``axis_out``
     - one whole response in two registers, AXI4-Stream output
   * - ``reset_sync``, ``sync_cell``, ``clock_gate``, ``attr_ram``, ``resp_fifo_ram``
     - wrappers

Configuration and responses
---------------------------

A configuration packet has EtherType 0x88B5 at byte 12 and arrives from the CPU
port (``hdr_in_port`` equal to ``CPU_PORT``). The parser of the pipe that
receives it puts the command on its descriptor bus as a request in the header's
slot, and the top puts a drop descriptor with reason 7 on ``desc_out<p>`` in its
place. The per-pipe counts of headers and descriptors thus stay equal.

Each pipe has two holding registers, served in arrival order. The engine takes
one command at a time from the four pipes in round-robin order and starts it
only when the response FIFO has room for its response. The CPU keeps at most two
commands outstanding, which both fit in the holding registers of one pipe. A
request beyond that which finds them full is dropped and counted in the status
word.

A partition takes a command as a token on the edge that samples its
``cmd_valid`` when that edge samples no header, else on the first later edge
that samples none. The token passes the partition's stages and the pipe's
attribute stage in that slot. Each write therefore takes one header slot in each
pipe, uses the memory ports as a frame would, and is covered by the counter
bypass. Headers are never delayed or dropped by a command. The completion, with
any read data, returns on the descriptor bus. When all targeted pipes have
completed, the engine writes the response into the FIFO and takes the next
command.

A pipe that receives a header in every cycle gives a command no slot, and the
command waits. At 595 Mpps a pipe is busy in 595 / 1125 = 53% of cycles (56%
at 941.1 ps). At least 47% of the slots are free, and the wait is a few cycles
in service. A wait of more than 256 cycles is counted in the status word.

A response is two 64-bit beats (status and tag, then data) with ``cpu_tlast`` on
the second. The FIFO has 64 entries and holds 32 responses. With two commands
outstanding it never holds more than two, and the rest of its depth covers a CPU
that keeps beats waiting with ``cpu_tready`` low.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Kit macro
     - Size (um)
     - Count
     - Wrapper
     - Assumed power
   * - contexts, 512 x 64 in two banks per partition
     - ``fakeram_256x64`` (1RW)
     - 16.72 x 42
     - 2 per partition, 8
     - ``ctx_ram``
     - 1.5 mW
   * - counters, 512 x 64 in four banks per partition
     - ``fakeregfile_128x64`` (1R1W)
     - 8.36 x 33.6
     - 4 per partition, 16
     - ``cnt_ram``
     - 1.2 mW
   * - attribute table copies, 2048 x 39
     - ``fakeram7_2048x39`` (1RW)
     - 20.33 x 166.6
     - 4, one per pipe
     - ``attr_ram``
     - 2.5 mW
   * - response FIFO, 64 x 64, write on ``clk_core``, read on ``clk_cpu``
     - ``fakeregfile_64x64`` (1R1W)
     - 8.36 x 28
     - 1
     - ``resp_fifo_ram``
     - 0.5 mW

The block has 4 x 6 + 4 + 1 = 29 macros. The kit's behavioural models do not
match all the macros' ports, and each wrapper has a simulation model written by
the project.

The kit's timing views of these macros are typical only. All SRAM timing figures
are therefore estimates and carry a 10% derate. In those views setup and hold
are 50 ps on each input and the read data follows the clock by 218 ps. With the
derate the context address path (input register at edge 0 to the SRAM address
pins at edge 1) has 888.8 - 28 - 55 = 805.8 ps for the flop, the TPID compares,
the stack resolution and the offset select. The counter path has 888.8 - 28 -
240 = 620.8 ps after the read data for the bank select, the bypass mux, the
36-bit adder and the register's setup. At 941.1 ps, the clock of releases 1.0
to 1.3, these budgets were 858 ps and 673 ps. These two are the expected
critical paths. In release 1.0 both met at placement at 941.1 ps, where with
ideal clocks the worst setup slack at SS was +59.4 ps in the partition and
+43.8 ps at the top (runs/r02, runs/r03), so the RTL was not changed. On
release 1.0's final partition the counter path was the worst setup path at SS,
with +32.1 ps (runs/r10); release 1.2's partition had +52.7 ps at SS
(runs/r19). The shorter period takes 52.3 ps from every such path, so release
1.2's partition would keep about +0.4 ps at 888.8 ps, too little for the top's
timing of the partition (Partition timing view). Release 2.0 closes these paths
by the method of Releases, Release 2.0. On release 2.0's final partition the
counter path is again the worst setup path at SS, from counter bank 1's read
data to ``u_counter.sum_value[23]``, with +43.5 ps in sign-off (release 2.0's
closing build, runs/r24).

Floorplan
---------

Both outlines follow from the partition's cell area measured at synthesis. The
floorplan steps derive them again from each synthesis until RTL freeze, when the
outline is fixed.

Partition
~~~~~~~~~

Utilization is placed standard-cell area (taps, tie cells and buffers included,
fill, decap and padding left out) over core area less macro area, and the target
is 52%. Hold buffers are not placed before the clock tree, so the outline and
the floorplan check count an allowance of five ``BUFx2_ASAP7_75t_R`` (0.0729
um2 each) on every SRAM input in their place. The SRAMs' 50 ps hold in the
typical-only views asks for about that many.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
     - Derivation
   * - logic at ``TAG_POSITIONS`` 6
     - 1,556.1
     - 8,815 cells, flops counted as scan flops
   * - port buffers
     - 92.1
     - 1,264 x 0.0729, one on each signal port but ``clk_core`` (545 on
       ``hdr_in``, 513 on ``hdr_out``, 99 on the descriptor bus, 88 on the
       command bus, 19 for reset and test)
   * - hold buffers
     - 170.6
     - 5 x 468 x 0.0729, on 2 x 74 context inputs and 4 x 80 counter inputs
       (write mask tied off)
   * - taps and endcaps
     - 40.6
     - estimated at 3 a row in 464 rows, 1,392 x 0.0292
   * - placed cells
     - 1,859.4
     - sum of the above
   * - SRAMs
     - 2,528.1
     - 2 x 16.72 x 42 + 4 x 8.36 x 33.6
   * - core
     - 6,103.9
     - 1,859.4 / 0.52 + 2,528.1

At 1:2 this area would give a core of about 55 x 110 um, but the SRAM columns
need more height. The inner column holds three counter banks and the 207 inner
pins at 0.096 um with 1.08 um of margin at each end, 3 x 33.6 + 207 x 0.096 + 2
x 1.08 = 122.8 um. The other column needs 2 x 42 + 33.6 = 117.6 um. Rows come in
sixteens (4.32 um), a common step of the rows and the M4 tracks, so that SRAMs
flush with the core's top and bottom stay on M4 tracks. The core is therefore
464 rows (125.28 um) high and 6,103.9 / 125.28 = 48.72 um wide, rounded up to
904 sites (48.816 um). It lies at (1.08, 2.16) in the die.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 50.976 x 129.600 um, 480 rows
   * - core
     - 48.816 x 125.280 um at (1.08, 2.16)
   * - utilization by the derivation
     - 1,859.4 / (6,115.7 - 2,528.1) = 51.8%
   * - utilization after placement, release 2.0
     - 50.46%, 143 spare cells included
   * - utilization of the final layout, release 2.0
     - 53.07%, 143 spare cells (0.48 points) included
   * - cells of the final layout, release 2.0
     - 12,267 standard cells, 143 of them spare cells, 1,823 taps, 6 SRAMs

The release 2.0 figures are from its closing build (runs/r24), the placed one
from the floorplan check on the placed layout and the final ones from ``make
check_floorplan_targets``. The clock tree, hold repair and sizing raised the
utilization by 2.61 points from placement to the final layout, against 4.25
points in release 1.2 (50.27% to 54.52%, runs/r19). The floorplan check counts
152 um2 for them on the placed layout, which gives 54.70%.

The die height of 129.6 um is a multiple of 4.32 um and of the top's 0.576 um
grid, so that copies stacked in the top stay on its track grid. The SRAM stack,
not the area, sets the height, and the rectangle is about 1:2.5.

The header pins lie on the west edge, which is the outer edge in every
placement, on M4. They are ordered by byte index, byte 0 at the top, with each
input bit beside its output bit, so that the 8-byte realignment stays local. The
1,058 header pins stand 0.096 um apart, on every second M4 track, from y 14.076
to 115.548 um. The header datapath is placed in the 15.07 um band of logic
between the core's west edge and the SRAMs.

Every SRAM is placed R0, with its pins on its west edge on M4, and every pin
edge faces the logic or a channel at least 8 um wide. The inner column stands
flush with the east core edge at x 49.896 - 8.36 = 41.536 um. The other column
stands an 8.64 um channel and a context bank further west, at 41.536 - 8.64 -
16.72 = 16.176 um, rounded down to the site grid at 16.146 um, which makes the
channel 8.67 um wide. Both context banks share one column, because a second
16.72 um column would leave less than 7 um of the core's width for the logic.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Column
     - Origin (um)
     - Pin edge faces
   * - context bank 0
     - beside the logic
     - (16.146, 85.44)
     - the logic
   * - context bank 1
     - beside the logic
     - (16.146, 43.44)
     - the logic
   * - counter bank 0
     - beside the logic
     - (16.146, 2.16)
     - the logic
   * - counter bank 1
     - inner, flush with the east edge
     - (41.536, 93.84)
     - the 8.67 um channel
   * - counter bank 2
     - inner, flush with the east edge
     - (41.536, 60.24)
     - the 8.67 um channel
   * - counter bank 3
     - inner, flush with the east edge
     - (41.536, 2.16)
     - a 17.03 um channel in front of counter bank 0

The inner column leaves y 35.76 to 60.24 um of the east edge between counter
banks 2 and 3 for the descriptor, command, clock, reset and test pins. These 207
pins are centred in that gap on M4, 0.096 um apart, from y 38.124 to 57.900 um.

A soft keep-out 2.16 um deep lies in front of every pin edge for the hold
buffers. It covers 2.16 x 42 = 90.7 um2 at a context bank and 2.16 x 33.6 = 72.6
um2 at a counter bank, against 370 x 0.0729 = 27.0 um2 and 400 x 0.0729 = 29.2
um2 of hold buffers.

Block
~~~~~

The four partitions sit 2 x 2, long edges vertical, around a central spine.

.. list-table::
   :header-rows: 1

   * - Instance
     - Quadrant
     - Origin (um)
     - Orientation
     - Header edge
   * - ``u_pipe0``
     - north-west
     - (5.760, 141.120)
     - R0
     - west
   * - ``u_pipe1``
     - south-west
     - (5.760, 5.760)
     - R0
     - west
   * - ``u_pipe2``
     - north-east
     - (171.648, 141.120)
     - MY
     - east
   * - ``u_pipe3``
     - south-east
     - (171.648, 5.760)
     - MY
     - east

With these orientations each partition's outer edge faces the die edge and its
inner pins face the spine. No copy is mirrored about the x axis, because the
kit's M4 and M6 track offsets cannot both land on the top's tracks after such a
mirror at any partition height. The origins lie on a 0.576 um grid, a common
multiple of the 0.036, 0.048 and 0.064 um track pitches of M1 and M3 to M7, so
that every partition pin and reserved track falls on a top track. The M2 tracks
follow the 0.27 um rows and are not aligned, since the top does not route M2
over a partition.

The spine holds the four attribute copies side by side in one row, each with a
5.4 um pin channel on its partition's side, and is 4 x (20.33 + 5.4) = 102.92 um
wide. The pin channel and the channel beside the partition together come to
11.41 um, inside the 12 um limit, where 7 um pin channels would leave 12.98 um.
The copies are placed so that their pin edges face the pin channels, and the
copies of pipes 1 and 3 stand back to back.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Origin (um)
     - Orientation
   * - attribute copy of pipe 0
     - (68.148, 55.296)
     - R0
   * - attribute copy of pipe 1
     - (93.852, 55.296)
     - R0
   * - attribute copy of pipe 3
     - (114.182, 55.296)
     - MY
   * - attribute copy of pipe 2
     - (139.914, 55.296)
     - MY
   * - response FIFO
     - (116.910, 240.192)
     - R0

The row is 166.6 um tall. It is centred on the die height to the nearest 0.576
um and leaves about 55 um of the spine below and above it. The configuration
engine and descriptor merge sit beside and below the row, the output registers
at the south edge, and the FIFO and the CPU stream at the north edge. The FIFO's
pins face west, towards the spine's centre line. The top's own logic (23,132
standard cells and 10,778 taps on release 2.0's final layout, runs/r24) uses a
small part of the spine, whose width is set by the attribute copies.

Each channel is set to 6 um, and each partition origin is rounded to the 0.576
um grid. Across the die, the west channel rounds to 5.76 um, and the east
partitions stand at 5.76 + 50.976 + 2 x 6 + 102.92 = 171.656 um, rounded to
171.648 um. The die ends 6 um beyond them, rounded up to four sites, at 228.744
um, and the spine is centred between the partitions. Down the die, the north
partitions stand at 5.76 + 129.6 + 6 = 141.36 um, rounded to 141.12 um. The die
ends 6 um above them, rounded up to a whole row, at 276.750 um (1,025 rows).

.. list-table::
   :header-rows: 1

   * - Channel
     - Width (um)
   * - die edge to west partitions
     - 5.760
   * - west partitions to spine
     - 5.996
   * - spine to east partitions
     - 5.996
   * - east partitions to die edge
     - 6.120
   * - south die edge to south partitions
     - 5.760
   * - between the partitions
     - 5.760
   * - north partitions to north die edge
     - 6.030

All channels are within the specification's 12 um, and the floorplan step stops
on a channel outside it or a partition origin off the grid. The west and east
channels hold the top's header port buffers. The first estimate of about 280 x
310 um came from a partition of about 73 x 146 um. Around the measured
partitions it would leave channels of about 17 um, over the limit, so the die
was derived again from the measured partition.

Each header pin of the top lies on M4 on the same track as the partition pin
that it connects to. The descriptor pins are on M5 on the south edge at 0.144 um
pitch and all other pins on M5 on the north edge at 0.384 um pitch, both rows
centred on the spine. Their coordinates are listed in the Integration notes,
section Pins.

Routing layers and reserved tracks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Partitions route on M1 to M6 and the top on M1 to M7. M8 and M9 carry only
power. One M6 track in four over each partition and one M7 track in four over
the whole block stay empty for the chip's buses. A reserved track comes at each
4 x 0.064 = 0.256 um, with 0.224 um between the edges of two reserved wires. The
kit's next legal width above the minimum is 0.16 um, and a wire wider than the
minimum needs 0.072 um of spacing. Such a strap takes 0.16 + 2 x 0.072 = 0.304
um and does not fit between two reserved tracks. M6 power in a partition and M7
power at the top are therefore minimum-width (0.032 um) wires on free tracks,
with no ring on those layers, and the via counts behind the IR-drop shares are
taken from that grid. The reserved tracks are numbered 4k on each level's own
M6 or M7 grid.

.. list-table::
   :header-rows: 1

   * - Layer
     - Partition
     - Top
   * - M1, M2
     - 0.018 um rails on the rows
     - 0.018 um rails on the rows
   * - M5
     - 0.12 um straps at 5.4 um pitch, and at 1.08 um over the SRAMs
     - 0.12 um straps at 5.4 um pitch
   * - M6
     - 0.032 um wires on tracks 4k + 1 (VDD) and 4k + 2 (VSS), a pair every
       2.56 um, which are the partition's supply pins
     - 0.288 um straps at 5.4 um pitch outside the partitions
   * - M7
     -
     - 0.032 um wires on tracks 4k + 1 (VDD) and 4k + 2 (VSS), a pair every
       1.024 um, joined to the partitions' M6 wires
   * - M8, M9
     -
     - 1.6 um straps at 5.4 um pitch, and the M9 straps are the block's supply
       pins

Placed instances
~~~~~~~~~~~~~~~~

Placed instances are counted as all placed standard cells and macros of the
final layouts of all levels, with taps, fill and decap left out. Port and hold
buffers count. The target of about 110,000 instances and 29 macros was set from
the first estimate of 4 x 24,000 + 14,000 cells of logic. The measured logic of
release 2.0 is 4 x 9,099 + 10,355 = 46,751 cells, and its final layouts hold
72,229 placed instances, 66% of the target, 1,771 of them spare cells. Release
1.2's held 76,308 (runs/r19). Nothing was added to reach the target. The counts
below are taken by ``make count_instances`` from the final layouts of both
levels of release 2.0's closing build (runs/r24), and the taps from their DEF.

.. list-table::
   :header-rows: 1

   * - Level
     - Standard cells
     - Spare cells among them
     - Macros
     - Taps (not counted)
   * - one partition
     - 12,267
     - 143
     - 6
     - 1,823
   * - four partitions
     - 49,068
     - 572
     - 24
     - 7,292
   * - top's own
     - 23,132
     - 1,199
     - 5
     - 10,778
   * - block
     - 72,200
     - 1,771
     - 29
     - 18,070

Hold repair left 828 cells in each partition and 76 at the top in release 2.0
(runs/r24), against 1,693 and 84 in release 1.2 (runs/r15), counted by ``make
hold_cells`` (Hold repair).

Clock and power
---------------

Clock distribution
~~~~~~~~~~~~~~~~~~

``clk_core`` enters at the north end of the spine, and two trees start side by
side at its port. The partitions' tree starts with a buffer placed at the
``clk_core`` port and reaches the four partitions' clock pins, among which the
tree builder balances it. Every partition's branch thus starts at the port, and
the branches of the north and the south partitions scale alike from SS to FF.
The last buffer in front of each pin is sized for its own partition. The spine's
tree reaches the spine's registers, clock gates and SRAM clock pins on
``clk_core``.

The spine's branch buffers are sized for arrival. Level by level from the root,
each buffer takes the size from BUFx2 to BUFx24 at which the mean arrival of its
registers and memories lies closest to the spine's mean, SS and FF counted
together, within the tree's 60 ps slew limit. The clock-tree stage sizes them on
the placement's parasitics and the global-route stage again on the global
routes. The buffers ahead of the whole spine and of the partitions' tree are
left to the balance between the levels.

Each SRAM clock pin hangs on a leaf buffer of its own, fed from the net above
the nearest register leaf and sized so that the SRAM is clocked close to the
registers beside it. At most two such buffers share one net, because each one
slows its branch. When the nearest net is full, the buffer takes the nearest net
with room only if that net lies at most 40 um further from the pin
(``MEMORY_BRANCH_REACH``), and otherwise hangs on the nearest net all the same,
so that no SRAM is clocked from a distant branch.

At both levels the trees' buffers, clock gates and nets are held (dont_touch,
and the cells FIRM) from the tree's build through the repair and legalisation
of the clock-tree, global-route and detailed-route stages, so that no repair
moves a clock cell once the tree is balanced. Each keeps its own flags after the
stage.

The two trees are balanced by their mean register arrival. For a partition this
is the arrival at its clock pin plus the partition's own mean latency behind the
pin. The partition's final layout gives that latency for clock slews of 0 to 80
ps at the pin, and the top interpolates it at the slew that its tree delivers. A
chain of buffers ahead of the first buffer of the tree that comes early takes up
the difference at SS and at FF. The balance is set after the clock tree and set
again on the global routes and on the extracted wires, and each time it reads
the spine's mean in full after the head buffers are sized and again after the
chain. The chain's buffers are legalised before the routes' parasitics are
estimated. On release 2.0's final layout three buffers stood ahead of the
spine's tree and none ahead of the partitions' tree (runs/r24).

``clk_cpu`` has a small tree of its own, from its port at the north end of the
spine. In ``shift`` the tester runs both clocks in step and the resets are timed
against both, so a chain of buffers ahead of this tree delays it until the mean
arrival at its registers meets the spine's. The chain held ten buffers on
release 2.0's final layout (runs/r24).

Each partition gates its tree at the head with one clock gate. The gate is
placed at the core's edge in front of the clock pin, so that the gated tree
starts there. The head gate is enabled while any stage holds a header or a
token, while a command arrives, while reset is asserted and while the reset
sweep runs. The input stage stays on the free-running branch, and its data flops
load through a separate gate on ``hdr_in_valid``. The command capture register
and the reset registers are also on the free-running branch, to let a command or
a reset reach an idle pipe.

Each pipe's descriptor path in the spine has a head gate, opened by the
partition's ``desc_valid`` and by reset, with the spine input register on the
free-running branch. Data registers elsewhere load through clock gates, which
leaves an idle block with the clock power of its trees and gates.

Clock nets above the last buffer level are trunks and are routed with double
spacing, on M5 and M6 behind a partition's head gate and on M6 and M7 at the
top. At the top the nets into the partitions' clock pins are trunks too.
Release 2.0's final layouts hold 16 trunk nets in the partition and 56 at the
top, by the rule report (runs/r24).

.. list-table::
   :header-rows: 1

   * - Tree
     - Root
     - Buffers at the clock-tree stage, release 2.0
     - Trunk layers
   * - partition, ``clk_core``
     - the partition's clock pin, with the head gate beside it
     - 83 in up to five levels, and one for each of the six SRAMs
     - M5, M6
   * - top, partitions' ``clk_core``
     - a buffer at the ``clk_core`` port
     - 8 in four levels
     - M6, M7
   * - top, spine's ``clk_core``
     - the ``clk_core`` port, behind the balancing chain
     - 121 in up to six levels, and one for each of the five SRAM clock pins
       on ``clk_core``
     - M6, M7
   * - top, ``clk_cpu``
     - the ``clk_cpu`` port, behind its delay chain
     - 11 in three levels, and one for the FIFO's read clock
     - M6, M7

The buffer counts come from the clock-tree stage of each level in release 2.0's
closing build (runs/r24) and leave out the head buffer of the partitions' tree,
the balancing chains and later repair.

Skew is at most 100 ps between any two registers of the block, measured flat, so
the spine's trees are balanced to the partitions' insertion delay. The mean
clock arrivals of the partitions' registers and the spine's registers may differ
by at most 25 ps at SS and at FF. Port registers behind gates still meet the
sign-off rule on clock arrival at port registers.

Insertion delay is measured from the block's clock ports on the final layouts of
both levels. The table gives release 2.0's, at 888.8 ps (runs/r24). Each figure
is the midpoint of the early and the late arrival with OCV, as the flat timing
check reads it. The partitions' clock pins and the spine's registers are read in
the top's own final timing with the partition's views, and the partitions'
registers and the skews in flat timing of both levels. Clock gates are left out,
and the SRAMs' clock pins count as registers, as they do in the flat timing
check. The flat timing check runs at SS and FF and gives each partition's mean
as an offset from the spine's, so the table has no TT column and no range over
the partitions' registers. Insertion delay at TT was not measured for release
2.0.

.. list-table::
   :header-rows: 1

   * - Clock pins, release 2.0
     - SS, mean (min to max)
     - FF, mean (min to max)
   * - the partitions' ``clk_core`` pins (4)
     - 213.6 ps (211.1 to 215.5)
     - 120.1 ps (117.5 to 121.8)
   * - each partition's registers (2,648), mean
     - 424.9 to 430.2 ps
     - 233.6 to 237.9 ps
   * - the spine's registers on ``clk_core`` (3,229)
     - 430.2 ps (417.9 to 443.0)
     - 237.2 ps (230.0 to 246.3)
   * - all registers on ``clk_core`` (13,821), skew
     - 25.1 ps
     - 21.8 ps
   * - registers on ``clk_cpu`` (163), skew
     - 12.4 ps
     - 5.2 ps

On release 2.0's final layouts the skew over all ``clk_core`` registers was
25.1 ps at SS and 21.8 ps at FF, against release 1.2's 63.3 and 54.3 ps
(runs/r19). The partitions' mean arrivals lay 0.0 to 5.3 ps before the spine's
at SS, and from 3.6 ps before to 0.7 ps after it at FF. The spine's registers
spread from 12.3 ps before to 12.8 ps after its mean at SS and from 7.2 ps
before to 9.1 ps after it at FF, so at SS the block's earliest and latest
registers both lie in the spine. Each level's own sign-off read a skew of 17.7
ps in the partition and 24.5 ps at the top, with a clock slew of at most 35.3
and 42.0 ps at TT (runs/r24). The causes of release 1.2's skew and the fixes
that release 2.0 made are recorded in runs/r23.

Timing budgets
~~~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the level's registers, and
each level measures its budgets itself. Port drivers are ``BUFx4_ASAP7_75t_R``
and loads are 5 fF. The top spends at most 60 ps on a header port (the port
buffer and at most 12 um of wire). The partition's header budgets add those 60
ps and the 25 ps offset between the levels to the block's.

.. list-table::
   :header-rows: 1

   * - Path
     - External delay
     - Left inside, after 28 ps of uncertainty
   * - block ``hdr_in*`` to the first flop
     - 376 ps
     - 888.8 - 28 - 376 = 484.8 ps, less setup
   * - block, last flop to ``hdr_out*``, ``desc_out*``
     - 470 ps
     - 888.8 - 28 - 470 = 390.8 ps
   * - block ``cpu_t*``, both ways
     - 1.8 ns
     - 4000 - 28 - 1800 = 2,172 ps
   * - partition ``hdr_in_*``
     - 376 + 60 + 25 = 461 ps
     - 888.8 - 28 - 461 = 399.8 ps
   * - partition ``hdr_out_*``
     - 470 + 60 + 25 = 555 ps
     - 888.8 - 28 - 555 = 305.8 ps
   * - descriptor and command buses, each side
     - 455.4 ps
     - 405.4 ps

The header ports' external delays are those of releases 1.0 to 1.3, so the
shorter period comes out of the time left inside each level: at 941.1 ps the
same rows left 537, 443, 452 and 358 ps.

The descriptor and command buses run between a partition register and a spine
register. The period less the uncertainty, the 25 ps offset and about 25 ps of
OCV on the clock path that the two registers do not share leaves 888.8 - 28 - 25
- 25 = 810.8 ps. Each side gets half, 405.4 ps, and sees an external delay of
888.8 - 28 - 405.4 = 455.4 ps. The same rule gave 431 ps a side and 482 ps at
941.1 ps. The partition's constraints use 455.4 ps for its descriptor, command,
reset and test ports, and its budgets stand in its sign-off configuration.

Every budget applies in both modes except those of the scan ports. In shift
the tester gives 470 ps at the block's scan pins (Integration notes, Port
budgets), and the top's scan route between those pins and a partition runs
through repeaters across the die. That route has a budget of its own, 1,000 ps
each way at SS, a tenth of the 10 ns shift period, so the partition's scan
budgets in shift are 470 + 1,000 + 25 = 1,495 ps in and out. ``make
scan_route`` holds the final top to the route's budget. Release 1.0's top
measured up to 406 ps in and 423 ps out, and release 1.2's first build up to
488 ps in and 642 ps out, where repair had put chains of small buffers on the
longest routes. In functional operation the scan inputs keep the boundary
buses' 455.4 ps, since the top times only their hold there.

Partition timing view
~~~~~~~~~~~~~~~~~~~~~

The top is timed with the partition's Liberty view, written from the routed
partition one corner at a time. Its port arcs carry no clock uncertainty, which
the top adds to every path into and out of a partition. The clock pin's minimum
period is the partition's own figure, with its 28 ps of setup uncertainty, 5%
OCV and path-pessimism removal. The timing-model writer evaluates this period at
the top of its clock-slew index (about 320 ps), where the paths from registers
into the head clock gate at the root of the tree lose most, and gave 945.3 ps at
SS on the layout of release 1.0 on which the fault was found (runs/r07). The
view instead limits the clock slew at the partition's clock pin to 60 ps, which
the top's sign-off checks as the pin's maximum transition, and gives the worst
minimum period for every slew up to that limit.

The figures below are from release 2.0's final partition at 888.8 ps, as the
view's writer logged them at each corner (release 2.0's closing build,
runs/r24). At SS the view's minimum period is 842.964 ps for every clock slew
from 0 to 60 ps. It lies 2.4 ps under the period less the partition's own
sign-off setup slack (888.8 - 43.5 = 845.3 ps), where release 1.0's view stood
3.5 ps above it (912.5 ps against 941.1 - 32.1 = 909.0 ps, runs/r10). The top
times each partition by this period, so from release 2.0 the view's minimum
period at SS must be at most 888.8 ps (Releases, Release 2.0).

.. list-table::
   :header-rows: 1

   * - Corner, release 2.0
     - Minimum period, writer's figure
     - Minimum period in the view, slew at most 60 ps
   * - SS
     - 872.08 ps
     - 842.964 ps
   * - TT
     - 676.167 ps
     - 676.167 ps
   * - FF
     - 586.411 ps
     - 586.411 ps

The top's sign-off compares each partition's clock pin with this period. Its
minimum-period item read +45.8 ps at SS on ``u_pipe0/clk_core``, +212.6 ps at
TT and +302.4 ps at FF, and the top delivered at most 35.7 ps of clock slew at
the partitions' clock pins at SS (``u_pipe3/clk_core``), against the 60 ps limit
(runs/r24).

Hold repair
~~~~~~~~~~~

Each path across the boundary is repaired for hold at one level only, and the
partition's minimum input delays state what the top delivers at FF.

.. list-table::
   :header-rows: 1

   * - Partition inputs
     - Source in the top
     - Minimum input delay at the partition
     - Repaired by
   * - ``hdr_in_*``
     - the block's ports, through one port buffer
     - 0 ps
     - the partition
   * - ``cmd_*``, ``rst_core_n``
     - the top's registers
     - 15 ps
     - the partition, beyond 15 ps
   * - ``scan_in``, ``scan_en``, ``test_mode``
     - the block's ports
     - 0 ps
     - the partition

The header inputs get no more than a port buffer and at most 12 um of wire in
the top, about 12 ps at FF. The mean clock arrivals of the levels may differ by
up to 25 ps, which can take all of it, so the partition repairs them from 0. The
top's own hold repair leaves the header nets alone. The command bus and the
reset leave a register of the top, whose clock-to-output time at FF is at least
about 37 ps with early derating. On release 1.0's final layouts (runs/r10) a
register of the top saw its clock up to about 14 ps before the spine's mean
(half the 27.7 ps skew at FF), and the partitions' mean arrival lay up to 8.4 ps
after the spine's, which left about 15 ps. On release 2.0's final layouts the
spine's earliest register saw its clock 7.2 ps before the spine's mean at FF and
the partitions' mean arrival lay at most 0.7 ps after it, which leaves about 29
ps (runs/r24). The top's sign-off checks every one of these paths against the
partition's view, and flat timing checks them through both netlists.

The flow repairs hold in sessions that hold both corners, so that a hold cell
keeps its setup guard at SS, with a margin of 12 ps over the 8 ps uncertainty.
Such a session drops the fast library's unconditional XOR2 and XNOR2 arcs, and
it takes the port budgets from a reference register that suits both corners,
where the fast corner alone picks the register nearest its own mean arrival.
After each stage that repairs hold (clock tree, global routing, detailed
routing) a session with the fast libraries alone checks hold with their
complete arcs and its own reference. Its misses go back to the stage once: the
stage runs again, and each missed end's capture clock pin takes the
difference between the two sessions' slacks as more hold uncertainty before
the last repair. Any miss after that stops the build. The stages also repair
once more after their last sizing for slew, which can swap a hold cell back to
a buffer. On the routes, the partition's and the top's repairs mend only the
ends under the margin.

Release 2.0's final layouts hold the hold cells below, counted by ``make
hold_cells`` by the class of the worst hold path through each (release 2.0's
closing build, runs/r24). runs/r23 compares them with release 1.2's.

.. list-table::
   :header-rows: 1

   * - Path class
     - Partition, each copy
     - Top's own
   * - header inputs
     - 544
     - 0
   * - command bus and reset inputs
     - 1
     - 6
   * - scan inputs and scan enable
     - 6
     - 2
   * - register to register
     - 151
     - 0
   * - scan shift, register to scan input
     - 25
     - 13
   * - register to memory
     - 101
     - 53
   * - other
     - 0
     - 2
   * - all, with their area
     - 828, 69.09 um2
     - 76, 4.81 um2

FF is the corner of least hold slack at both levels. Release 2.0's sign-off read
+12.3 ps of hold at FF in the partition and +10.3 ps at the top, in both modes,
and flat timing read +12.2 ps (runs/r24). At SS and TT the partition kept +18.3
and +16.3 ps and the top +32.5 and +18.9 ps. The top's worst hold path at FF is
a header input of the east partition ``u_pipe3`` (``hdr_in3_data[480]``), so the
header inputs of the east partitions keep at least +10.3 ps in sign-off, against
the goal of +5 ps (Releases, Release 2.0). In the flow's own timing those of
``u_pipe2`` and ``u_pipe3`` kept +12.4 ps each (runs/r23).

Power
~~~~~

Power is computed at TT on the final layout, with the switching activity of the
testbench's workload run (``+test=workload``) on the gate-level netlist, over
the run's full-load window, where every pipe takes a header in every cycle
(1,934.0 to 4,049.8 ns in release 2.0's run at 888.8 ps). The run is simulated
without cell delays, so glitch power is left out. The kit's SRAM views give
every SRAM an internal power and a leakage of their own, which they charge at
the clock pins in every cycle. The build writes copies of those views without
their power (``build/sram_views``, checked against the kit's in everything
else), and the sign-off counts each SRAM at its assumed power of the Memories
table alone: 2 x 1.5 + 4 x 1.2 = 7.8 mW in each partition and 4 x 2.5 + 0.5 =
10.5 mW in the spine.

.. list-table::
   :header-rows: 1

   * - Part of a partition, full load, release 2.0 (runs/r24)
     - Power (mW)
   * - SRAMs, assumed
     - 7.85
   * - clock tree and clock gates
     - 1.71
   * - registers
     - 5.78
   * - other logic
     - 2.98
   * - partition in all
     - 18.32

In release 2.2 the partition draws 17.86 mW at full load: its SRAMs 7.85 mW,
clock tree and gates 1.59 mW, registers 5.28 mW and other logic 3.14 mW, and the
top's sign-off run comes to 93.96 mW with 11.94 mW of the top's own standard
cells (release 2.2's closing build, runs/r27; Releases, Release 2.2).

Release 2.0's top sign-off run carried each partition at the 18.32 mW of the
partition's own run, 73.3 mW for the four, and added 10.6 mW for the spine's
SRAMs and 14.6 mW for the top's own standard cells, 98.5 mW in all (release
2.0's closing build, runs/r24). Release 1.2's came to 18.04 mW a partition and
96.6 mW in all at 941.1 ps (runs/r19).

Release 1.1's runs averaged the power over the whole workload run, reset sweep
and idle window included, and counted each SRAM at its view's power plus its
assumed power, about three times the assumed figure: 30.3 mW for a partition
and 154.9 mW for the top (runs/r10). The same layout at full load with that
counting drew 47.4 mW a partition and 229.8 mW in all (runs/r16).

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The static IR-drop limit of 3% per rail is shared between the levels, since
their drops add. A partition may drop 1%, measured from its supply pins, and the
top 2%, measured from feed points at an assumed bump pitch on M9, with several
points on the straps under each bump. The top's analysis carries each
partition's power from the partition's own sign-off run over that partition's
supply pins, and the run fails if that load is missing. Each SRAM counts at its
assumed power alone (Power).

The chip's package is not part of this block, so the top's feed points rest on
an assumed flip-chip bump array. Each rail has a bump every 50 um in x and y,
and the VSS array is shifted by half a pitch in both directions, so that
neighbouring bumps stand 35 um apart. This is the pitch of a fine micro-bump
array, and it gives 30 VDD and 20 VSS bumps over the block, or 7 to 11 mA a bump
at the block's typical power. Each bump sits on a 16 um pad, and every M9 strap
of its rail that passes under the pad is fed at three points along it. The
points are generated from the final layout by ``flow/bump_sources.py``.

M9 has 0.4 ohm a square in the sign-off analysis, so the feed points matter.
Fed at the bumps, M8 and M9 straps at 10.8 um pitch dropped 2.54% on VDD, over
the top's 2% share, against 1.36% when fed over all M9 straps. M8 and M9 carry
no signals, and the kit allows at most 2 um of width on M8, so the straps were
halved in pitch to 5.4 um instead of widened.

The sign-off analyses take the power of the full-load window. The drops below
are the worst on each rail, from release 2.0's closing build (runs/r24), beside
release 1.1's, whose runs averaged the power over the whole workload run and
counted each SRAM about three times (runs/r09, runs/r10).

.. list-table::
   :header-rows: 1

   * - Analysis
     - Partition, VDD and VSS
     - Top, VDD and VSS
     - Sum, VDD and VSS
   * - release 2.0, full load, each SRAM once (sign-off)
     - 0.61% and 0.97%
     - 0.84% and 0.80%
     - 1.45% and 1.77%
   * - release 2.2, full load, each SRAM once (sign-off)
     - 0.49% and 0.60%
     - 0.82% and 0.78%
     - 1.31% and 1.38%
   * - release 2.0's RTL, M5 pairs at 0.876 um offset, full load (sign-off)
     - 0.51% and 0.52%
     - not run
     - not run
   * - release 1.1, workload mean (sign-off)
     - 0.31%
     - 1.38% and 1.30%
     - 1.69%
   * - release 1.1, full load
     - 0.59%
     - 2.16% and 2.04%
     - 2.75%

In release 2.0 each level stays inside its share and both sums inside the 3%
rail limit, but the partition's VSS drop of 0.97% lies within 0.03 points of
its 1% share. Its worst point is the leaf buffer ``clkbuf_leaf_30__03027_`` of
the gated tree at (34.884, 102.06) um, on whose path M1 takes 41.6% of the drop,
M2 18.4%, the M5 to M6 vias 13.7% and the M1 to M2 vias 10.3%, by ``make
ir_layers`` on the sign-off's analysis. The partition's worst VDD point is the
free-running level-3 clock buffer ``clkbuf_3_0__f_clk_core`` at (47.25, 59.67)
um, where M2 takes 69.0%. The top's worst points are again the lumped loads that
the analysis puts on a partition's M6 supply pins, on ``u_pipe2`` at (197.136,
206.224) um for VDD and on ``u_pipe1`` at (31.248, 69.648) um for VSS (runs/r24).
The top's drop was not split by layer again. In release 1.2 most of it ran
along those minimum-width pins, and the top's own grid from the M6 to M7 vias up
to M9 took under 0.3% (runs/r16). Release 1.2's drops were 0.53% and 0.63% in
the partition and 0.82% and 0.79% at the top (runs/r19). Release 2.0 keeps the
grid of release 1.1.

The partition's VSS drop came from a strap that the grid generator left out.
The M5 straps stand in pairs, VSS west of VDD, at 5.4 um pitch from the core's
west edge. The rows of the channel between the SRAM columns begin at x 34.02
um, one macro halo east of the context banks. At an offset of 0.3 um that
channel's VSS strap stood at x 33.78 um, crossed no rail beside the context
banks and was removed as floating from y 42.7 um up. The channel's west half
then took its VSS current along up to 5.2 um of M1 and M2 rail from the strap
at x 39.18 um, and the gated tree's leaf buffers there set the worst point.

The offset is therefore 0.876 um, which moves every pair 0.576 um (12 M5
tracks) east and puts the channel's pair at x 34.356 and 34.548 um, inside its
rows. Every row segment now ends within 3.4 um of a pair, except the strip
along the core's east edge, whose rails reach 4.5 um past the last pair. The
number of pairs is unchanged. The channel regains its VSS strap, 84.8 um of M5
with 33 more M5 to M6 vias, which takes about six M5 tracks of the channel's
180 over the context banks. The M6 supply pins, the reserved tracks and the
partition's abstract are unchanged. On release 2.0's RTL the partition drops
0.51% on VDD and 0.52% on VSS, at leaf buffers of the gated tree in the header
band, midway between two pairs (runs/r26).

Note that the VDD rail at y 59.67 um, just below counter bank 2, gets no M2 to
M5 via under that SRAM. The core straps stop 0.572 um below the SRAM
(the memories' grid halo and the M5 spacing), which leaves 7 nm of strap over
that rail, and the grid generator removes the vias. The rail is fed from the
straps west of the east column. In release 2.0 a level-3 clock buffer on it
dropped 0.61%, and on the moved grid that rail drops 0.15%.

Idle power
~~~~~~~~~~

Idle power is the standard-cell power with both clocks running and no headers
arriving. It must be at most 15% of the full-load power, where each pipe
receives a header in each cycle. Both figures come from the testbench's workload
run, in two windows, on the final layout, with ``clk_core`` at 888.8 ps. On
release 2.0's final layout the idle-power check gave 4.86 mW idle, 1.81 mW of it
clock power, against 57.05 mW at full load, which is 8.5% (runs/r24), where
release 1.2's gave 8.9% at 941.1 ps (runs/r19). The SRAMs, which the check
leaves out, count at their assumed 41.7 mW in both windows.

Manufacturability and test
--------------------------

Cells with five or more signal pins, scan flops included, get one site of
placement padding (0.054 um) on each side. Utilization figures leave the padding
out. Clock trunks keep to the layers given in Clock distribution. The project's
rule report checks these rules, the reserved tracks and the routing layers on
the final layouts, lists each exception and must show none.

Each partition has eight scan chains, and in release 2.0 its 2,642 flops form
chains of 330 or 331. The top has 36 chains. Chain 8p + k is chain ``k`` of pipe
``p`` and passes straight from the top's pins to the partition. In release 2.0
chains 32 to 34 hold the top's own ``clk_core`` flops (1,069, 1,070 and 1,070),
and chain 35 its 146 ``clk_cpu`` flops (release 2.0's closing build,
runs/r24). A chain holds the flops of one clock domain only, and no chain ends
on a synchronizer's first stage. Spare flops join no chain until a change uses
them (Release 1.3).

The chains are first stitched by location after the first global placement, so
that placement sees them. Once the clock tree stands they are stitched again,
before any repair (``flow/scan_restitch.tcl``): the flops are grouped by leaf
clock net, the partition's chains each take a band of groups by height and the
top's ``clk_core`` chains strips from west to east, and within a chain each
group's flops follow nearest neighbour first. Two flops on one leaf net see
almost the same clock, while a link between leaf nets carries the 5% derate of
the tree branches that its flops do not share, up to about 40 ps at FF. So
nearly every link now needs no hold cell (runs/r15). Scan shift is simulated
through each chain, from the chain report of the second stitch.

On release 2.0's final layouts the links from each flop's ``QN`` to the next
``SI`` come to 5,183 um over 2,634 links in the partition and 6,660 um over
3,351 links at the top, by placement's Manhattan distance, and the scan shift
paths hold 25 hold cells in a partition and 13 at the top, against limits of 525
and 50 (``make hold_cells``, runs/r24). Release 1.2's links came to 5,257 and
6,515 um (runs/r19).

Releases
--------

Main builds release 2.2 (Release 2.2), a new implementation of both levels at
1.125 GHz with release 2.1's function and less power. Release 2.0 closed the
block at 1.125 GHz (Release 2.0), and release 2.1 is a metal-only change of its
top that adds a lost-request flag to the status word (Release 2.1); both rebuild
from commit de7219e. Releases 1.0 to 1.3 ran ``clk_core`` at 941.1 ps (1.0625
GHz) and rebuild from their own commits: release 1.0 from 61b268e, release 1.1
from 8cd5156, and releases 1.2 and 1.3 both from 313b9b5. An older commit is
rebuilt from a clone in a folder with nothing beside it, since the sign-off's
lock check compares with the current release's locked limits and bench (the
README gives the commands). The document Releases gives each one's targets and
measured figures.

Release 1.0
~~~~~~~~~~~

Release 1.0 is the first implementation of both levels (runs/r10).

Release 1.1
~~~~~~~~~~~

Release 1.1 added the Ingress_E-CID condition to the ingress check as an
engineering change on release 1.0's routed partition: the RTL and bench changes
were patches that make applied to a copy of the sources, ``flow/eco.tcl``
brought the synthesized cones of the five new flags into the routed database
and joined the flag of the chosen offset to the match at GRP bit 1, and the
top's layout stayed release 1.0's byte for byte. That release had no spare
cells, so the change used the base layers (runs/r11, runs/r13, runs/r14).

Release 1.2
~~~~~~~~~~~

Release 1.2 is a new implementation of both levels from the RTL, under the same
limits, outlines, clocks, modes, port names and floorplan:

- The Ingress_E-CID condition is in the RTL, as release 1.1's patch wrote it,
  and the testbench and reference model are release 1.1's (runs/r14).
- The scan chains are stitched again after the clock tree, grouped by leaf
  clock net, which frees most of the hold cells that release 1.0 spent on scan
  shift paths (Manufacturability and test, runs/r15).
- Each SRAM counts once, at its assumed power, and power and IR drop are taken
  over the workload's full-load window (Power, Power grid and IR drop, runs/r16).
- Clusters of spare cells stand on a grid of about 20 um at both levels
  (Integration notes, Spare cells; runs/r17).
- Hold is checked at FF alone after each stage that repairs it (Hold repair,
  runs/r18).
- The top's scan route has a budget of its own (Timing budgets).

Release 1.3
~~~~~~~~~~~

Release 1.3 changed the partition's function in metal only, on release 1.2's
routed partition and its spare cells. Every base layer stayed as it was, fill
and taps included, so that partitions already in manufacture change by new
metal masks alone. The top's layout stayed release 1.2's and was signed off
again with the changed partition's views.

The change made release 1.1's rule switchable per context: bit 15 of a context
entry's flags permits a nonzero Ingress_E-CID (Interface specification, Drop
reasons and Tables). In the RTL it is one OR of the selected entry's bit 15 into
the Ingress_E-CID term of the match, on the accept path from the context SRAMs
into the counter bypass. Release 1.3 took it from patches in
``eco/ecid_exempt``, which make applied to a copy of the sources; release 2.0
holds it in the RTL, model and bench. Its sign-off configurations
``eic_pipe-eco`` and ``eic_top-eco`` left main with release 1.3 and rebuild
from commit 313b9b5.

The metal-only ECO flow stays in main for release 2.0's spare cells. ``make
eco`` (``ECO_CHANGE`` names the change folder) runs these steps on a routed
partition, as it did on release 1.2's for release 1.3:

1. ``flow/eco.tcl`` sources the change's ``edits.tcl``. The edits find the logic
   by query: the gate that selects bit 15 from both context banks, the gates
   that combine the chosen E-tag offset with the parser's nonzero flags, and the
   match gate that ANDs those terms with GRP. For each new gate they take the
   free spare of a suitable kind that lies nearest, in sum, to the pins that it
   connects. The step clears dont_touch on exactly the spares that it takes,
   takes off the cluster's tie net only the inputs that it uses, connects them
   and the output, and fails if any instance is added, removed, resized or moved.
   A used spare keeps its name. No repair runs.
2. ``flow/eco_wires.py prune`` keeps every released wire of the touched nets
   but the stub to each pin that left its net, cut back to the last junction or
   to the last via below the layers that the change may use. A stub cut at such
   a via leaves an open end, which the new branch must join.
3. ``flow/eco_route.tcl`` routes the new branches in a scratch session from the
   DEF. Every released wire is held there as a special wire of its own net, so
   the router neither moves nor reroutes any of them, and each touched net keeps
   only its new pins and one join point on its held wire (the open end, or the
   held point nearest to the new pins).
4. ``flow/eco_wires.py splice`` adds the new branches to the pruned nets,
   joins them at shared points and fails on any new or removed shape above the
   fixed layers or on any component that differs from the start.
5. ``flow/eco_final.tcl`` reads the result, sets dont_touch again on every free
   spare gate, checks placement and the routing rules and writes the database,
   netlist, chain report, parasitics and timing reports. It leaves the
   clusters' tie cells, whose outputs are connected, without the flag.

Release 1.3's new wires used M1 to M3, V1 and V2, and V3 and M4 to M9 with their
vias were frozen. The range and a maximum of 21 rerouted nets were fixed before
the first run, from the spares' places and the touched nets' released wires.
The first drawing, one AO22 spare with the released bit-15 selector on one
input, missed setup by 115.4 ps at SS, and rewiring that selector to earlier
copies of the bank select broke the M2 end-of-line rule. The change that was
kept selects bit 15 again close to the SRAMs' pins with a second AO22 spare and
only adds loads to large nets. Its path had +36.3 ps at SS with the flow's
extraction, the block's worst in flat timing, and the frozen check found 0
cells changed and 10 nets rerouted (runs/r21).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Goal of release 1.3
   * - cells added, removed, resized, moved
     -
     - 0 each
   * - spare cells used
     - none
     - the fewest that the change needs, each listed with its cluster
   * - mask layers changed
     -
     - M1 to M3, V1 and V2 at most
   * - nets rerouted
     -
     - 21 at most
   * - setup at SS and hold at FF, both modes, both levels and flat
     - positive
     - positive, with the change's paths before and after
   * - full-load IR drop, utilization, placed instances
     - 0.53/0.63% and 0.82/0.79%, 54.52%, 76,308
     - unchanged

The ECO flow takes any change folder ``eco/NAME`` with its patches and
``edits.tcl`` for the partition, ``top_edits.tcl`` for the top, or both, and
starts from the routed databases that main builds, or from those named by
``ECO_START`` and ``ECO_TOP_START``. Release 1.1's change added cells in free
sites, and that flow rebuilds from release 1.1's commit.

Release 2.0
~~~~~~~~~~~

Release 2.0 closes the block at 1.125 GHz: ``clk_core`` is 888.8 ps at SS in
mode ``func``, where releases 1.0 to 1.3 ran 941.1 ps. Its RTL holds release
1.3's function: bit 15 of a context entry's flags permits a nonzero
Ingress_E-CID, with the bit clear release 1.1's rule stands, and after reset
every context entry is 0 (Interface specification, Drop reasons and Tables).
The outlines (partition 50.976 x 129.600 um, block 228.744 x 276.750 um), the
top-level pins, the port names, the partitions, the floorplan, the modes,
``clk_cpu`` (4 ns) and the 100 MHz shift clock are those of releases 1.0 to
1.3, so the block drops into the chip's floorplan unchanged. The clock
uncertainty (28 ps for setup, 8 ps for hold), the 5% OCV and the SS, TT and FF
corners are unchanged, and the port budgets are derived again at 888.8 ps
(Timing budgets). Release 2.0 rebuilds from commit de7219e, releases 1.2 and
1.3 from commit 313b9b5, and release 1.3's ECO configurations, ``eic_pipe-eco``
and ``eic_top-eco``, left main with them.

The goals set release 2.0 against the figures that releases 1.2 and 1.3
measured at 941.1 ps (runs/r19, runs/r21).

.. list-table::
   :header-rows: 1

   * - Figure
     - Releases 1.2 and 1.3
     - Goal of release 2.0
   * - SIGNOFF PASS at ``eic_pipe`` and ``eic_top``, with ``signoff run
       --release``
     - both levels, at 941.1 ps
     - both levels, at 888.8 ps
   * - setup at SS, ``func``: partition, top, flat
     - +52.7, +45.2, +36.3 ps
     - partition at least +5 ps, with its timing view's minimum period at most
       888.8 ps; top and flat positive
   * - hold at FF, both modes: partition, top, flat
     - +10.2, +1.2, +8.4 ps
     - positive; the top's header inputs into the east partitions at least
       +5 ps
   * - flat skew at SS and FF
     - 63.3 and 54.3 ps
     - at most 45 and 35 ps; the spine's earliest register at most about 12 ps
       before its mean; the partitions' mean arrival at most about 8.5 ps from
       the spine's at FF
   * - partition utilization, placed and final
     - 50.27%, 54.52%
     - final at most 55%, placed capped by the measured growth
   * - SLVT share of cells
     - 0%
     - at most 35%, stated
   * - full-load IR drop, partition and top (VDD/VSS)
     - 0.53/0.63%, 0.82/0.79%
     - at most 1% and 2%
   * - idle power over full load, standard cells
     - 8.8%
     - at most 15%
   * - spare cells, partition and top
     - about 1%, 5.1%
     - about 1%; the top's count at a 15 um reach stated
   * - latencies, partition and block output
     - 2 and 5 cycles, 2 and 9 cycles
     - unchanged, within 8 and 13 cycles

Setup is closed on the placed layout before routing. Earlier builds lost 12.6
to 27.3 ps of setup slack in the partition and 4.6 to 19.1 ps at the top
between placement and sign-off, so before detailed routing the placed setup
slack at SS is at least release 1.2's measured loss, about +28 ps in the
partition and +20 ps at the top. A placement short of it is not routed: its
paths are fixed first.

A path is fixed at its cause. Logic depth is fixed in the RTL and wire length
in the floorplan or the placement. Drive strength is taken first by threshold
voltage, since the kit's RVT, LVT and SLVT cells share a footprint and a swap
moves no cell; SLVT cells stay at most 35% of the cells, and the share is
stated. Area is not the lever: the final partition utilization is at most 55%,
and the placed utilization is capped by the growth measured from placement to
the final layout (4.25 points in release 1.2). Speed comes from threshold
voltage and from the hold cells that the clock-tree fixes give back.

The top times each partition by its timing view's minimum period, which on
release 1.0's final layout ran about 3.5 ps above the partition's period less
its own setup slack (Partition timing view). The partition therefore closes with its own setup at SS at least
+5 ps and its view's minimum period at SS at most 888.8 ps.

The three clock-tree causes of release 1.2's skew are fixed (runs/r20): the
partition's tree, which the clock-tree stage's setup repair moved after the
tree was built; the spine's buffer of the FIFO's write clock, on a late branch
127 um from its registers; and the spine's small level-3 branches that the
resize step left. The skew goals at SS and FF, the spine's earliest register
and the partitions' offset at FF follow from what the three fixes leave, and
the top's header inputs into the east partitions, which rest on that offset,
keep at least +5 ps of hold.

Spare gates and tie cells carry dont_touch from placement, and spare flops
from the end of the clock-tree stage, since a dont_touch flop stops the
clock-tree builder. The final databases carry it on every spare too. The
clusters keep their 15 um reach, and the top's count of spare cells is stated.
The top's pins stay release 1.2's: a project check compares the top's LEF pins
with a list generated from release 1.2's LEF.

Release 2.0's closing build (runs/r24) meets every goal above, with the figures
below. Both levels pass sign-off at 888.8 ps. The spine's earliest register at
SS stands 12.3 ps before its mean, at the goal of about 12 ps. The top's LEF pins match
release 1.2's list, and every free spare of both levels is dont_touch on the
final databases.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
   * - setup at SS, ``func``: partition, top, flat
     - +43.5, +26.2, +25.9 ps; the partition's view 842.964 ps
   * - placed setup at SS before detailed routing: partition, top
     - +46.3, +34.6 ps
   * - hold at FF, both modes: partition, top, flat
     - +12.3, +10.3, +12.2 ps; the top's worst is a header input of
       ``u_pipe3``
   * - flat skew at SS and FF
     - 25.1 and 21.8 ps; the spine's earliest register 12.3 ps before its mean
       at SS; the partitions' offsets at FF -3.6 to +0.7 ps
   * - partition utilization, placed and final
     - 50.46%, 53.07%
   * - SLVT share of cells
     - 0%, with 6,886 LVT cells of the block's 72,200
   * - full-load IR drop, partition and top (VDD/VSS)
     - 0.61/0.97%, 0.84/0.80%
   * - idle power over full load, standard cells
     - 8.5%
   * - spare cells, partition and top
     - 143 (1.2%), 1,199 in 109 clusters at the 15 um reach (5.2%)
   * - latencies at the block's outputs, header and descriptor
     - 2 and 9 cycles

Release 2.1
~~~~~~~~~~~

Release 2.1 changes the top's function in metal only, on release 2.0's routed
top and its spare cells, one spare flop among them. Every base layer of the top
stays as it was, fill and taps included, so that a chip already in manufacture
with release 2.0 changes by new metal masks alone. The partition does not
change: release 2.1 takes release 2.0's partition layout and views byte for
byte.

Bit 32 of the status word becomes a sticky flag of lost configuration requests
(Interface specification, Commands). In the RTL it is one register beside the
drop count in ``cfg_collect``, set by the OR of the four pipes' drop terms and
cleared by the status clear and the core reset, and one term in bit 32 of the
response data register. The change is the folder ``eco/lost_flag``: the RTL
patch, the model and bench patches, and ``top_edits.tcl``. Main's RTL, model and
bench stay release 2.0's, and make applies the patches to a copy of the sources
(``make eco-source``).

The top's ECO stage runs on the routed top alone, with release 2.0's partition
views as they are. It takes release 1.3's steps (Release 1.3) at the top level:

1. ``flow/eco.tcl`` reads the routed top with both modes and its parasitics and
   sources ``top_edits.tcl``. The edits find the signals that the change reads
   by their function: ``flow/eco_find.py`` evaluates the released netlist on
   4,096 random vectors and takes each drop term as the difference that a
   pipe's request makes to bit 0 of the drop count with the other pipes idle,
   the count's keep term (``core_reset_n`` and not the status clear) as the
   difference that bit 15 of the count makes to its own next state, and the
   status load as the difference that bit 15 of the wait count makes to bit 31
   of the response data. A second set of vectors holds the command at a status
   read of index 0, which the load needs, and a net must match on both sets.
   Pipes 0 to 2 have their drop term as an AND5 output, pipe 3 only as its
   complement, and the edits are written for those forms and stop on any
   other.
2. For each new gate the edits take the free spare of a suitable kind that lies
   nearest to the pins that it connects, clear dont_touch on exactly that
   spare and connect only the pins that they use. An AOI21 or OAI21 serves as a
   2-input NOR or NAND with A1 and A2 on one net, and the other input, a single
   pin load, takes the later drop term. The flop is clocked from the drop
   count's leaf nearest to it and joins a ``clk_core`` chain of the top between
   the two links nearest to it. ``join_chain`` takes only the chains of the
   flop's own clock that hold flops at this level, which passes over chains 0
   to 31 (through the partitions) and chain 35 (``clk_cpu``), and leaves the
   clock as the edits put it. The stage fails on any instance added, removed,
   resized or moved, and runs no repair.
3. The edit stage also times the change before routing, at SS and FF in both
   modes: every touched net is estimated from its pins' places and every other
   net keeps its released parasitics. This is the trial that fixed the form
   of the change below.
4. The pruning, the scratch routing session and the splice are release 1.3's.
   In the scratch session a net with more than eight kept pins (the clock leaf
   and the scan enable) is routed in a pass of its own after the others, which
   are held by then: the session cannot connect such a net's kept pins to its
   held wire, and the router's repair of those pins otherwise spread over the
   other new branches and left a short between two of them.
5. ``flow/eco_final.tcl`` reads the result with both modes, sets dont_touch
   again on every free spare, checks placement and the routing rules, and
   writes the database, netlist, chain report, parasitics and timing reports.
   The abstract is written as release 2.0's is, and its pins are put in release
   2.0's order, since a database read from DEF lists the supply pins first.

``make check_eco_partition_release`` shows that the partition's DEF, GDS,
netlist and views equal release 2.0's byte for byte, against the SHA-256 list
``checks/partition_release_2_0.txt`` that ``checks/release_files.py`` wrote
from release 2.0's closing build. It takes the place of release 1.3's check that
the top is unchanged, and ``make eco_partition_case`` shows it failing on a
partition view changed by one byte.

The change as the trial fixed it, before the routing run:

.. list-table::
   :header-rows: 1

   * - Gate
     - Function
     - Spare (cluster 12, at about 113.6 to 114.7, 46.7 to 47.5 um)
   * - NOR of the drop terms of pipes 0 and 1
     - NOR2, one pin on each term
     - ``spare_c12_nor2``
   * - NAND with the complement of pipe 3's term
     - NAND2
     - ``spare_c12_nand2``
   * - NOR with pipe 2's term, the complement of any drop
     - AOI21 as a NOR2, pipe 2's term on B
     - ``spare_c12_aoi21``
   * - the flag's next state, (keep and flag) or any drop
     - OAI21 of the keep term's complement, the flop's QN and the complement of
       any drop
     - ``spare_c12_oai21``
   * - the flag
     - SDFHx1; D the next state, QN the complement of the flag
     - ``spare_c12_flop``
   * - the flag from QN
     - inverter
     - ``spare_c12_inv``
   * - bit 32 of the response data, the flag on a status load
     - AO22 of the status load and the flag, and the released next state of
       ``u_builder.data[32]`` on both B inputs
     - ``spare_c12_mux``

The flop is clocked from ``clknet_leaf_21_clk_core``, the drop count's leaf of
branch ``clkbuf_4_5__f_clk_core`` (31 sinks before, 32 after; the branch is
free-running, so the flag's clock is the count's). It joins chain 33 between
``u_engine.state[1]`` and ``u_engine.pending[2]``, whose scan enable it takes,
so the chain grows from 1,070 to 1,071 flops. The new wires use M1 (via
landings), V1, M2, V2 and M3, and V3 and M4 to M9 with their vias are frozen
(``ECO_TOP_LAYERS`` and the frozen table of ``signoff/eic_top-eco.toml``). The
change connects 18 nets, 7 of them new, and the rerouted-net maximum is 20,
those 18 and two for neighbours moved aside.

The trial's figures at SS, in the flow's timing with the new branches
estimated, against release 2.0's routed top (``build/eco/eic_top/6_eco_before.rpt``
and ``6_eco_trial.rpt``):

.. list-table::
   :header-rows: 1

   * - Path
     - Release 2.0
     - Trial
   * - worst through pipe 0's drop term (``u_fifo.write_gray[0]`` into
       ``u_collect.drop_count[2]``), the top's worst path
     - +25.9 ps
     - +21.6 ps
   * - worst through the drop terms of pipes 1, 2 and 3
     - +30.0, +34.3, +85.6 ps
     - +25.6, +29.1, +82.2 ps
   * - the flag's set path, into ``spare_c12_flop``
     -
     - +252.1 ps
   * - into ``u_builder.data[32]``
     - +160.4 ps
     - +119.1 ps

Both the tapped worst path and the flag's set path keep more than the top's
routing guard band of +11 ps, so the change takes one spare flop, and the RTL
patch has the flag as one register in that form. A first drawing took the
AOI21 for the pair of pipes 0 and 1, with pipe 0's term on both A inputs, and
left the tapped path at +12.6 ps after routing. The pair now takes the NOR2,
and each tapped term is one pin load.

The goals set release 2.1 against release 2.0's closing figures (runs/r24),
and release 2.1's closing build (runs/r25) meets each of them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Goal of release 2.1
     - Release 2.1
   * - SIGNOFF PASS
     - ``eic_pipe``, ``eic_top``, ``--release``
     - also ``eic_top-eco``, with ``--release``
     - all three, with ``--release``
   * - cells added, removed, resized, moved
     -
     - 0
     - 0, 0, 0, 0
   * - spare cells used
     - none
     - the fewest that the change needs, each with its cluster; one flop, or
       two where the trial needs the registered set
     - seven in cluster 12, one flop (table above)
   * - clock tree
     -
     - one new sink on an existing leaf; the leaf's and the flat skew stated
       before and after
     - ``clknet_leaf_21_clk_core``, 31 to 32 sinks, its spread 1.0 to 2.6 ps at
       SS and 1.1 to 2.8 ps at FF; flat skew 25.1 and 21.8 ps before and after
   * - scan chains
     - the top's own chains 32 to 35
     - one ``clk_core`` chain 1,070 to 1,071 flops; shift hold at FF positive
     - chain 33, 1,071 flops; the new links +15.0 and +10.6 ps
   * - mask layers changed
     -
     - the fewest that the connections need, listed
     - M1 (VIA12 landings), V1, M2, V2, M3
   * - nets rerouted
     -
     - at most the maximum set before the run
     - 18 of at most 20
   * - setup at SS and hold at FF, both modes, top and flat
     - +26.2, +10.3; flat +25.9, +12.2 ps
     - positive; the tapped worst path and the flag's set path at least +11 ps
       in the flow's timing at the trial, and both stated before and after
     - +18.7, +10.4; flat +18.1, +12.2 ps; at the trial +21.6 and +252.1 ps,
       after routing +18.1 and +249.6 ps
   * - full-load IR drop, utilization, placed instances
     - 0.84/0.80% top; 72,229
     - unchanged
     - 0.84/0.80%; 72,229 (1,764 spares unused, 7 used)

Release 2.2
~~~~~~~~~~~

Release 2.2 is a new implementation of both levels from the RTL at 888.8 ps, on
release 2.0's outlines, top-level pins, partition pins, clocks, modes, port
names, partitions and floorplan, so that it takes release 2.0's place in the
chip. It carries release 2.1's lost-request flag in the top's RTL and takes
back standard-cell power that release 2.0 spent on registers that hold their
value and on wires that toggle with data that nothing reads. The partition's
power grid regains a strap that the grid generator had dropped, which gives its
full-load IR drop a margin inside the 1% share.

Function. Release 2.1's RTL patch is folded into the top's RTL, and release
2.1's bench and model are the project's. No port changes what it does or when:
the top sign-off's twelve bench runs log exactly what release 2.1's bench
logged on release 2.1's RTL (``make bench_logs``, against
``checks/bench_logs_release_2_1.txt``). Every new clock gate sits behind the
``clock_gate`` wrapper and is open in reset, in the partition also during the
reset sweep (``open`` low), and in every cycle in which its registers may load.
The registers keep their enables, and the reset, sweep and command-capture
registers keep their clocks. Each gated register is checked in the twelve runs
against a shadow copy that loads on release 2.1's clock and enable (``make
gate_shadow``, ``checks/gate_shadow.sv``), which fails on a gate that misses a
load (``make gate_shadow_case``). The register set changes nowhere, but
release 2.1's module and the gated one were not compared by an equivalence
tool: with the clock gates read as enables, the equivalence checker left the
gates' latches unpaired and gave no answer (runs/r27).

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Open
   * - ``u_held_gate`` (partition)
     - ``u_command.held_data``, 64
     - reset, sweep, ``token_stage1``
   * - ``u_word_gate`` (partition)
     - ``u_command.word``, 90
     - reset, sweep, ``token_stage2``, a request word to load
   * - ``u_drop_gate`` (partition)
     - ``u_drop.counts``, 192
     - reset, sweep, ``token_stage2``, a header out with a drop reason
   * - ``u_collect.g_pipe[p].u_slot_gate`` (top, 4)
     - the pipe's two holding registers, 180
     - reset, the pipe's ``request_valid``
   * - ``u_broadcast.g_pipe[p].u_copy_gate`` (top, 4)
     - the command copy beside the partition, 87
     - the pipe's reset, a command load for the pipe
   * - ``u_builder.u_data_gate`` (top)
     - the response data register, 64
     - reset, a load of zero, status or completion
   * - ``u_engine.u_command_gate`` (top)
     - the engine's command register, 90
     - reset, a command's start

The attribute stages pass every descriptor through their input register, from
which the request command ran across the spine to the holding registers, and
the merge register, from which the completion data ran to the response
builder. Those wires toggled with every frame although their loads take them
only with a request or a completion. Gate cells (``hold_low``, one AND2 a bit)
hold the request command, the completion data and each memory's write data at
0 but for a request, a completion or a write. They are cells because synthesis
takes plain logic out again where the loads' enables already cover it, and the
top's placement puts each beside the register that feeds it, since a gate at
the far end leaves the long wires toggling.

Hold gate reach. The wire from a register to its gate still carries every
change of the data, so it must stay short against the wire that the gate holds
still. In the top sign-off's full-load activity the gates' 615 registers switch
4.61 x 10^8 times a second on average (0.41 times a cycle). At the platform's
signal-wire estimate of 0.1733 fF/um and 0.7 V, one micron of such wire draws
0.5 x 0.1733 fF x (0.7 V)^2 x 4.61 x 10^8 /s = 0.0196 uW. The gates took about
1.7 mW off the long wires and draw 0.3 mW themselves, which leaves 1.81 uW a
gate, the power of 92.7 um of that wire. A gate may stand at most a tenth of
that from its register, 9.2 um (9.27 um rounded down) between the two cells'
centres (Manhattan), so that all 772 gates at the bound would give back a tenth
of their saving (0.14 mW). The placement step's legalization left the gates
0.30 to 1.86 um from their registers on release 2.2's layout (mean 0.89 um),
which leaves about 7 um for the resizing and legalization of the later stages.

``make hold_gate_distance`` measures every gate of the top's final layout
against this bound (``CHECK_HOLD_GATE_REACH``). The register is found as the
placement step finds it, from the gate's A pin through buffers and inverters.
The check fails on a gate beyond the bound, on a gate that no register feeds in
that way and on a layout without gates, and lists each gate's distance in
``hold_gate_distance.txt`` under the checks folder. The length of the path
through the buffers and inverters between register and gate is listed too, but
not judged. ``make hold_gate_distance_case`` moves the first gate by name that
lies within the bound to 5 um beyond it, in a copy of the final database, and
requires the check to fail on that gate.

Release 2.2's final top fails the check. The gates stand beside their registers
after the placement step and are moved or replaced by the stages after it:

.. list-table::
   :header-rows: 1

   * - Top layout, release 2.2
     - Gates
     - Fed by a register
     - Distance, maximum and mean (um)
     - Beyond 9.2 um
     - Path through buffers and inverters over 9.2 um
   * - before the placement step
     - 772
     - 772
     - 187.18, 58.67
     - 626
     - 629
   * - after the placement step
     - 772
     - 772
     - 1.86, 0.89
     - 0
     - 540
   * - after detailed placement and timing repair
     - 761
     - 759
     - 21.79, 3.24
     - 40
     - 137
   * - after the clock tree
     - 761
     - 747
     - 23.57, 4.24
     - 63
     - 158
   * - final
     - 761
     - 745
     - 23.57, 4.23
     - 63
     - 159

The timing repair after detailed placement rebuilt 38 cones of logic, and 11
write-data gates are no longer found under their names (the one traced,
``u_attr0.u_write_hold.g_bit[0]``, became a new AND2 cell, ``remap12860``). It
also swapped the inputs of ``u_attr3.u_write_hold.g_bit[36]`` and ``[38]``,
whose A pins now carry the write enable, and resized and moved gates. The
farthest (``u_attr3.u_command_hold.g_bit[89]``, now AND2x4) stands 23.6 um from
its register in the final layout. Hold repair in the clock-tree and routing
stages put hold buffers (HB1xp67, HB2xp67) between 14 registers and their
gates, where the search stops. The placement step moves the gates but not the
buffers on their A nets, so after it 540 gates take their data through buffers
left near their old places, up to 334 um away. Repair removes most of them, but
in the final layout 159 paths through buffers still exceed the bound, the
longest 194 um, which the distance between the cells does not show. The final
gates' distances add up to 3,154 um (about 0.06 mW at the rate above) and their
paths through buffers to 5,514 um (about 0.11 mW).

Power breakdown. Release 2.0's full-load power at TT from the sign-off's own
runs (release 2.1's closing build, whose release 2.0 layouts equal release
2.0's closing build byte for byte; ``make power_breakdown``, which splits a
register's internal power into its clock-pin part and its data part by a fit
over the level's registers):

.. list-table::
   :header-rows: 1

   * - Cause, release 2.0
     - Partition (mW)
     - Top (mW)
   * - register clock pins, registers whose Q toggles
     - 2.88
     - 2.46
   * - register clock pins, registers whose Q holds (under 1% of cycles)
     - 0.74
     - 1.94
   * - register data toggles
     - 2.16
     - 1.33
   * - other logic
     - 1.57
     - 0.81
   * - clock-tree buffers and gates
     - 1.71
     - 2.21
   * - hold cells (header inputs, register to register, to memory, scan)
     - 0.18 (0.13, 0.03, 0.01, 0.01)
     - 0.01
   * - port buffers (outputs, inputs)
     - 0.87 (0.56, 0.30)
     - 3.29 (2.33, 0.97)
   * - repair buffers
     - 0.37
     - 2.59
   * - leakage (LVT, RVT)
     - 0.003 (0.002, 0.001)
     - 0.004 (0.002, 0.003)
   * - standard cells in all
     - 10.47
     - 14.65

By unit the partition's power lies in the header path (``u_realign`` 2.57 mW,
``u_input`` 1.33 mW) and in gates that synthesis left without a unit (4.69
mW). The top's lies in the four attribute stages (0.97 mW each), in the
holding registers (``u_collect``, 1.02 mW, all of it clock pins of registers
that hold) and the command copies (``u_broadcast``, 0.47 mW), and in port and
repair buffers. Of the top's repair buffers, the trees rooted at the four
attribute stages' input registers took 1.83 mW, most of it on the branches to
the holding registers. Every clock gate's enable was high through the
full-load window, so release 2.0's gated registers were clocked in every cycle.

Levers. Each was estimated from the breakdown before it was built, with the
area of the cells that it adds or removes, since the partition's final
utilization must stay at or above 49.5% on its fixed outline. The results are
the sign-off's standard-cell power of the build that first carried the lever
against the build before it (runs/r27).

.. list-table::
   :header-rows: 1

   * - Lever
     - Cause
     - Estimate
     - Result
   * - gates on the partition's registers that hold
     - 346 registers clocked in every cycle, 0.47 mW of clock pins
     - 0.55 mW a partition with their leaf nets; 3 ICGs (+1 um2)
     - 0.39 mW a partition (first build); the drop counters' gate opens on
       about a quarter of the cycles, on frames with a drop reason
   * - gates on the top's registers that hold
     - 1,222 registers, 1.65 mW of clock pins
     - 2.1 mW with their leaf nets; 10 ICGs
     - 1.55 mW of registers and 0.34 mW of leaf buffers (first build); the
       engine's command register in the third build
   * - request, completion and write data held at 0 beside their registers
     - 1.83 mW of repair trees toggling with every frame
     - 1.5 to 2 mW; 772 AND2 cells at the top (+67 um2)
     - first as logic, which synthesis folded away (no change); as placed cells
       1.68 mW at the top with the partition outputs buffered again (second
       build), of which the gates themselves draw 0.3 mW
   * - partition output buffers behind a register's inverter
     - 604 BUFx2 after an inverter that drives the pin
     - 0.25 mW a partition, -35 um2 a partition
     - 0.19 mW a partition, but the top put 1,807 buffers (0.98 mW) on the
       slower edges; given up in the second build
   * - LVT where RVT meets timing
     - LVT cells draw about 3% more internal power (BUFx2 0.181 against 0.174
       fJ), and their registers' clock pins 5% more
     - about 0.1 mW a partition
     - 0.09 mW a partition and, with the engine's gate, 0.34 mW at the top
       (third build), swapping 1,040 of the partition's LVT cells and 2,987 of
       the top's whose paths keep +20 ps after routing; repair's own power
       recovery changed no cell
   * - clock buffers above what slew and arrival need (DR-36)
     - leaf and level-1 buffers, 0.5 mW of internal power at both levels
     - under 0.1 mW, since the sizes are set by the slew target and arrival
     - not taken
   * - hold cells
     - 0.18 mW a partition, 0.13 mW of it on header inputs (DR-35), 0.01 mW at
       the top
     - under 0.05 mW without the header inputs
     - not taken; the input stage's branch is already 2.8 ps earlier than the
       partition's mean at SS, so no header-input cell goes by it

The memories' write data, the response data path and the engine's command are
at the top alone. Nothing else in the partition holds its value: its remaining
registers are the header and descriptor pipeline, loaded with new data in every
cycle, and the command-capture registers, which keep their clock.

IR drop. The partition's grid change is stated with its cause in section Power
grid and IR drop: the M5 strap pairs move 0.576 um east, so that the channel's
VSS strap lands on its rows, at the cost of about six M5 tracks over the
context banks, with the reserved tracks and routing layers unchanged. With the
same levers and the old grid, the partition dropped 1.06% on VSS in the first
build's trial, at a leaf buffer of the head gate's tree in that channel.

Timing, area and results. Every timing goal of release 2.0 stands. The closing
run's figures, against release 2.0's (2.1's at the top):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (2.1 at the top)
     - Goal of release 2.2
     - Release 2.2
   * - SIGNOFF PASS at ``eic_pipe`` and ``eic_top``, ``--release``
     - both levels
     - both levels, at 888.8 ps
     - ``eic_pipe`` PASS; ``eic_top`` OPEN on the power goal alone (not signed
       off)
   * - power at full load, TT: top's sign-off figure
     - 98.49 mW
     - at most 92.8 mW
     - 93.96 mW, missed by 1.16 mW
   * - standard cells of the block at full load
     - 56.5 mW (partition 10.47, top 14.65)
     - at most 50.8 mW
     - 51.97 mW (partition 10.01, top 11.94), 8.0% back
   * - partition at full load, with its SRAMs
     - 18.32 mW
     - about 17.3 mW, stated
     - 17.86 mW
   * - idle power, standard cells
     - 4.86 mW, 8.5% of full load
     - at most 4.86 mW and 15%
     - 2.78 mW, 5.3%
   * - full-load IR drop, partition VDD and VSS
     - 0.61%, 0.97%
     - at most 0.85% each
     - 0.49%, 0.60%
   * - full-load IR drop, top VDD and VSS; sums
     - 0.84%, 0.80%; 1.45%, 1.77%
     - at most 2%; sums at most 3%
     - 0.82%, 0.78%; 1.31%, 1.38%
   * - setup at SS: partition, top, flat
     - +43.5, +18.7, +18.1 ps
     - partition at least +5 ps with its view at most 888.8 ps; top and flat
       positive
     - +23.8 ps (view 867.9 ps), +13.8 ps, +20.0 ps
   * - placed setup at SS before routing: partition, top
     - +46.3, +34.6 ps
     - at least the measured loss, about +28 and +20 ps
     - +53.9, +34.8 ps
   * - hold at FF, both modes: partition, top, flat
     - +12.3, +10.4, +12.2 ps
     - positive; header inputs at least +5 ps in both modes, budget 0 ps
     - +11.9, +7.2 (``shift``; +11.3 in ``func``), +10.9 ps; header inputs
       +11.3 ps in both modes
   * - flat skew at SS and FF; partitions' offsets at FF
     - 25.1, 21.8 ps; -3.6 to +0.7 ps
     - at most 45 and 35 ps; about 8.5 ps
     - 21.1, 24.1 ps; +0.7 to +3.8 ps
   * - partition utilization, placed and final
     - 50.46%, 53.07%
     - 52% +/- 3 points, final at least 49.5%
     - 50.08%, 53.16%
   * - outlines, top pins, partition pins
     - release 2.0's
     - equal to release 2.0's
     - both abstracts equal release 2.0's byte for byte
   * - hold cells, partition: header inputs, register to register, to memory,
       scan shift, scan ports, command and reset
     - 828: 544, 151, 101, 25, 6, 1
     - stated
     - 942: 544, 220, 125, 43, 9, 1
   * - hold cells, top: register to memory, scan shift, command and reset,
       scan ports, other
     - 76: 53, 13, 6, 2, 2
     - stated
     - 73: 32, 29, 8, 3, 1
   * - clock buffers, partition and top
     - 89 and 147
     - stated by size
     - 117 and 255, the new ones the gated groups' own branches; by size in
       runs/r27
   * - SLVT share, LVT cells
     - 0%; 6,886 LVT of 72,200
     - at most 35%
     - 0%; 1,109 LVT of 73,336
   * - placed instances, spares
     - 72,229; 143 a partition, 1,199 at the top
     - spares as release 2.0's
     - 73,365; 143 a partition, 1,199 at the top

Release 2.3
~~~~~~~~~~~

Release 2.3 is a derivative product, built beside release 2.2 from the same RTL
with new outlines for a slot at most 300 um wide and 216 um tall. Its levels are
``eic_pipe_wide`` and ``eic_top_wide``. The neighbouring blocks keep their edges
(front end west, forwarding pipeline east, descriptor consumer south, CPU port
complex north). Function, clocks, modes, ports, port budgets and corners are
release 2.2's, as is everything that this section does not name. The die areas
are locked at release 2.2's, at most 6,607 um2 for the partition and 63,305 um2
for the block. The floorplan step stops on a die taller than 216 um, wider than
300 um or larger than the locked area, and each outline is a die-area goal in
its level's sign-off configuration.

Outlines
^^^^^^^^

The die is 800 rows (216.000 um) high. The partition keeps release 2.2's core
margins of 1.08 and 2.16 um and a core of whole sixteen-row steps, so its
352-row core (95.040 um) gives 368 rows (99.360 um). The south partitions stand
5.760 um above the south edge and the north ones 6.048 um above them, at 111.168
um, which leaves 5.472 um to the north edge. Release 2.2's rule of 6 um above
the north partitions, rounded up to a row, would end the die at 216.54 um. Both
y origins are multiples of 0.576 um and so of 0.192 um, the common step of the
M4 (0.048 um) and M6 (0.064 um) pitches. No partition is mirrored about the x
axis, so every M4 and M6 track of a partition falls on a top track. The x
origins (5.760 and 220.608 um) must lie on the same 0.576 um grid, which the
floorplan step checks at every partition corner. They set no track condition of
their own, since all partition pins lie on horizontal layers.

Release 2.2's final cells cover 53.16% of its 48.816 x 125.28 um core less
2,528.1 um2 of SRAMs, or 1,907.2 um2. At 55% final utilization they need 1,907.2
/ 0.55 + 2,528.1 = 5,995.6 um2 of core, 63.09 um at 95.04 um high, so the core
has at least 1,169 sites (63.126 um). The floorplan check wants the die at least
1.5 times as high as it is wide, at most 66.24 um, which allows at most 1,186
sites (64.044 um). A die using the whole locked area would be 66.50 um wide at
1.494 and fail the check. The core is fixed at 1,186 sites, which gives a die of
66.204 x 99.360 um (6,578.0 um2, 1.501) and 53.6% at release 2.2's cell area.

The floorplan step keeps the die width to whole steps of four sites (0.216
um, also six M1 and M3 pitches), as for release 2.2. The locked area allows
63,305 / 216 = 293.08 um, and the widest step within it is 1,356 x 0.216 =
292.896 um (63,265.5 um2), since 293.112 um would take 63,312 um2. The west
partitions stand at x 5.760 um and the east ones at 220.608 um, the last grid
point that leaves 6 um to the east edge (6.084 um). The spine starts and ends on
the four-site grid nearest 6 um from the partitions, at x 77.976 and 214.704 um,
so it is 136.728 um wide, with channels of 6.012 and 5.904 um. The copy row needs only 4 x (20.33 + 5.4) = 102.92
um, but that spine would have 22,231 um2 against release 2.2's 28,483 um2, and
136.644 um has 29,515 um2, so the block takes the widest outline. The header
port buffers stand in the west and east channels, so a header bit crosses at
most 6.1 um of channel, inside the 12 um of the header port budget.

Partition floorplan
^^^^^^^^^^^^^^^^^^^

The six SRAMs stack to 218.4 um, so they stand in three columns along the inner
edge. The outer column holds both context banks flush with the core's top, 2 x
42 + 0.096 = 84.1 um. The middle column holds counter banks 0 and 1 stacked
flush with the core's top (67.2 um), mirrored, with their backs 1.1 um from the
context column's pinless east edge. The inner column holds counter bank 2 flush
with the core's top and bank 3 flush with its bottom. The two counter columns
face each other across one pin channel of 8.65 um, which also takes the hold
buffers of all four counter banks (116.6 um2 by the allowance). Each column's x
is rounded down to a site. The columns take 42.12 um and leave a logic band of
20.844 um along the outer edge (15.066 um in release 2.2). Below the context
column (10.9 um) and the middle column (27.8 um) the rows run from the logic
band to the pin channel, so that the counter banks' logic reaches both. The
floorplan check reads each SRAM's pin edge from its orientation.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Origin (um)
     - Orientation, pin edge faces
   * - context banks 0 and 1
     - (21.924, 55.200), (21.924, 13.104)
     - R0, the logic
   * - counter banks 0 and 1
     - (39.744, 63.600), (39.744, 30.000)
     - MY, the pin channel
   * - counter banks 2 and 3
     - (56.754, 63.600), (56.754, 2.160)
     - R0, the pin channel

The inner column leaves y 35.76 to 63.60 um (27.84 um) of the inner edge open.
The 207 descriptor, command, clock, reset and test pins need 207 x 0.096 + 2 x
1.08 = 22.03 um and are centred there on M4.

Header pins
^^^^^^^^^^^

At 0.096 um the 1,058 header pins would need 101.5 um of edge. Pins on
neighbouring M4 tracks break the kit's end-of-line keep-out at the die edge
(0.02425 um beside a line end narrower than 0.025 um, against 0.024 um of
spacing), and M6 has the same rule (0.03225 against 0.032 um). The header
therefore uses two layers, with no two header pins on neighbouring tracks of one
layer. Each input bit lies on M4 with an empty track on either side, and its
output bit on the M6 track just below it, within 0.2 um. Of the M6 tracks at
0.016 + n x 0.064 um, those with n a multiple of four are reserved and n = 37 +
40j (VDD) and 38 + 40j (VSS) carry the supply straps. Every 2.56 um (40 tracks)
thus takes 19 output pins, two in each group of three free tracks and one beside
the straps. The 513 output pins need 27 x 2.56 = 69.1 um, and the 32 length and
port bits, alone on M4, add 3.1 um. Each pair takes the next free M6 track below
the last pin and the lowest M4 track above it that keeps two tracks from the
last input, so an output lies at most 0.048 um below its input.

The header keeps release 2.2's byte order with byte 0 at the top, each input
above its output. Centred on the die, the 545 M4 pins and 513 M6 pins run from y
85.740 um (``hdr_in_valid``) to 13.648 um (``hdr_out_data[511]``), 72.1 um of
edge. The floorplan check accepts the M4 and M6 header pins in that order, and
fails a header pin on a reserved M6 track, on a strap's track or beside another
on the next track of its layer.

Each top header pin lies on its partition pin's layer and track, joined to it by
a straight wire across the channel. Release 2.2's top grid runs 0.288 um M6
straps at 5.4 um pitch across the west and east channels, which would block
about 80 of a partition's 513 M6 header wires. The top's M6 straps therefore
stop at the header bands in those channels, 1 um beyond the partitions' first
and last header pins, where the channels' M5 straps carry the supply between
the M6 straps above and below.

Power grid
^^^^^^^^^^

The partition keeps release 2.2's grid, reserved tracks and routing layers
(Routing layers and reserved tracks, Power grid and IR drop), with 37 VDD and
38 VSS M6 supply pins on the new core. The M5 strap pairs land on their rows on
both rails beside every SRAM column. Their offset is 0.12 um (release 2.2:
0.876 um), which puts the VSS straps at x 1.200 + 5.4j um: one pair at the west
core edge beside the header's hold cells, four in the logic band, five in the
rows below the context column, one in the rows below the middle column, two in
the counter channel (x 49.8 and 55.2 um, at least 0.8 um clear of the
memories' 0.5 um halos, within which the grid drops a strap) and one in the
middle of the inner edge. With one pair in the counter channel the rows at its
far end dropped 1.40% of VDD at full load, and with the first pair 5.3 um inside
the west edge the header's hold cells dropped 0.86% (runs/r28).

The top keeps release 2.2's grid but for the M6 straps at the header bands, and
its bump array has 6 x 5 VDD and 5 x 4 VSS bumps on the new die (30 and 20 in
release 2.2). The feed points are generated from each product's own final DEF
into a file of its own and checked against that DEF. Each top configuration
includes the shared top settings and its own points. Release 2.2's list cannot
serve, since 60 of its VDD and 36 of its VSS points lie above 216 um and none
lies east of 220.9 um (VDD) or 196.6 um (VSS).

Top floorplan
^^^^^^^^^^^^^

The partitions sit 2 x 2 with their outer edges towards the die edges, the west
ones R0 at x 5.760 um and the east ones MY at 220.608 um, ``u_pipe0`` and
``u_pipe2`` at y 111.168 um. The attribute copies stand in one row across the
spine in release 2.2's order, each with a 5.4 um pin channel on its pipe's side.
Each half of the row starts at the spine's edge, and the spine's 33.8 um beyond
the copy row lies between the two inner copies, so the outer copies' pin edges
stand 11.41 um from the west partitions and 11.39 um from the east ones. The
copies of pipes 0 and 1 stand R0 at x 83.376 and 109.080 um, those of pipes 3
and 2 MY at 163.134 and 188.892 um, all at y 10.944 um, and the response FIFO R0
at (165.834, 179.136) um, half a pin channel east of copy 3's west edge as in
release 2.2.

The 166.6 um copy row leaves 49.4 um of the die's height. The FIFO and the CPU
stream sit at the north end, the FIFO above copy 3 with its pins facing west and
its top 8.864 um below the north edge (at least 8.64 um, on the 0.576 um grid).
The copy row stands on the 0.576 um grid at 10.944 um, which leaves 1.59 um to
the FIFO. The 37 rows below it (about 1,370 um2 across the spine) take the 544
descriptor output registers and their port buffers, about 240 um2. The top's
own pins keep release 2.2's layers, edges and pitches, centred on the spine.

The clock entry, trunks and spine tree are release 2.2's, balanced to the
insertion delay of ``eic_pipe_wide``. The partitions' own branch runs from the
clock pin at the north edge to pins about 150 um apart, so its wire delay
scales less between the corners than the spine's cells, and an even split of
the offset left the partitions 11 to 15 ps late at FF, which the header inputs'
hold pays for one for one (DR-35). The branch is buffered every 20 um, and the
balance aims its arrival 20 ps early at SS (``PARTITION_SLOW_LEAD``). On the
closing build's routed top this leaves the partitions -1.6 to +0.1 ps from the
spine's mean at FF and 19.8 to 21.4 ps early at SS (``make flat_timing``),
where the cost falls on the descriptor outputs. Flat timing takes their budget
against the mean arrival over all the block's registers, most of them the
partitions', which comes about 20 ps before the spine's, so the derivative's
layout flow holds them 20 ps tighter than the block's 470 ps
(constraints/eic_top_wide_flow.sdc), and the sign-off and the views keep 470 ps.

The hold gates of release 2.2 stand beside their registers as there, and in the
derivative they keep their cells and places from the placement step on (dont_touch
and FIRM), and the buffers that stood between a register and its gate before the
move are removed, since on release 2.2's layout timing repair moved gates up to
23.6 um from their registers (Hold gate reach).

Goals
^^^^^

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2
     - Goal of release 2.3
   * - SIGNOFF PASS, ``--release``
     - ``eic_pipe`` PASS, ``eic_top`` OPEN on its power goal
     - ``eic_pipe_wide`` and ``eic_top_wide`` at 888.8 ps; release 2.2's
       verdicts unchanged
   * - outlines, block and partition
     - 228.744 x 276.750 um, 50.976 x 129.600 um
     - 216.000 um high and at most 292.896 um wide; 66.204 x 99.360 um, core
       1,186 sites
   * - function
     - release 2.2's RTL
     - release 2.2's RTL, the twelve runs' logs equal to release 2.1's
   * - final partition utilization
     - 53.16%
     - 52% +/- 3 points, at least 49.5%
   * - setup at SS: partition, top, flat
     - +23.8 ps (view 867.9 ps), +13.8 ps, +20.0 ps
     - partition at least +5 ps with its view at most 888.8 ps; top and flat
       positive
   * - hold at FF, both modes: partition, top, flat
     - +11.9, +7.2, +10.9 ps; header inputs +11.3 ps
     - positive; header inputs at least +5 ps
   * - flat skew at SS and FF
     - 21.1, 24.1 ps
     - at most 45 and 35 ps
   * - full-load IR drop, partition and top, VDD and VSS
     - 0.49%, 0.60%; 0.82%, 0.78%; sums 1.31%, 1.38%
     - partition at most 0.85% a rail, top at most 2%, sums at most 3%
   * - power at full load, TT: top, partition with its SRAMs
     - 93.96 mW, 17.86 mW
     - top at most 95.8 mW (93.96 mW + 2%, since only wires and trees change);
       partition stated against 17.86 mW
   * - idle power; SLVT share
     - 5.3% of full load; 0%
     - within 15% of full load; at most 35%
   * - spare cells; release 2.2's layouts and views
     - 143 a partition, 1,199 at the top
     - by area, as release 2.2's plan; equal to its closing build byte for byte

Floorplan trial
^^^^^^^^^^^^^^^

Both levels were placed with their memories, pins, grid and spares before any
full build (runs/r28). The partition placed at 49.75% with +56.9 ps of setup
at SS and the top with +56.3 ps, against release 2.2's losses of 30.1 and 21.0
ps from placement to sign-off, and neither level's global route overflowed, so
the trial found no cause for which the slot could not hold the design at 888.8
ps.

How the targets are checked
---------------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Checked by
   * - clock, setup at SS, hold at every corner, both modes
     - 888.8 ps (941.1 ps in releases 1.0 to 1.3), 28 ps and 8 ps uncertainty,
       5% OCV
     - ``signoff run`` at both levels, against the locked limits
   * - port budgets
     - Timing budgets above
     - ``signoff run`` at both levels
   * - slew, capacitance, fanout, antennas, DRC, LVS
     - the kit's and the sign-off command's
     - ``signoff run`` at both levels
   * - static IR drop, at full load with each SRAM at its assumed power
     - 1% in a partition, 2% at the top
     - ``signoff run`` at both levels; ``make check_sram_views`` for the SRAM
       views
   * - throughput, one header per cycle per pipe
     - ``headers_per_kcycle`` at least 1000
     - testbench, ``+test=workload``
   * - latency
     - ``hdr_latency_cycles`` at most 8, ``desc_latency_cycles`` at most 13
     - testbench, ``+test=workload``
   * - skew, offset between levels, boundary slack
     - 100 ps flat, 25 ps
     - flat timing script at SS and FF in both modes
   * - idle power
     - 15% of full load
     - idle-power script on the final layout
   * - partition utilization, outline, pin sides, SRAM placement and
       orientation, keep-outs, reserved tracks, chains, padding, routing layers
     - 52% within 3 points, 8 um in front of a pin edge
     - floorplan check (``make check-floorplan-pipe``), after placement and on
       the final layout
   * - top channels, partition origins
     - 12 um, 0.576 um grid
     - the top's floorplan step, which stops on a miss
   * - padding, clock layers, reserved tracks
     - zero exceptions
     - rule report on the final layouts
   * - SLVT share
     - 35% of cells
     - the project's count on the final layouts
   * - placed instances and macros
     - about 110,000 (not reached, see Placed instances) and 29
     - the project's count on the final layouts
   * - hold cells on scan shift paths
     - 525 in a partition, 50 at the top
     - ``make hold_cells`` on the final layouts
   * - hold at FF with the fast library alone, after each repair
     - no miss
     - the stage checks of ``flow/hold_check.mk``
   * - the top's scan route in shift
     - 1,000 ps each way at SS
     - ``make scan_route`` on the final top
   * - spare cells fixed, unused ones out of the chains, used ones counted
       and checked as logic
     - every ``spare_*`` instance
     - the project's count, the chain, floorplan and rule checks and the
       hold-cell count
   * - release 1.3: cells added, removed, resized or moved; V3 and M4 to M9;
       nets rerouted
     - 0; unchanged; 21 at most
     - the frozen check and goals of ``eic_pipe-eco``, the ECO's splice, at
       commit 313b9b5
   * - release 2.0: placed setup slack at SS before detailed routing
     - about +28 ps in the partition, +20 ps at the top
     - setup at SS on each level's placed layout
   * - release 2.0: the partition's view, minimum period at SS
     - 888.8 ps at most, with the partition's own setup at least +5 ps
     - the partition's sign-off and the top's minimum-period item
   * - release 2.0: flat skew, the spine's earliest register, the partitions'
       offset
     - 45 ps at SS and 35 ps at FF; about 12 ps before the spine's mean; about
       8.5 ps at FF
     - ``make flat_timing`` on the final layouts
   * - release 2.0: final partition utilization
     - 55% at most, placed capped by the measured growth
     - ``make check_floorplan_targets`` on the placed and final layouts
   * - release 2.0: spare cells' dont_touch
     - gates and tie cells from placement, flops from the end of the clock-tree
       stage, on the final databases
     - ``make check_spares_dont_touch``
   * - release 2.0: the top's pins
     - release 1.2's
     - the project's check of the top's LEF pins against a list generated from
       release 1.2's LEF
   * - release 2.1: cells added, removed, resized or moved; base layers,
       placement, clock tree but its one new sink, V3 and M4 to M9; nets
       rerouted
     - 0; unchanged; 20 at most
     - the frozen check and goals of ``eic_top-eco``, the ECO's splice
   * - release 2.1: the tapped worst path and the flag's set path at the trial
     - +11 ps at least each, at SS in the flow's timing
     - the ECO's edit stage (``make trial-eco-top``)
   * - release 2.1: the partition
     - release 2.0's layout, netlist and views byte for byte
     - ``make check_eco_partition_release``
   * - release 2.1: the flag after reset, the longer chain
     - known; chain 33 at 1,071 flops
     - ``make four_state_sim`` and ``make scan_shift_sim`` in ``make
       checks-eco``
   * - release 2.2: each hold gate at the top beside the register that feeds
       it
     - 9.2 um between the cells' centres
     - ``make hold_gate_distance`` on the final top
   * - release 2.3: release 2.2's layouts, netlists and views
     - equal to its closing build byte for byte (checks/layouts_release_2_2.txt)
     - ``make check_release_2_2``
   * - release 2.3: the derivative's outlines and channels
     - the slot (300 x 216 um, 63,305 um2), the partition's 6,607 um2, channels
       of 12 um at most
     - the floorplan steps; ``make PRODUCT=wide check_floorplan_targets``
   * - release 2.3: header pins on M4 and M6
     - byte order, no two on neighbouring tracks of a layer, none on a reserved
       or strap track
     - the partition's floorplan check (``make PRODUCT=wide check-floorplan-pipe``)
   * - release 2.3: each product's IR feed points
     - generated from its own final DEF
     - ``make check_bump_sources`` with either ``PRODUCT``

Each fault found in review of this design, and the test or run that covers it,
is listed in the Design review.
