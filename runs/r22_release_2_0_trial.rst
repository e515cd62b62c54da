Release 2.0: trial at 888.8 ps and the first full pass
======================================================

Release 2.0 closes ``clk_core`` at 888.8 ps at SS, 52.3 ps less than releases
1.0 to 1.3. Before any RTL or flow change, release 1.2's netlists were placed
at the new period at both levels, and the first full pass of release 2.0's RTL
then went from synthesis to sign-off timing. All slacks are setup at SS with
the scan flops, clock gates, 5% OCV, the SRAMs' 10% derate and 28 ps of
uncertainty. Before the clock tree the clocks are ideal.

Release 1.2 at 888.8 ps
-----------------------

Release 1.2's placed databases (``3_5_place_dp.odb`` of the closing build of
commit 313b9b5, whose release 1.2 layouts equal those of commit 289cc6b) were
first timed at 888.8 ps as they stand, without repair (``flow/period_trial.tcl``,
run as ``make pipe-tcl SCRIPT=flow/period_trial.tcl TRIAL_LEVEL=pipe
TRIAL_STAGE=3_5_place_dp BUILD=<that build>`` and the same with ``top-tcl``).
Release 1.2's synthesized netlists were then placed again by the flow with the
888.8 ps constraints (``make place-pipe place-top`` on a build folder holding
those netlists, the partition's released views standing in at the top).

.. list-table::
   :header-rows: 1

   * - Placement at 888.8 ps
     - Partition
     - Top
   * - release 1.2's placement, not repaired
     - +2.7 ps
     - -4.0 ps
   * - release 1.2's netlist placed and repaired again
     - +48.7 ps
     - +46.7 ps

.. code-block:: text

   release 1.2's placement, not repaired
   u_parser.reason[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)    826.25  823.57    2.69 (MET)     from u_input.frame_data[110]
   u_counter.sum_value[26]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 828.57  823.14   5.43 (MET)
   u_collect.drop_count[12]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  819.00  822.95  -3.95 (VIOLATED) from u_fifo.write_gray[0]
   placed and repaired again
   u_input.frame_data[111] -> u_parser.reason[1]            48.71 slack (MET)
   u_fifo.write_gray[2] -> u_collect.drop_count[12]        46.67 slack (MET)

The worst paths are those of release 1.2: in the partition the tag parser
from the input register to the drop reason (the offset select), then the
counter increment, and at the top the response FIFO's write pointer into the
drop counters. The design review's estimate of +7.1 and -8.5 ps for these
placements came out at +2.7 and -4.0 ps. Placement repair at the new period
recovers about 45 ps at each level without any other change.

Release 1.2's own loss from placement to sign-off, in its closing build, was
2.3 ps in the partition (+55.0 ps placed, +52.7 ps signed off) and 3.2 ps at
the top (+48.4 and +45.2 ps). Earlier builds lost up to 27.3 and 19.1 ps, so
the placement bar of release 2.0 stays at the larger figures: +28 ps in the
partition and +20 ps at the top before detailed routing.

First full pass
---------------

Release 2.0's RTL (release 1.3's bit 15 term in the partition, commit
4d878a7) went through the unchanged flow at 888.8 ps to GDS and views at both
levels in 4 minutes 14 seconds, then through ``signoff run --only
slack,electrical,clocks`` at each level and ``make checks``.

.. list-table::
   :header-rows: 1

   * - Stage, flow's own timing
     - Partition setup
     - Partition hold
     - Top setup
     - Top hold
   * - placement
     - +46.3
     - +2.8 (ideal)
     - +33.3
     - -7.1 (ideal)
   * - clock tree
     - +38.0
     - +12.2
     - +11.6
     - +1.5
   * - global route
     - +23.7
     - +12.1
     - +17.0
     - +5.1
   * - final, extracted
     - +34.7
     - +13.1
     - +29.4
     - +4.3
   * - sign-off, setup at SS and hold at FF
     - +37.8
     - +11.6
     - +30.5
     - +6.5

Both levels met the placement bar (+46.3 against +28 ps, +33.3 against
+20 ps) without an RTL, floorplan or threshold-voltage change. The partition's
worst sign-off path is the counter increment (counter bank 1's SRAM
read data to ``u_counter.sum_value[23]``), and the top's is still the FIFO's
write pointer into the drop counters (``u_fifo.write_gray[0]`` to
``u_collect.drop_count[14]``). The partition's timing view gives
a minimum period of 851.9 ps at SS (the model writer's figure, 863.3 ps, also
under 888.8 ps). The top's minimum-period item reads +36.9 ps on
``u_pipe0/clk_core`` at SS. Flat timing (``make flat_timing``) gave +29.4 ps of
setup at SS and +2.4 ps of hold at FF, with a skew of 54.1 and 40.4 ps at SS
and FF. The final partition utilization is 52.79% (50.46% placed), and no
cell is SLVT. The RTL is frozen at commit 4d878a7 after this pass; a later RTL
change needs a reason from a report, a review or a failing test.

Extraction against the sign-off's
---------------------------------

``flow/extraction_compare.tcl`` (``make extraction_compare``) times every
endpoint of a final layout at SS twice in one session, with the flow's SPEF
and with the sign-off's, so that only the parasitics differ. On this pass:

.. code-block:: text

   eic_pipe  all, 9018 endpoints, sign-off less flow slack mean +2.8 ps, sigma 2.8 ps, from -0.6 to +14.8 ps
   eic_pipe  within 100 ps of the worst, 2482 endpoints, mean +1.8 ps, sigma 1.8 ps, from -0.5 to +14.4 ps
   eic_top   all, 12226 endpoints, sign-off less flow slack mean +1.5 ps, sigma 5.0 ps, from -10.9 to +17.8 ps
   eic_top   within 100 ps of the worst, 353 endpoints, mean +4.8 ps, sigma 4.1 ps, from -8.3 to +15.8 ps

The sign-off's extraction reads more slack than the flow's on average at both
levels. In the partition no endpoint reads more than 0.6 ps less, so the
partition's flow keeps no setup guard band. At the top one endpoint read
10.9 ps less, so the setup margin of the top's detailed-routing repair goes
from 15 to 11 ps (``TOP_ROUTE_SETUP_MARGIN``). The comparison is repeated on
the closing layouts (runs/r24_release_2_0_closing.rst).
