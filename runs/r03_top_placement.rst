Top placement
=============

The top was placed with the partitions as black boxes timed by views written
from the placed partition, one corner a session, without a driving cell.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 235.008 x 276.750 um
   * - Partition origins
     - u_pipe0 (5.760, 141.120) R0, u_pipe1 (5.760, 5.760) R0,
       u_pipe2 (177.984, 141.120) MY, u_pipe3 (177.984, 5.760) MY
   * - Channels
     - 5.76 to 6.05 um
   * - Spine
     - 109.32 um wide; attribute SRAMs in one row at y 55.3 um
   * - Placed cells of the top's own
     - 21,340 (4,882 port buffers, 8,609 other buffers and inverters) and
       10,778 taps

The die is smaller than the specification's first estimate of 280 x 310 um
because the partition is. At 280 x 310 the channels would have been about
17 um, over the 12 um limit.

A first placement without timing drive missed by 173 ps. With timing-driven
placement and repair the worst path, +43.8 ps, runs from the FIFO's Gray write
pointer through the room test, the engine's pop and the drop count's 16-bit
adder. Interfaces: header in +330 ps, header out +145 ps, descriptor out
+147 ps, partition to spine +248 ps, spine to partition +310 ps, CPU stream
over +1.7 ns. The top spends about 36 ps on a header input and 46 ps on a
header output, against 60 ps.

The partition views came from its placement with ideal clocks, so the
top's timing will move once the partition is routed.
