Partition IR drop: the channel's VSS strap
==========================================

Release 2.0's partition dropped 0.97% on VSS in its sign-off, within 0.03
points of the partition's 1% share. The aim was at most 0.85% on each rail in
the sign-off's own analysis, mended in the grid or in the placement of the
clock tree's leaf buffers and not by lower power.

Cause
-----

The worst VSS point was the leaf buffer ``clkbuf_leaf_30__03027_`` of the
gated tree at (34.884, 102.06) um, in the channel between the SRAM columns.
``checks/ir_layers.py --path`` on release 2.0's sign-off run traced its path
from the M6 pin down a single VIA56 at x 39.18 um, down the via stack to the
M2 rail and then 4.3 um west along the M1 and M2 rails, which carried 16 to 26
uA:

.. code-block:: text

   VSS: worst cell pin, FILLER_369_625 M1 (34.848, 102.060), solver 6.77 mV (0.97%), path 6.63 mV over 34 segments
     M5-M6  M6 (39.160, 102.288) to M5 (39.180, 102.060) 0.078 mA 11.800 ohm 0.925 mV
     M1     M1 (37.836, 102.060) to M1 (37.620, 102.060) 0.017 mA 15.216 ohm 0.261 mV

The channel's rows begin at x 34.02 um, one macro halo east of the context
banks. The grid's VSS strap of that channel stood at x 33.72 to 33.84 um, so
beside the context banks it crossed no rail, and the grid generator removed it
as floating from y 42.7 um to the core's top. Its VDD partner, at 33.912 to
34.032 um, overlapped the rows by 0.012 um and stayed. The M5 shapes of both
nets in the channel, from the pdn stage of release 2.0:

.. code-block:: text

   VDD M5 33912 2407 34032 127193
   VDD M5 39312 2407 39432 127193
   VSS M5 33720 2137 33840 42683
   VSS M5 39120 2137 39240 127463

The channel's west half thus took VSS from one side only, over up to 5.2 um of
rail, and the second-worst VSS point of release 2.0 (0.64%, ``clkbuf_leaf_49``
at x 35.96 um) lay in the same half. Outside that half the worst VSS point was
0.63%, so the leaf buffers drew no unusual current. The missing strap would
hold any gated tree placed there, so the fix belongs in the grid.

Change
------

Commit f48a576 sets the offset of the core's M5 pairs to 0.876 um instead of
0.3 um. Each pair moves 0.576 um (12 M5 tracks) east, and the channel's VSS
strap lies at x 34.296 to 34.416 um, inside the rows. A run of the pdn stage on
release 2.0's tapcell database, before the build, showed the strap kept over
the whole core height. Every row segment then ends within 3.4 um of a pair,
except the 4.5 um strip along the core's east edge, which was 5.1 um before.
The rail's drop to the leaf buffer was expected to fall from about 4.8 mV to
about 0.3 mV, which would leave the channel near 0.3%, with the header band's
east end (0.63% in release 2.0, 0.58 um nearer a pair after the move) as the
next worst point. The estimate was about 0.6% on each rail.

The grid keeps its number of pairs. The change adds the channel's VSS strap
back, 84.8 um of 0.12 um M5 with 157 more M2 to M5 stacks and 33 more VIA56,
about six M5 tracks of the channel's 180 over the context banks. M6, the
reserved tracks and the supply pins are unchanged, and the partition's LEF
abstract is identical byte for byte.

Builds
------

Both builds ran ``make gds-pipe views-pipe THREADS=4`` in the worktree's build
folder, each in about two minutes. The first built commit f48a576 from the RTL.
The second put the old pdn stage back and built again from that stage, with the same synthesis, as a reference. Its
``6_final.def`` and ``1_synth.v`` equal release 2.0's closing build byte for
byte (SHA-256 5677e472... and 0cf8ae14...), so release 2.0's sign-off figures
stand as the reference, and the second build got no sign-off run of its own.

Sign-off on the first build, each run in a folder of its own under
build/signoff:

.. code-block:: text

   signoff run signoff/eic_pipe.toml --only ir -j 4 --out build/signoff/ir_try1
   PASS  ir           2 of 2 items passed, 220 s
   drop/VDD 0.50871 % (at most 1), 3.56 mV at clkbuf_leaf_0__03028_ (4.482, 73.17)
   drop/VSS 0.52057 % (at most 1), 3.64 mV at clkbuf_leaf_10__03028_ (5.022, 50.76)
   signoff run signoff/eic_pipe.toml --only timing -j 4 --out build/signoff/timing_try1
   PASS  slack        36 of 36 items passed, 97 s
   figures: period_ns=0.8888 setup_slack_ns=0.037103 hold_slack_ns=0.012228 timed_endpoints=12748
   signoff run signoff/eic_pipe.toml --only grid,routing,drc,lvs -j 4 --out build/signoff/layout_try1
   PASS  grid         7 of 7 items passed, 42 s
   PASS  lvs          7 of 7 items passed, 47 s
   PASS  routing      5 of 5 items passed, 55 s
   PASS  drc          3 of 3 items passed, 392 s
           note: the deck ran on 36 of the die's 78 windows; --seed draws others

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Offset 0.876 um
   * - IR drop, VDD
     - 0.61%, 4.29 mV
     - 0.51%, 3.56 mV
   * - IR drop, VSS
     - 0.97%, 6.77 mV
     - 0.52%, 3.64 mV
   * - worst VSS point in the channel beside the context banks
     - 6.77 mV
     - 2.07 mV
   * - power at full load, TT
     - 18.3 mW
     - 18.4 mW
   * - setup slack, SS
     - +43.5 ps
     - +37.1 ps
   * - hold slack, FF
     - +12.3 ps
     - +12.2 ps
   * - utilization (``check_floorplan_targets``)
     - 53.07%
     - 52.86%
   * - signal wire length, sign-off (M5, M6)
     - 117,374 um (37,723, 12,260)
     - 119,121 um (37,295, 13,489)
   * - leaf buffers of the gated trees (``_03027_``, ``_03028_``)
     - 53 and 12
     - 66 and 12

Drop by layer and via level at each rail's worst cell pin, from
``checks/ir_layers.py``, in percent of the drop:

.. list-table::
   :header-rows: 1

   * - Layer or via
     - VSS, release 2.0
     - VSS, offset 0.876 um
     - VDD, release 2.0
     - VDD, offset 0.876 um
   * - M1
     - 41.6
     - 45.5
     - 10.3
     - 7.2
   * - M1-M2
     - 10.3
     - 19.7
     - 1.7
     - 24.1
   * - M2
     - 18.4
     - 7.8
     - 69.0
     - 6.8
   * - M2-M3, M3-M4, M4-M5
     - 14.1
     - 9.4
     - 10.1
     - 27.5
   * - M5
     - 0.0
     - 1.0
     - 0.5
     - 4.5
   * - M5-M6
     - 13.7
     - 15.1
     - 8.0
     - 25.3

Both worst points now lie in the header band midway between two pairs, where
two leaf buffers stand side by side on the VSS rail at y 50.76 um
(``clkbuf_leaf_5__03027_`` at x 4.698 um and ``clkbuf_leaf_10__03028_`` at
x 5.022 um). The drop is no longer carried by a long rail but spread over the
rail, its M1 to M2 vias and the via stack, as at any point between two pairs.
The total power did not fall.

The moved grid changed the placement, and the clock-tree stage built a larger
gated tree on it (66 leaf buffers of ``_03027_`` against 53). Setup slack fell
by 6.4 ps and stays positive. The rule report passed on the new layout with no
exception, on M1 to M6 and the 507 reserved M6 tracks.

Failed and not checked
----------------------

Nothing failed. The DRC deck ran on 36 of the die's 78 windows, as the
sign-off draws them. The whole sign-off, the top, the flat timing and the
project's other checks were not run on the new partition. ``make
check_eco_partition_release`` must fail on it, because release 2.1 takes
release 2.0's partition byte for byte. The grid was not tried on the partition
RTL with finer clock gates. The VDD rail at y 59.67 um under counter bank 2
still has no M2 to M5 via east of x 41.5 um (Power grid and IR drop).
