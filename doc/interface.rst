Interface specification
=======================

The E-tag ingress classifier (``eic_top``) serves four ingress pipes of an
802.1BR controlling bridge. Each pipe is one partition (``eic_pipe``, instances
``u_pipe0`` to ``u_pipe3``). A partition takes one header beat per cycle, finds
the E-tag, checks it against a context, counts the frame, removes the tag and
hands the realigned header and a 96-bit descriptor on. The top appends a 39-bit
attribute word to every descriptor, runs the configuration commands that arrive
in-band, and returns their responses to the CPU on a 64-bit AXI4-Stream.

Everything in this document is seen at the ports or read back through the
command set. It is the reference for the testbench and the reference model.

Conventions
-----------

Byte ``i`` of a header beat is ``data[8*i+7:8*i]``. Byte 0 is the first byte of
the frame on the wire (the first byte of the destination MAC address). Fields of
more than one byte are in network order, so a TPID of 0x893F at offset ``o`` has
0x89 in byte ``o`` and 0x3F in byte ``o+1``.

Cycles are counted in rising edges of ``clk_core``. Edge 0 of a header is the
edge that samples its ``hdr_in_valid`` high. A figure of latency is the number of
the edge that loads the output register that presents the result.

From release 2.0 ``clk_core`` runs at 1.125 GHz (888.8 ps), so a pipe takes up
to 1,125 Mpps at one header per cycle. Releases 1.0 to 1.3 ran it at 1.0625 GHz
(941.1 ps, 1,062.5 Mpps). Every figure in cycles is the same in all releases,
and figures in time that follow from ``clk_core`` are given at 1.125 GHz.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``TAG_POSITIONS``
     - 6 (range 4 to 6)
     - tag positions parsed after the source MAC address, written ``P`` below
   * - ``CPU_PORT``
     - 16'hFFFF
     - value of ``hdr_in_port`` that marks the CPU port

Both are parameters of ``eic_pipe`` with their final values in its own source.

Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk_core``
     - in
     - 1
     - core clock, 1.125 GHz (1.0625 GHz up to release 1.3)
   * - ``rst_core_n``
     - in
     - 1
     - synchronous reset from the top, active low, registered once more inside
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan shift enable and test mode; 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - scan chains; ``scan_out`` is 0 in the RTL and driven by the chains after stitching
   * - ``hdr_in_valid``
     - in
     - 1
     - a header beat is present
   * - ``hdr_in_data``
     - in
     - 512
     - the first 64 bytes of the frame
   * - ``hdr_in_len``
     - in
     - 16
     - frame length in bytes, from the destination MAC address to the end of the payload
   * - ``hdr_in_port``
     - in
     - 16
     - physical port that received the frame
   * - ``hdr_out_valid``
     - out
     - 1
     - a realigned header beat is present, 2 cycles after the input
   * - ``hdr_out_data``
     - out
     - 512
     - the realigned header beat
   * - ``desc_valid``
     - out
     - 1
     - a descriptor, request or completion is present
   * - ``desc_kind``
     - out
     - 2
     - 0 frame, 1 request, 2 completion (3 is never sent)
   * - ``desc_data``
     - out
     - 96
     - descriptor, request or completion word
   * - ``cmd_valid``
     - in
     - 1
     - a command for this partition, one cycle
   * - ``cmd_target``
     - in
     - 2
     - table: 0 contexts, 1 attributes, 2 counters, 3 drop counters
   * - ``cmd_opcode``
     - in
     - 2
     - 0 read, 1 write, 2 read and clear
   * - ``cmd_index``
     - in
     - 11
     - entry index
   * - ``cmd_tag``
     - in
     - 8
     - request tag, returned in the completion
   * - ``cmd_data``
     - in
     - 64
     - write data

While a valid is low, the data outputs beside it hold their last value and
carry no meaning. From the fall of ``rst_core_n`` until the first valid after
recovery they may change. At the top this holds for ``hdr_out<p>_data``, while
``desc_out<p>_data`` and ``cpu_tdata`` may change while their valid is low. The partition has no back-pressure. Every header beat gives exactly one
``hdr_out`` beat (edge 2) and one descriptor of kind frame or request (edge 5),
in order. Every command gives exactly one completion.

Top ports
---------

For each pipe ``p`` from 0 to 3:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``hdr_in<p>_valid``, ``hdr_in<p>_data``, ``hdr_in<p>_len``, ``hdr_in<p>_port``
     - in
     - 1, 512, 16, 16
     - as the partition's ``hdr_in_*``
   * - ``hdr_out<p>_valid``, ``hdr_out<p>_data``
     - out
     - 1, 512
     - the partition's ``hdr_out_*``, 2 cycles after the input
   * - ``desc_out<p>_valid``
     - out
     - 1
     - a block descriptor is present, 9 cycles after the header
   * - ``desc_out<p>_data``
     - out
     - 135
     - ``{attribute word[38:0], descriptor[95:0]}``

Shared:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk_core``
     - in
     - 1
     - core clock, 1.125 GHz (1.0625 GHz up to release 1.3)
   * - ``clk_cpu``
     - in
     - 1
     - CPU stream clock, 250 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``, ``rst_cpu_n``
     - in
     - 1
     - resets of the two domains, active low, asynchronous
   * - ``cpu_tvalid``, ``cpu_tdata``, ``cpu_tlast``
     - out
     - 1, 64, 1
     - response stream to the CPU port complex, on ``clk_cpu``
   * - ``cpu_tready``
     - in
     - 1
     - the CPU port complex takes the beat
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan shift enable and test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 36
     - chains 8p to 8p+7 pass through pipe p; chains 32 to 35 are the top's own

Header parsing
--------------

Tags
~~~~

.. list-table::
   :header-rows: 1

   * - TPID
     - Tag
     - Size
   * - 0x8100, 0x88A8
     - VLAN (C-tag, S-tag)
     - 4 bytes
   * - 0x893F
     - E-tag
     - 8 bytes
   * - anything else
     - no tag
     -

Position 0 starts at byte 12. Position ``k+1`` starts where the tag at position
``k`` ends. The parser reads positions 0 to ``P``: the ``P`` parsed positions 0 to
``P-1`` and one further position. The tag stack is the run of tags from position 0 up to the
first position that holds no tag. Its depth ``D`` is the number of tags in it,
counted up to ``P+1``. ``end`` is the byte offset just after the last tag of the
stack (12 when ``D`` is 0).

The E-tag of the frame is the first E-tag of the stack. Its position is ``e``,
and it lies at byte ``12 + 4*e``, since only VLAN tags stand before it.

E-tag fields, at offset ``o`` of the E-tag:

.. list-table::
   :header-rows: 1

   * - Bytes
     - Bits
     - Field
   * - o+2
     - 7:5, 4, 3:0
     - E-PCP, E-DEI, Ingress_E-CID_base[11:8]
   * - o+3
     - 7:0
     - Ingress_E-CID_base[7:0]
   * - o+4
     - 7:6, 5:4, 3:0
     - reserved, GRP, E-CID_base[11:8]
   * - o+5
     - 7:0
     - E-CID_base[7:0]
   * - o+6
     - 7:0
     - Ingress_E-CID_ext
   * - o+7
     - 7:0
     - E-CID_ext

The E-CID of the frame is ``{E-CID_ext, E-CID_base}`` (20 bits). On an upstream
frame it names the extended port that the frame entered by. The Ingress_E-CID
of the frame is ``{Ingress_E-CID_ext, Ingress_E-CID_base}`` (20 bits). The port
extenders never set it on an upstream frame, so a nonzero Ingress_E-CID marks a
frame that has looped back from a downstream replication or comes from a
misconfigured extender. From release 1.1 such a frame fails the ingress check
(Drop reasons), and from release 1.3 a context can permit it by bit 15 of its
flags (Tables). Release 1.0 does not read the Ingress_E-CID fields.

Outcome of parsing
~~~~~~~~~~~~~~~~~~

The rules are applied in this order, and the first that applies sets the drop
reason (see Drop reasons):

1. Malformed: ``end + 2 > hdr_in_len``, so the frame ends before the
   EtherType that follows its tags. A configuration packet (below) is also
   malformed when ``hdr_in_len < 28``.
2. Too deep: ``D = P+1`` (a tag at the further position), or the first E-tag
   is at position ``P-1``.
3. Second E-tag: a further E-tag stands in the stack after the first, at a
   position up to ``P-1``.
4. Configuration from another port: a configuration packet whose
   ``hdr_in_port`` is not ``CPU_PORT``.

A frame is E-tagged when its first E-tag is at a position ``e <= P-2``. An
E-tagged frame reads its context and counter entry (index
``E-CID_base[8:0]``) whatever its drop reason. A frame that is not E-tagged
and has no drop reason is forwarded as it is and marked untagged.

Tag sequences found, as the stack from position 0 (V a VLAN tag, E an E-tag, .
the end of the stack), for each setting:

.. list-table::
   :header-rows: 1

   * - ``P``
     - E-tag accepted behind
     - Second E-tag seen up to position
     - Too deep
   * - 3
     - 0 or 1 VLAN tag (``E``, ``VE``)
     - 2 (``EE``, ``EVE``, ``VEE``)
     - a 4th tag, or ``VVE``
   * - 4
     - 0 to 2 VLAN tags (``E``, ``VE``, ``VVE``)
     - 3 (for example ``VVEE``, ``EVVE``)
     - a 5th tag, or ``VVVE``
   * - 5
     - 0 to 3 VLAN tags
     - 4
     - a 6th tag, or ``VVVVE``
   * - 6
     - 0 to 4 VLAN tags
     - 5
     - a 7th tag, or ``VVVVVE``

At the design's setting ``P = 6``: ``VVVVEV.`` is accepted (the VLAN tag
after the E-tag stays in the header), ``VVVVEVE`` is too deep, ``EVVE.`` has a
second E-tag, ``VVVVVV.`` is forwarded untagged and ``VVVVVVV`` is too deep.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

A configuration packet has 0x88B5 at bytes 12 and 13 (so ``D`` is 0). From the
CPU port it carries one command:

.. list-table::
   :header-rows: 1

   * - Byte
     - Field
   * - 14
     - bits 6:4 table (0 contexts, 1 attributes, 2 counters, 3 drop counters,
       4 status), bits 1:0 operation (0 read, 1 write, 2 read and clear);
       bits 7, 3 and 2 are ignored
   * - 15
     - bits 1:0 pipe, for per-pipe commands; bits 7:2 are ignored
   * - 16
     - tag, returned in the response
   * - 17
     - ignored
   * - 18, 19
     - index, bits 10:0 used
   * - 20 to 27
     - data, 64 bits, byte 20 the most significant

Header output
-------------

``hdr_out_data`` is ``hdr_in_data`` with the E-tag removed when the frame is
E-tagged and not malformed. With the E-tag at offset ``o``, output byte ``i`` is
input byte ``i`` for ``i < o`` and input byte ``i+8`` for ``o <= i < 56``, and
bytes 56 to 63 are 0. The E-tag is removed whatever the drop reason. Every other
beat (a frame that is not E-tagged or is malformed, and every configuration
packet) leaves unchanged. The header is output at edge 2 and does not wait for
the ingress check.

Drop reasons
------------

.. list-table::
   :header-rows: 1

   * - Code
     - Reason
     - Set by
   * - 0
     - none
     -
   * - 1
     - malformed
     - parser
   * - 2
     - too deep
     - parser
   * - 3
     - second E-tag
     - parser
   * - 4
     - context not valid
     - ingress check
   * - 5
     - check failed: GRP not 0, Ingress_E-CID not 0 (from release 1.1) while
       bit 15 of the context's flags is 0 (from release 1.3), or E-CID or port
       differ from the context
     - ingress check
   * - 6
     - configuration packet from a port other than the CPU port
     - parser
   * - 7
     - configuration request taken by the top
     - top

The parser's reasons come first, then 4, then 5. A frame is accepted when it is
E-tagged, has no parser reason, its context entry is valid, GRP is 0, the
Ingress_E-CID is 0 or bit 15 of the entry's flags is 1, the E-CID equals the
entry's and ``hdr_in_port`` equals the entry's port. Release 1.1 and 1.2 read no
flag bit and require the Ingress_E-CID to be 0, and release 1.0 does not read it. Only an accepted frame counts in its
context counter. Every frame with a reason from 1 to 6 counts in the
partition's drop counter of that reason.

In release 1.1 a frame with a nonzero Ingress_E-CID takes reason 5 exactly as a
GRP or E-CID mismatch does: its descriptor carries drop set and reason 5, its
header leaves as for any other failed check, its context counter is not
changed and drop counter 5 counts it. Only the E-tag of the frame (the first E-tag of the stack) is read.
Rate, latency, ports, the command set, the counters and the resets are those of
release 1.0.

Bit 15 of a context entry's flags permits a nonzero Ingress_E-CID. A frame
whose entry has the bit set is not failed for its Ingress_E-CID and is judged by
every other rule above: it takes reason 4 when the entry is not valid and
reason 5 when GRP, the E-CID or the port fails, and the parser's reasons still
come first. With the bit clear, release 1.1's rule stands. The bit is read with
the rest of the entry at edge 1, so a context write acts on it as on any other
field (Requests that meet). Every context entry is 0 after reset, so release
1.1's rule holds for every context until software sets the bit. The flags are
still copied to the descriptor whole.

This rule is the block's own from release 2.0, whose RTL holds it. Release 1.3
brought it in as a change in metal of release 1.2's partition, with the same
outcome at every port, and that is the release in which bit 15 became the
block's (Tables). Release 1.3 left rate, latency, ports, commands, counters and
resets as release 1.2 had them, and release 2.0 changes only the rate, by its
clock (Conventions).

Descriptors
-----------

Partition descriptor (``desc_kind`` 0, frame):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 95
     - drop
   * - 94:92
     - drop reason
   * - 91
     - E-tagged
   * - 90:88
     - E-tag position ``e`` (0 when not E-tagged)
   * - 87:85, 84
     - E-PCP, E-DEI
   * - 83:64
     - E-CID
   * - 63:61
     - stack depth ``D``
   * - 60:59
     - GRP
   * - 58:48
     - global virtual port, from the context entry
   * - 47:32
     - context flags, from the context entry
   * - 31:16
     - frame length after tag removal (``hdr_in_len - 8`` when the E-tag was
       removed, else ``hdr_in_len``)
   * - 15:0
     - ``hdr_in_port``

Bits 90:64 and 60:32 are 0 when the frame is not E-tagged. Bits 58:32 are the
context entry's fields for every E-tagged frame, accepted or not.

Block descriptor (``desc_out<p>_data``): bits 95:0 are the partition
descriptor, and bits 134:96 are the attribute entry at the global virtual port of
pipe ``p``'s copy when the frame is accepted, else 0. In the place of a request
the top sends a descriptor with drop set, reason 7 and every other bit 0.

Request (``desc_kind`` 1) and completion (``desc_kind`` 2):

.. list-table::
   :header-rows: 1

   * - Bits
     - Request
     - Completion
   * - 95:93
     - table
     - table
   * - 92:91
     - operation
     - operation
   * - 90:89
     - pipe (byte 15)
     - 0
   * - 88
     - 0
     - 0
   * - 87:80
     - tag
     - tag
   * - 79:75
     - 0
     - 0
   * - 74:64
     - index
     - index
   * - 63:0
     - data
     - the context entry (0 for a context write), the counter entry before the
       command, ``{32'b0, count}`` of a drop counter, or ``cmd_data`` (both
       attribute operations)

Tables
------

Context entry (64 bits, 512 entries, index ``E-CID_base[8:0]``):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - valid
   * - 62:43
     - expected E-CID
   * - 42:27
     - expected physical port
   * - 26:16
     - global virtual port (attribute table address)
   * - 15
     - flag: a nonzero Ingress_E-CID is permitted (from release 1.3), copied to
       the descriptor
   * - 14:0
     - flags, copied to the descriptor

Bit 15 was an opaque flag up to release 1.2, free for software to use in the
forwarding pipeline. From release 1.3 it belongs to the block, and it stays so
in release 2.0: software must write it 0 on every context unless the context is
to accept frames with a nonzero Ingress_E-CID. This is a change of the software
interface, made in release 1.3. A context written for release 1.2 with bit 15
set (flags 0x8000, say) accepts a looped-back frame with Ingress_E-CID 0x00042,
which release 1.2 drops with reason 5 and releases 1.3 and 2.0 accept.

Counter entry (64 bits, 512 entries, one per context and pipe): bits 63:36 the
frame count and bits 35:0 the byte count. An accepted frame adds 1 and
``hdr_in_len``. Both fields wrap to 0. At one header per cycle on one context
(1.125e9 frames a second) the frame count wraps after 2^28 frames, 2^28 /
1.125e9 = 0.239 s (0.25 s at the 1.0625 GHz of releases 1.0 to 1.3); at the 595
Mpps of minimum-size 400GbE frames, 0.45 s. The byte count at 400 Gbit/s wraps
after 2^36 bytes, 1.37 s. Software reads each counter with read and clear at
least every 0.2 s. That interval still holds, with about 39 ms to spare before
the fastest wrap where releases 1.0 to 1.3 left about 53 ms.

Attribute entry (39 bits, 2048 entries, one copy per pipe): opaque to the block.

Drop counters: one 32-bit counter for each reason 1 to 6 in each partition,
wrapping, index equal to the reason code. At one header per cycle a drop
counter wraps after 2^32 / 1.125e9 = 3.8 s (4.0 s up to release 1.3), so
software reads them at least every 2 s.

After ``rst_core_n`` every context entry is 0 (not valid), every counter and
drop counter is 0, and the attribute tables hold what they held before. Software must write
an attribute entry before a context names it.

Commands
--------

.. list-table::
   :header-rows: 1

   * - Table
     - Operation
     - Pipes
     - Response data
   * - 0 contexts
     - 0 read
     - the named pipe
     - the entry
   * - 0 contexts
     - 1 write
     - all four
     - 0
   * - 1 attributes
     - 0 read
     - the named pipe's copy
     - ``{25'b0, entry}``
   * - 1 attributes
     - 1 write (data bits 38:0)
     - all four copies
     - 0
   * - 2 counters
     - 0 read
     - the named pipe
     - the entry
   * - 2 counters
     - 1 write
     - the named pipe
     - the entry before the write
   * - 2 counters
     - 2 read and clear
     - the named pipe
     - the entry before the clear
   * - 3 drop counters
     - 0 read, 2 read and clear
     - the named pipe
     - ``{32'b0, count}``
   * - 4 status
     - 0 read, 2 read and clear
     - none
     - status word

Any other table, operation or an index out of range (contexts and counters 512,
attributes 2048, drop counters 1 to 6, status 0) is rejected at once with status
1 and data 0, and changes nothing.

The status word holds two counts and, from release 2.1, one flag.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - requests dropped because their pipe's holding registers were full
   * - 31:16
     - commands that waited more than 256 cycles for a free slot in some pipe,
       counted as the commands not complete 266 cycles after the engine issued
       them (10 cycles is the round trip without a wait). A command that a
       reset cancels before those 266 cycles is not counted. An idle engine
       issues a command on edge 9 of its configuration packet.
   * - 32
     - lost requests (from release 2.1): set at the end of every cycle in which
       one or more requests are dropped, as bits 15:0 count them
   * - 63:33
     - 0

Both counts wrap, and read and clear sets them to 0. The flag stays set until a
read and clear or ``rst_core_n`` clears it. A drop in the cycle of a read and
clear leaves the flag set, as the count keeps that cycle's drops. A read, with
or without clear, returns the flag and the counts as they were before the
cycle in which the engine decodes it. ``rst_core_n`` clears the counts and the
flag, and ``rst_cpu_n`` leaves them.

Bit 32 is a change of the software interface, made in release 2.1. Up to
release 2.0 it reads 0, and release 2.2 carries it as release 2.1 does, from its
RTL. The counts alone can read 0 after a loss, since bits
15:0 wrap after 65,536 drops, so firmware raises its configuration-loss alarm
from bit 32. Software that reads only bits 31:0 sees no change.

Response
~~~~~~~~

Each response is two beats, in the order in which commands start.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - 0
     - 63:56
     - tag
   * - 0
     - 55:53, 52:51, 50:49
     - table, operation, pipe (as requested)
   * - 0
     - 48:46
     - status: 0 done, 1 rejected
   * - 0
     - 45:35
     - index
   * - 0
     - 34:0
     - 0
   * - 1
     - 63:0
     - data; ``cpu_tlast`` is 1 on this beat

Command flow
~~~~~~~~~~~~

1. A configuration packet from the CPU port on pipe ``p`` becomes a request on
   pipe ``p``'s descriptor bus in its header's slot, and the top puts a
   reason-7 drop descriptor on ``desc_out<p>`` in its place.
2. Each pipe has two holding registers, served in arrival order. A command
   leaves its holding register when the engine starts it. A request that finds
   both full is dropped and counted in the status word. A request that arrives
   while the holding registers are in reset is lost and not counted. A
   configuration packet sampled after ``rst_cpu_n`` rises is taken. Every
   request, kept or not, gives its reason-7 descriptor.
3. The engine takes one command at a time from the four pipes in round-robin
   order, starting after the pipe served last (pipe 0 first after either
   reset), and starts it only when the response FIFO has room for its response.
   The FIFO holds 32 responses.
4. The command goes to every targeted partition. A partition takes a command as
   a token on the edge that samples its ``cmd_valid`` when that edge samples no
   header, else on the first later edge that samples none. The token passes
   every stage in that slot and uses the SRAM ports as a frame would. Headers
   are never delayed or dropped by a command.
5. When every targeted pipe has completed, the response is written to the FIFO
   and the engine takes the next command.

The CPU keeps at most two commands outstanding (sent and not yet answered). A
command waits for a slot while its pipe receives a header in every cycle. At
595 Mpps at least 47% of the slots are free (44% at the 1.0625 GHz of releases
1.0 to 1.3), so the wait is a few cycles.

Latency
-------

.. list-table::
   :header-rows: 1

   * - Output
     - Edge
   * - partition ``hdr_out``
     - 2
   * - partition ``desc``
     - 5
   * - block ``hdr_out<p>``
     - 2
   * - block ``desc_out<p>``
     - 9

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Frames in consecutive slots on one counter entry (A,A; A,B,A)
     - Each accepted frame is counted once, in slot order. A frame that fails
       the check between two accepted ones is skipped: the second accepted frame
       counts from the value that the first wrote.
   * - A counter token and frames on one entry
     - The token acts in its slot. Frames in earlier slots are in the value it
       reads; frames in later slots count from the value it writes (0 after a
       clear).
   * - A drop counter token and dropped frames
     - As for counters: earlier slots are read, later slots count after the
       clear.
   * - A context write and frames on that context
     - In the pipe, frames in earlier slots see the old entry and frames in later
       slots the new one. Between pipes the order is free until the response is
       sent; after it every pipe uses the new entry.
   * - An attribute write and descriptors on that entry
     - As for contexts, per copy.
   * - Two configuration packets in one cycle on different pipes
     - Both are held; the round-robin order decides which starts first. The CPU
       matches responses by tag.
   * - A request while the FIFO is full
     - It waits in its holding register; a later one that finds both registers
       full is dropped and counted.

Resets
------

``rst_core_n`` and ``rst_cpu_n`` are asynchronous inputs. Each domain samples
both through synchronizers of its own, so every register sees a reset that is
asserted and released on its own clock.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_core_n`` alone
     - 20 ns and 15 ``clk_core`` periods
     - Clears every ``clk_core`` register, the response FIFO on both sides and
       every outstanding command. ``hdr_out*_valid`` and ``desc_out*_valid`` are 0
       and ``hdr_in*_valid`` is ignored. The partitions then set every context to
       not valid and every counter to 0. A response already held whole in the CPU
       stream's output registers is still sent.
   * - ``rst_cpu_n`` alone
     - 20 ns and 15 ``clk_core`` periods
     - Clears the response FIFO on both sides, the CPU stream's output registers
       (``cpu_tvalid`` is 0 from the fourth ``clk_cpu`` edge after the assertion),
       the holding registers and the active command, which ends without a
       response. Headers keep flowing. The CPU port complex must be reset with
       ``rst_cpu_n``, since a response offered when ``rst_cpu_n`` falls can be
       cut after its first beat.
   * - both
     - 20 ns and 15 ``clk_core`` periods
     - both effects

Each reset must last at least 20 ns and at least 15 ``clk_core`` periods, with
both clocks running. At 1.125 GHz the 20 ns is the longer, and the write side of
the response FIFO clears its pointer 14 ``clk_core`` periods after the assertion
at the earliest, 14 x 888.8 ps = 12.44 ns, after the 12 ns in which the read
side is surely in reset (Design specification, Reset length and recovery).

A reset cancels every outstanding command: after it the CPU counts none
outstanding and sends again any write that it has no response for. A token that
a partition had already taken still acts there after ``rst_cpu_n`` alone, and
the engine starts the next command only after every such token has acted. A
write or a clear may therefore have landed although its response is lost. The
same holds for a status read and clear: it clears the counts and the
lost-request flag when the engine decodes it, and if ``rst_cpu_n`` empties the
response FIFO before its data beat is taken, the flag and the counts are lost
with it, and the next read returns 0 unless requests were dropped since. Firmware therefore
treats a CPU reset with a status read and clear outstanding as a possible loss
of configuration requests. After
``rst_core_n`` a broadcast attribute write may have reached some copies and not
others.

The synchronizers take effect a few edges after a reset pin falls. Counting the
first ``clk_core`` edge after ``rst_core_n`` falls as edge 1, every
``hdr_out*_valid`` and ``desc_out*_valid`` is 0 from edge 6 on, and headers
sampled before that may still be output. The reset
bypass of test mode applies only when ``test_mode`` is 1.

Recovery: let edge 0 be the first ``clk_core`` edge that samples ``rst_core_n``
high. Headers are accepted from edge 262 on and are ignored before it. After
``rst_cpu_n`` rises, no response is sent before the fourth ``clk_cpu`` edge.

SRAM accesses and idle clocks
-----------------------------

The idle-power limit of the specification rests on two rules. An SRAM is
enabled only in the cycles in which a header or a command needs it, and the head
clock gate of a partition passes no edge once nothing is in flight there. The
head gate also clocks the partition's context and counter banks, so both rules
are seen at the SRAM pins.

An access is a rising edge of the SRAM's clock with its enable high
(``ce_in`` of the context banks and attribute copies, ``ren_in`` or ``wen_in``
of the counter banks and the response FIFO). Edges in the table count from
edge 0 of the header, or of the slot that a command token takes. Each entry
gives one access of one SRAM, the bank that the index selects (bit 8 for
contexts, bits 8:7 for counters). Every access coincides with a rising edge
of ``clk_core``, except the reads of the response FIFO, which coincide with
rising edges of ``clk_cpu``.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Access
     - Edge
     - Enabled for
   * - context bank
     - read
     - 1
     - an E-tagged header, whatever its drop reason, or a context read token
   * - context bank
     - write
     - 1
     - a context write token
   * - counter bank
     - read
     - 1
     - an E-tagged header, whatever its drop reason, or a counter token of any
       operation
   * - counter bank
     - write
     - 3
     - an accepted frame, or a counter write or read-and-clear token
   * - attribute copy of pipe ``p``
     - read
     - 7
     - an accepted frame of pipe ``p``, or an attribute read token of pipe ``p``
   * - attribute copy of pipe ``p``
     - write
     - 7
     - an attribute write token, which reaches every copy
   * - response FIFO
     - write, read
     -
     - each of the two beats of a response

No other cycle enables an SRAM, apart from the sweep after ``rst_core_n``. A
header that is not E-tagged reads no context or counter bank, and a frame that
is not accepted writes no counter and reads no attribute. Commands on the drop
counters or the status word, and rejected commands, enable no SRAM.

The head gate of a partition passes edges up to edge 6 of its last header or
command token, the edge that clears ``desc_valid``. It passes no edge after
that until the next header, the next ``cmd_valid`` or a core reset. During a
core reset and the sweep that follows it, up to edge 261 of recovery, the gate
is open.

The testbench counts the clock edges and enables of every SRAM in the SRAM
models, which serve the RTL and the netlists alike. A pipe is taken as idle
from edge 8 after its last header, while every command sent has had its
response, no reset is asserted, edge 270 of recovery has passed and
``rst_cpu_n`` was released at least 40 ``clk_core`` edges before. Edge 8 leaves
room for the attribute read at edge 7 and for a command that waited for a slot,
which takes the slot after the last header. In an idle pipe the context and
counter banks see no clock edge and the attribute copy no enable. With all four
pipes idle the response FIFO sees no enable. Between two points at which every
header and command is done, with no reset between them, the reads and writes of
each SRAM must equal the counts from the table.

Scan
----

In functional operation ``scan_en`` and ``test_mode`` are 0. With ``test_mode``
at 1 the reset synchronizers are bypassed and every clock gate is open while
``scan_en`` is 1. Each chain holds the scan flops of one clock domain.
