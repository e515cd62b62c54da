First synthesis
===============

The first synthesis of the full RTL counted cells to set ``TAG_POSITIONS``,
the parser's size lever, against the specification's estimate of about 24,000
cells per partition and 14,000 for the top's own logic.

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

The top's own logic, with the partitions as black boxes, gave 10,400 cells and
3,387 registers.

The parser is a small part of the partition. The header datapath is one 2:1
multiplexer a byte, because removing an 8-byte tag at one of a few 4-byte
aligned offsets leaves each output byte with only two sources, and the
registers (2,637) are set by the 512-bit header, the descriptor and the drop
counters, not by the parameter. No setting comes near 24,000.

Decision: ``TAG_POSITIONS`` is 6, the setting nearest the estimate. Nothing
was added to reach a size. The floorplan was derived from the measured area
instead of the estimate, and the placed-instance target of about 110,000 is
not reachable with this function. Both are listed as open in the README.

Slacks from synthesis are estimates by fan-out before any repair (worst -59 ps
in the partition, -65 ps at the top) and were not used to change the RTL.
