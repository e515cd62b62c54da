Release 2.1: a lost-request flag in metal only on release 2.0's top
===================================================================

Release 2.1 adds a sticky flag of lost configuration requests at bit 32 of the
status word, drawn in metal only on release 2.0's routed top with seven of its
spare cells, one spare flop among them (Design specification, Release 2.1). The
partition is release 2.0's, byte for byte. This record gives the trial that
fixed the change's form, the routing attempts, the change against release 2.0
and the closing run.

Trial
-----

The trial is the ECO's edit stage (``make trial-eco-top ECO_CHANGE=lost_flag``,
about 25 s) on release 2.0's rehearsal build, whose layouts equal the closing
build's byte for byte (runs/r24). It applies the edits, keeps the released
parasitics on every untouched net, estimates the touched nets from their pins'
places and times both modes at SS and FF. The paths below are the flow's
timing at SS (``6_eco_before.rpt``, ``6_eco_trial.rpt``), for the edits as
kept (attempt 3 below):

.. list-table::
   :header-rows: 1

   * - Path at SS
     - Release 2.0
     - Trial
   * - worst through pipe 0's drop term, ``u_fifo.write_gray[0]`` into
       ``u_collect.drop_count[2]`` (the top's worst path)
     - +25.9 ps
     - +21.6 ps
   * - worst through pipes 1, 2 and 3's terms
     - +30.0, +34.3, +85.6 ps
     - +25.6, +29.1, +82.2 ps
   * - the flag's set path, into ``spare_c12_flop``
     -
     - +252.1 ps
   * - into ``u_builder.data[32]``
     - +160.4 ps
     - +119.1 ps

Both the tapped path and the set path keep more than the +11 ps guard band, so
the change takes one spare flop and the RTL patch keeps the flag as one
register (``eco/lost_flag/rtl.patch``). The method, the spares, the leaf, the
chain, the layers (M1 to M3, V1, V2) and the maximum of 20 rerouted nets were
then written into the specification and ``signoff/eic_top-eco.toml`` before the
routing runs.

The drop terms were first sought by structure, as release 1.3's edits did. The
query found the AND5 gates of pipes 0 to 2, which feed the drop count's first
full adder, and none for pipe 3, whose term synthesis folded into an OR3 as its
complement (``_04199_``). The edits now find each signal by its function on the
released netlist (``flow/eco_find.py``, about 6 s), and the status load needed a
second set of vectors that holds the command at a status read of index 0,
since random commands never decode one.

Routing attempts
----------------

Each attempt ran the whole stage (about 60 s) on the rehearsal build and was
judged on the final routing check and the flow's timing on extracted wires.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Result
   * - 1
     - the pair of pipes 0 and 1 on ``spare_c12_aoi21`` as a NOR2, pipe 0's
       term on A1 and A2
     - first the pruning found no wire to the flop's D, which the tie net
       reaches on M2 without a via (fixed in ``flow/eco_wires.py``); then one
       short on M3 between the new clock branch and the bit-32 branch, left by
       the scratch router after 13 rounds; with the wide nets routed in passes
       of their own, clean, setup +12.6 ps at SS on the tapped path
   * - 2
     - the latest term on the AOI21's single B input
     - clean, +15.9 ps, now through pipe 1's term on A1 and A2
   * - 3
     - the pair on ``spare_c12_nor2``, one pin on each term; pipe 2's term on
       the AOI21's B input
     - clean, +18.1 ps; kept

The short of attempt 1 came from the scratch session itself. It holds every
released wire as a special wire and disconnects the kept pins of each touched
net, so each of the clock leaf's 31 kept sinks touched its own held wire as an
unconnected pin, and the router spent its rounds on those 100 or so markers
around the leaf and left a real short between two new branches. The clock leaf
and the scan enable net, the two touched nets with more than eight kept pins,
are now routed in passes of their own after the others, which are held by then
with their kept pins connected again.

Attempt 1's tapped path, from the routed layout:

.. code-block:: text

   attempt 1, SS (cap, slew, delay, time)
    1.7  11.3  22.5  861.5 ^ _11149_/Y (OR2x6_ASAP7_75t_L)
    4.4  37.6  45.2  906.6 ^ _11153_/Y (AND5x2_ASAP7_75t_L)     release 2.0: 1.8 fF, 37.5 ps
    0.7  35.5  51.5  958.2 v _11154_/SN (FAx1_ASAP7_75t_L)      release 2.0: 48.8 ps
                     12.6   slack (MET)

Change against release 2.0
--------------------------

Spares used, all of cluster 12 of the top, with the flop at (113.670,
47.520) um: ``spare_c12_nor2``, ``spare_c12_nand2``, ``spare_c12_aoi21``,
``spare_c12_oai21``, ``spare_c12_inv``, ``spare_c12_mux`` and
``spare_c12_flop``. The flop is clocked from ``clknet_leaf_21_clk_core`` and
joins chain 33 between ``u_engine.state[1]`` and ``u_engine.pending[2]`` (1,070
to 1,071 flops). The new wires are 38.8 um on M2 and 59.4 um on M3 with 25 V1
and 84 V2 vias (``6_eco_wires.txt``). ``make eco_masks`` found the top cell's own
shapes changed on M2 and M3 only and 37 VIA12 and 93 VIA23 placements changed,
with no standard cell placed differently, so the masks that change are M1 (the
VIA12 landings), V1, M2, V2 and M3.

.. list-table::
   :header-rows: 1

   * - Path
     - Release 2.0
     - Trial, SS
     - Flow's extraction
     - Sign-off's extraction
   * - tapped worst path, through pipe 0's term (setup, SS)
     - +25.9 ps
     - +21.6 ps
     - +18.1 ps
     - +18.1 ps
   * - through pipes 1, 2, 3's terms (setup, SS)
     - +30.0, +34.3, +85.6 ps
     - +25.6, +29.1, +82.2 ps
     - +20.8, +25.1, +77.8 ps
     - +21.2, +25.4, +76.5 ps
   * - the flag's set path (setup, SS)
     -
     - +252.1 ps
     - +249.6 ps
     - +248.2 ps
   * - into ``u_builder.data[32]`` (setup, SS)
     - +160.4 ps
     - +119.1 ps
     - +26.9 ps
     - +41.6 ps
   * - flag into ``u_builder.data[32]`` (hold, FF, ``func``)
     - +49.9 ps (released path)
     - +37.5 ps
     - +59.5 ps
     - +57.2 ps
   * - flag into itself (hold, FF, ``func``)
     -
     - +38.1 ps
     - +39.5 ps
     - +38.7 ps
   * - scan link into ``spare_c12_flop`` (hold, FF, ``shift``)
     -
     - +15.6 ps
     - +14.0 ps
     - +15.0 ps
   * - scan link from ``spare_c12_flop`` to ``u_engine.pending[2]`` (hold, FF,
       ``shift``)
     -
     - +9.3 ps
     - +12.7 ps
     - +10.6 ps

The flow's extraction is the ECO's final stage (``6_eco_after.rpt``) and the
sign-off's is its own SS and FF parasitics read into the flow's session
(``make eco_paths``). No hold buffer was needed: every new path keeps positive
hold at FF in both modes. The estimate missed the bit-32 path by 92 ps: its
long branches (about 25 um each way between the cluster and the response
register) were routed on M2 and M3 with more resistance than the placement
estimate gives.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - top setup at SS / hold at FF (sign-off)
     - +26.2 / +10.3 ps
     - +18.7 / +10.4 ps
   * - flat setup at SS / hold at FF (``make flat_timing``)
     - +25.9 / +12.2 ps
     - +18.1 / +12.2 ps
   * - leaf ``clknet_leaf_21_clk_core`` at SS (FF)
     - 31 sinks, 421.8 to 422.8 ps (230.6 to 231.7 ps)
     - 32 sinks, 423.9 to 426.5 ps (231.4 to 234.2 ps), the flop the latest
   * - flat skew at SS / FF
     - 25.1 / 21.8 ps over 13,821 registers
     - 25.1 / 21.8 ps over 13,822 registers
   * - full-load IR drop at the top, VDD / VSS
     - 0.84 / 0.80%
     - 0.84 / 0.80%
   * - placed instances; unused spares
     - 72,229; 1,771
     - 72,229; 1,764 (7 used, counted as logic)
   * - cells added, removed, resized, moved; nets rerouted
     -
     - 0, 0, 0, 0; 18 of at most 20
   * - hold cells on scan shift paths, partition and top
     - 25, 13
     - 25, 13
   * - partition files against release 2.0
     -
     - 12 of 12 equal byte for byte (``make check_eco_partition_release``)

Bench and sign-off
------------------

The flag's cases joined the end of ``+test=config``, which grew from 20,066 to
23,674 cycles: set by drops, kept by plain reads, cleared by a read and clear, a
drop in the clear's decode cycle (kept), ``rst_cpu_n`` alone (kept), a clear cut
off by ``rst_cpu_n`` before and after its response head was taken (DR-34),
and ``rst_core_n`` (cleared). The other eleven runs give logs byte for byte
release 2.0's bench's. The wrap case runs in ``make drop_count_bench_eco``:
65,536 drops leave the count at 0 with the flag set, and a clear reads it back.
The four faults (never set, never cleared, a drop in the clear's cycle lost,
cleared by ``rst_cpu_n``) are caught, the first two by ``config``, ``fifo`` and
the drop-count run, the last two by ``config`` alone. The release 2.0 RTL under
the patched bench fails ``config``, ``fifo`` and the drop-count run, each on
bit 32.

The rehearsal sign-off of ``eic_top-eco`` on that build passed every check but
``record``, for which no row existed, and the figures were then recorded with
``--record`` (SIGNOFF PASS, 31 checks). Equivalence proved the changed netlist
against the synthesized patched RTL, and the frozen check found 0 changes on the
base layers, placement, clock tree, ports, pins, outline and V3 to V9, with the
flop's new clock sink excepted.

Closing run
-----------

One ``make signoff`` on a clean checkout of commit de7219e, with an empty build
folder and an empty HOME, took 4,988 s and ended with exit 0. It built release
2.0 from the RTL, whose DEFs, GDS, netlists and views equal release 2.0's
closing build byte for byte, then release 2.1 on it:

.. code-block:: text

   SIGNOFF PASS eic_pipe: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS eic_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS eic_top-eco: 32 passed; not applicable: antenna, rebuilt
   PASS check_eco_partition_release: 12 files under build equal checks/partition_release_2_0.txt byte for byte
   eco_partition_case: the changed view failed, as it must
   four_state_known_case: the unclocked flop failed, as it must

``make checks`` on release 2.0's layouts and ``make checks-eco`` on release
2.1's passed every check, among them the count of used spares (``used spares of
eic_top, counted as logic: 1 AO22x1, 1 AOI21x1, 1 INVx2, 1 NAND2x1, 1 NOR2x1, 1
OAI21x1, 1 SDFHx1``), the scan shift simulation of chain 33 at 1,071 flops, the
four-state simulation with ``spare_c12_flop`` known from 24 ns, the top's pins,
the rule report, the hold-cell count (25 and 13) and the drop-count run with the
wrap. The record check of ``eic_top-eco`` compared against the rows recorded from
the rehearsal and passed. The changed top's DEF, GDS, netlist, synthesized
netlist, views and chain report equal the rehearsal's byte for byte, so every
figure of this record holds for the closing build; ``make eco_paths`` and
``make eco_masks`` were run again on it with the same results.

On that checkout and build, ``signoff run --release`` then passed at all three
configurations with nothing open: ``eic_pipe`` in 1,294 s, ``eic_top`` in
2,323 s and ``eic_top-eco`` in 2,746 s, run side by side with 5 cores each.
A ``--record`` run of ``eic_top-eco`` on the closing build (SIGNOFF PASS, 2,974 s)
wrote runs/signoff.csv again, and its rows came out as the rehearsal had recorded
them, so the committed file is also the closing run's record. ``make handoff``
wrote 29 views each into ``build/handoff/release-2.0`` and
``release-2.1``. Of release 2.1's files, the top's GDS, Liberty views, netlist,
SPEF, chain report, rule report and idle-power figure are its own. Its LEF and
SDC files equal release 2.0's, and so do the partition's files but its rule
report, which names the checks' folder it came from.

What failed on the way
----------------------

- The structural query of the drop terms, for pipe 3 (above).
- The pruning on the spare flop's D pin, reached on M2.
- A first fix of that pruning also treated M2 nodes inside kept pins' boxes as
  pin landings, which left a dangling VIA23 at a junction of the tie net and
  one M2 minimum-area violation; the kept pins' test went back to M1.
- The scratch router's short (attempt 1).
- ``make check_top_pins`` on the changed top's LEF: the database read from DEF
  lists the supply pins first, so every pin stood two places from release
  1.2's list. The changed abstract's pins now take release 2.0's order
  (``flow/lef_pin_order.py``), and the LEF equals release 2.0's byte for byte.

Not checked: the estimate of the touched nets is the placement's, which read
the bit-32 path 92 ps optimistic; the trial's margin rests on the tapped path,
whose branch is short.
