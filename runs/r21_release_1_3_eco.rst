Release 1.3: a metal-only change on release 1.2's spare cells
=============================================================

Release 1.3 lets bit 15 of a context's flags permit a nonzero Ingress_E-CID,
made in metal only on release 1.2's routed partition (Design specification,
Release 1.3). This record gives the attempts that set the change's shape, the
change against release 1.2 and the closing run of all four configurations.

Attempts
--------

The layer range (new wires on M1 to M3, V1 and V2) and the maximum of 21
rerouted nets were written into the specification and
``signoff/eic_pipe-eco.toml`` before the first attempt. Each attempt ran the
ECO stage (about 15 s) on a copy of release 1.2's closing build (runs/r19) and
was judged on its own routing check, wiring check and timing report.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Result
   * - 1
     - one AO22 (``spare_c11_mux``) ANDs the two Ingress_E-CID terms and ORs
       the released bit-15 selector ``_10885_`` into the match gate
       ``remap4228``
     - routing and wiring clean; setup -115.4 ps at SS from
       ``u_context.index[8]`` to ``u_counter.bank_select[2]``
   * - 2
     - as 1, with the selector's bank inputs moved to the earliest copies of
       the bank select within 10 um (``net85``, ``net652``)
     - an M2 end-of-line and a corner-spacing violation where the stub of
       ``net102`` was cut beside ``_02658_``, and a short of ``net652`` to
       ``_03261_`` where the router joined a branch at a kept pin; not timed,
       because extraction stops on a short
   * - 3
     - a second AO22 (``spare_c04_mux``) selects bit 15 again from both
       banks' read data and those two copies, and feeds the first; the bank
       and bit-15 nets only gain loads, and branches join kept wires at a
       point on M2 or M3
     - routing and wiring clean; setup +36.3 ps at SS on the change's path;
       kept

Attempt 1 failed on the released selector. It takes the bank select from the
tenth and eleventh copies of a buffer tree (``net95``, ``net102``), because
bit 15 went only to the descriptor, and as an AO32x1 it drove about 55 um of
new wire:

.. code-block:: text

   attempt 1, SS (cap, slew, delay, time)
    0.9  34.4  30.8  727.1 ^ rebuffer95/Y (INVx1_ASAP7_75t_R)
   12.7 200.6 130.8  857.9 ^ _10885_/Y (AO32x1_ASAP7_75t_R)
    2.8  55.0 118.0  975.9 ^ spare_c11_mux/Y (AO22x1_ASAP7_75t_R)
    0.7  24.9  63.2 1039.2 ^ remap4228/Y (AND4x1_ASAP7_75t_R)
                   -115.4   slack (VIOLATED)

Attempt 2 showed that a stub cut off a large net changes the line ends that
stay, which the scratch router holds fixed and cannot mend, and that a kept pin
covered by its held wire leaves the router no clean access. The kept change
therefore only adds loads to large nets, and each new branch joins its kept
wire at a point of that wire on M2 or M3.

The change
----------

.. list-table::
   :header-rows: 1

   * - Spare
     - Cluster
     - Place (um)
     - Inputs
     - Output
   * - ``spare_c04_mux`` (AO22x1)
     - c04
     - (7.290, 54.000)
     - bank 1 ``rd_out[15]`` and ``net85`` (bank select), bank 0
       ``rd_out[15]`` and ``net652`` (its complement)
     - ``eco_bit15``
   * - ``spare_c11_mux`` (AO22x1)
     - c11
     - (34.560, 73.170)
     - ``_04812_`` and ``_04813_`` (the Ingress_E-CID terms), ``eco_bit15`` on
       both of the other pair
     - ``eco_ingress_clear``, into ``remap4228`` A and B

Ten nets changed. Two are new (``eco_bit15``, ``eco_ingress_clear``). The two
terms lost their stubs to the match gate: ``_04812_`` was routed again from its
driver on M2 and M3, and ``_04813_`` kept its M4 to M6 run and lost four
statements below its last V3 via, where the new branch joins. The two tie
nets lost the V1 vias onto the used inputs. Both banks' bit-15 nets and the two
bank-select copies kept their wires whole and gained branches. New wire comes to
147 um, 56.5 um on M2 and 90.7 um on M3, with 76 vias; 68 um of it is
``eco_bit15`` between the two clusters. The changed masks are M1 (V1 landings
only), V1, M2, V2 and M3.

The change's paths, from the ECO stage's reports with the flow's extraction
(``6_eco_before.rpt``, ``6_eco_change.rpt``):

.. list-table::
   :header-rows: 1

   * - Path
     - Release 1.2
     - Release 1.3
   * - accept path through the match gate, setup at SS
     - +325.7 ps (``u_parser.chosen[0]`` to ``u_counter.bank_select[2]``)
     - +36.3 ps (``u_context.index[8]`` through both spares to
       ``u_counter.bank_select[2]``)
   * - the same at FF, setup
     - +614.7 ps
     - +369.0 ps (bank 0 ``rd_out[15]`` through both spares)
   * - hold at FF through the match gate
     - +101.0 ps
     - +128.3 ps (through ``spare_c11_mux``)
   * - bit 15 from the context SRAMs, setup at SS
     - +239.9 ps (into ``u_check.checked_entry[15]``)
     - +36.3 ps on the accept path, as above

The sign-off command extracts the layout itself and reads more margin there:
its worst path into ``u_counter.bank_select[2]`` has +56.6 ps, and its worst
setup of the partition is the counter path of release 1.2, +52.7 ps. Flat
timing (``make checks-eco``), which reads the flow's extraction, finds the
change's path as the block's worst, +36.3 ps at SS.

Closing run
-----------

One ``make signoff`` on a clean checkout of commit 313b9b5 with an empty build
folder built release 1.2 from the RTL to GDS and its views, signed it off and
ran the project's checks, then made release 1.3's change (the ECO stage took
13 s), signed off both ECO configurations and ran every check on the changed
layouts. It took 4,404 s (73 minutes) and ended with exit 0.

.. code-block:: text

   SIGNOFF PASS eic_pipe: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS eic_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   checks: all passed
   PASS  frozen       20 of 20 items passed                 (eic_pipe-eco)
   PASS  goals        6 of 6 items passed
   PASS  faults       2 of 2 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS eic_pipe-eco: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS eic_top-eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   checks: all passed                                        (release 1.3's layouts)
   PASS check_eco_top_unchanged: build/eco/eic_top/6_eco.def equals build/eic_top/6_final.def
   make signoff exit 0 after 4404 s

The goals of ``eic_pipe-eco``:

.. code-block:: text

   cells_added 0 (at most 0)     cells_removed 0 (at most 0)
   cells_resized 0 (at most 0)   cells_moved 0 (at most 0)
   nets_rerouted 10 (at most 21)

Then ``signoff run --release`` on that checkout and build, each configuration
with its own ``--out``:

.. code-block:: text

   signoff run signoff/eic_pipe-eco.toml --release --out build/signoff/release_pipe_eco
   SIGNOFF PASS eic_pipe-eco: 31 passed; not applicable: antenna, rebuilt, levels
   signoff run signoff/eic_top-eco.toml --release --out build/signoff/release_top_eco
   SIGNOFF PASS eic_top-eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make handoff`` wrote 26 views of release 1.2 and 26 of release 1.3 with
their lists, and ``make eco_edits_case`` on the same build refused a moved and
an added cell. Release 1.2's DEFs, netlists, GDS files, LEF and Liberty views
from this run equal those of release 1.2's closing build (runs/r19) byte for
byte, and the change's DEF, netlist and GDS equal those of the rehearsal that
wrote ``runs/signoff.csv`` with ``--record`` (commit 49a6363).

Release 1.2 against release 1.3
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - partition setup at SS, hold at FF (func and shift)
     - +52.7 ps, +10.1 ps
     - +52.7 ps, +10.2 ps
   * - top setup at SS, hold at FF (func and shift)
     - +45.2 ps, +1.2 ps
     - +45.2 ps, +1.2 ps
   * - flat setup at SS, hold at FF (func; shift)
     - +43.3, +8.4 ps; +715.1, +8.4 ps
     - +36.3, +8.4 ps; +715.1, +8.4 ps
   * - flat skew at SS and FF, offsets
     - 63.3 and 54.3 ps, 8.6 and 12.5 ps
     - the same
   * - cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
   * - nets rerouted (frozen check)
     -
     - 10 of at most 21
   * - frozen check, base layers to V9
     -
     - 20 of 20 items, 0 changes each
   * - full-load IR drop, partition (VDD, VSS)
     - 0.53%, 0.63%
     - 0.53%, 0.63%
   * - full-load IR drop, top (VDD, VSS)
     - 0.82%, 0.79%
     - 0.82%, 0.79%
   * - partition power at TT, full load
     - 18.04 mW
     - 18.04 mW
   * - idle over full load, standard cells
     - 8.9% (4.88 of 55.11 mW)
     - 8.8% (4.878 of 55.123 mW)
   * - partition utilization, spares included
     - 54.52%
     - 54.52% (2 of the 143 spares, 0.3 um2, now logic)
   * - placed instances (spares, used spares)
     - 76,308 (1,771, none)
     - 76,308 (1,763, 8: two in each of four partitions)
   * - gate-level simulation, partition
     - 12 runs on each netlist
     - 12 runs on each netlist, ``ecid_exempt`` in the place of the second
       random seed
   * - LVS, partition
     - 0 of 14,081 nets open, 0 shorts, 0 cell differences
     - 0 of 14,083 nets open, 0 shorts, 0 cell differences
   * - mutants, partition and top
     - 29/30 and 18/20; 30/30 and 19/20
     - the same, with the same survivors
   * - coverage, partition and top
     - 100/100; 100/99.1
     - the same

Not checked or left open
------------------------

- The change's path is the block's worst in flat timing, +36.3 ps at SS,
  against +43.3 ps for release 1.2. A spare buffer after ``spare_c04_mux``
  would take about 60 ps off it (its AO22x1 drives 12.5 fF with a 200 ps slew),
  and was not used because the path meets timing with two spares.
- The flow's extraction and the sign-off command's differ by about 20 ps on the
  change's long M2 and M3 wires (+36.3 and at least +56.6 ps); the smaller is
  stated.
- ``join_chain`` in ``flow/eco.tcl``, which joins a used spare flop to a chain
  of 330, is not exercised by this change. The spare cases under tests/cases
  exercise the checks on a used flop, not the flow's stitch.
- ``flow/eco_final.tcl`` sets dont_touch again on the 115 free spare gates
  but not on the 13 tie cells, whose outputs are connected, so the changed
  partition's database leaves them unprotected, unlike release 1.2's. The DEF,
  netlist, GDS and views carry no such flag.
- ``make eco_edits_case`` needs the routed partition and is run beside ``make
  signoff``, not in CI.
