Spare cells
===========

Releases 1.0 and 1.1 had no spare cells, so release 1.1's change used the base
layers. Release 1.2 places clusters of spare cells at both levels, so that a
later logic fix can be made in metal.

Placement
---------

Stage ``3_3_spares`` (``flow/spares.tcl``), between global placement and the
resizing step, divides the core into squares of about 20 um and puts a
cluster in each square whose rows are at least half free, near the centroid of
its free rows. Free rows are the rows less the memories, partitions, fixed
cells and blockages. Clusters are then added until every free row point lies
within 15 um of a cluster centre. A cluster holds eleven RVT cells in four
rows: NAND2x1, NOR2x1, AOI21x1, OAI21x1, AO22x1 (the kit has no 2:1
multiplexer, so the AO22 with the inverter stands in), XOR2x1, INVx2, BUFx2,
HB1xp67, SDFHx1 and the TIELOx1 that ties every input low. Outputs are open.
Every instance and net begins with ``spare_``. The cells are FIXED, and all but
the flop are dont_touch, because a dont_touch flop stops the clock tree
builder.

The scan stitches, the chain and scan-enable checks, the partition's clock
latency step and the hold cell count leave out ``spare_*`` instances. The
instance count states them apart and fails a spare cell that is not FIXED, as
it did on ``tests/cases/spare_not_fixed.def``.

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Spare cells
     - Share of the level's standard cells
   * - ``eic_pipe``, each copy
     - 13 (9 on the grid, 4 for reach)
     - 143
     - 1.1%
   * - ``eic_top``, its own
     - 109 (30 on the grid, 79 for reach)
     - 1,199
     - 5.1%
   * - block
     - 161
     - 1,771
     - 2.3%

The top holds about twice the clusters that the plan estimated (about 54, 2.5%
of its cells). Its free rows include the narrow channels along the die edges,
beside the partitions and between the spine's memories, about 6,000 of its
cells stand there, and a 15 um reach over them takes most of the added
clusters. A 20 um reach would still take 77.

What the checks make of them
----------------------------

These are read from sign-off runs on a build with the spares (``--only
equiv,gatesim,lvs,placement,electrical,slack`` at the partition, ``--only
equiv,lvs,placement,electrical`` and then ``gatesim,slack`` at the top).

- Equivalence compares no spare cell. The partition reports 2,643 of 2,643
  registers' next states equal, as without spares, though its final netlist
  holds 2,655 scan flops; the top 3,387 of 3,387. Nothing reads a spare's
  output, so it lies in no compared cone.
- Gate-level simulation keeps them as constants on open nets, seven lines a
  cluster in its flattened netlist (``assign n_so_open6 = (1'b1 | 1'b1);  //
  spare_c00_nand2``); the flop is a state that is never written. All 24 runs on
  the final netlist pass.
- LVS traces their tie nets like any other: ``0 of 14469 nets open`` includes
  the thirteen ``spare_cNN_low`` nets, and ``0 cells differ between the GDS and
  the database`` covers the spare cells. Open outputs have no net to trace.
  ASAP7 has no LVS deck, so this is a trace of the metal to the cells' pins.

Utilization
-----------

The spare cells take 17.1 um2, 0.48 points of the partition's utilization.
With release 1.0's routing-stage hold repair, which also padded ends that met
the margin narrowly, the partition with spares read 56.49% against the 55%
bound. With the repair on the routes mending only ends under the margin
(runs/r15, runs/r18) it reads 54.52%, and 1,693 hold cells in place of 3,005.

Not done: ``flow/eco.tcl`` does not yet take a spare cell into a change; the
integration notes give the procedure that a change which uses one follows.
