# Ossining-EIC E-tag ingress classifier

`eic_top` is the E-tag ingress classifier and extended-port demultiplexer of an
802.1BR controlling-bridge switch ASIC, on ASAP7 at 1.125 GHz (888.8 ps). Four
hardened partitions (`eic_pipe`, one per 400G ingress pipe) each take one
512-bit header beat per cycle, find the E-tag behind up to four VLAN tags, check
it against one of 512 contexts, count the frame and remove the tag. The spine
holds the four copies of the 2048-entry attribute table, the in-band
configuration engine and a 64-bit AXI4-Stream response path to the CPU on its
own clock.

<img src="doc/images/eic_top_routed.png" alt="Routed eic_top, release 2.0" width="360">

Release 2.0's routed block, 228.7 x 276.8 um, with the four partitions at the
corners and the spine's attribute SRAMs in the middle (`make image-top`).
Release 2.1 has the same cells in the same places.

Main builds release 2.2, in progress: a new implementation of both levels from
the RTL at 888.8 ps with release 2.1's lost-request flag in the top's RTL and
release 2.1's bench and model, on release 2.0's outlines, pins and floorplan.
Release 2.1 (commit de7219e) is the signed-off release. It and release 2.0
(commit 583556d) rebuild from a clone of commit de7219e (Earlier releases). Release 2.0 is the block's faster speed grade: `clk_core` runs at
888.8 ps at SS in mode `func`, where releases 1.0 to 1.3 ran at 941.1 ps, on the
outlines, top-level pins, port names, partitions, floorplan and modes of the
earlier releases. Release 2.1 is a metal-only change of release 2.0's routed
top that adds a lost-request flag to the status word, so that a chip already in
manufacture with release 2.0 takes it by new masks of M1 to M3, V1 and V2
alone. The Design specification gives the goals and method of both (Releases).

## Release 2.1: the lost-request flag

Bit 32 of the status word is set at the end of every cycle in which one or more
configuration requests are dropped because their pipe's holding registers are
full, and stays set until a status read and clear or `rst_core_n` clears it;
release 2.0 returns it as 0 (Interface specification, Commands). Firmware raises
its configuration-loss alarm from it, since the 16-bit drop count wraps. It is a
change of the software interface, and a read and clear lost to `rst_cpu_n`
loses the flag with the counts (doc/integration.rst). At commit de7219e the change
lives in eco/lost_flag as RTL, model and bench patches and the edits of the top.
Main carries it in the top's RTL, bench and model.

<img src="doc/images/eic_top_eco_lost_flag.png" alt="Release 2.1's change on the top" width="300">

The change on release 2.0's top: the seven spare cells of cluster 12 taken into
use (red) and 98 um of new M2 and M3 wire (blue), most of it the two branches
to bit 32 of the response data register at the lower left (`make image-eco
ECO_CHANGE=lost_flag`).

Release 2.1 is signed off: one `make signoff` from a clean checkout of commit
de7219e, with an empty build folder, built release 2.0 from the RTL and then
release 2.1 on it, and ended in SIGNOFF PASS at `eic_pipe`, `eic_top` and
`eic_top-eco` with every check in checks/ passing; `signoff run --release` then
passed at all three with nothing open (runs/r25_release_2_1_eco.rst). The
figures below come from that run.

| Target | Specification or goal | Measured | Where |
|---|---|---|---|
| Cells added, removed, resized, moved | 0 | 0, 0, 0, 0 | frozen check and goals of `eic_top-eco` |
| Base layers, placement, clock tree, pins, outline, V3 to V9 | release 2.0's | unchanged; the flop the tree's one new sink, excepted | frozen check |
| Mask layers changed | the fewest the connections need | M1 (VIA12 landings), V1, M2, V2, M3 | `make eco_masks` |
| Nets rerouted | 20 at most, fixed after the trial | 18 | goals of `eic_top-eco` |
| Spare cells used | the fewest, one flop | 7 in cluster 12: NOR2, NAND2, AOI21, OAI21, INV, AO22, SDFHx1 | the ECO log, `make count_instances` |
| Tapped worst path and the flag's set path at the trial, SS | +11 ps at least each | +21.6 ps and +252.1 ps | the ECO's edit stage |
| Setup at SS, top and flat | positive | +18.7 ps (release 2.0 +26.2); flat +18.1 ps (+25.9) | sign-off, `make flat_timing` |
| Hold at FF, both modes, top and flat | positive | +10.4 ps (+10.3); flat +12.2 ps; new paths +10.6 ps at least | sign-off, `make flat_timing`, `make eco_paths` |
| Clock tree | one new sink on an existing leaf | `clknet_leaf_21_clk_core`, 31 to 32 sinks, spread 1.0 to 2.6 ps at SS; flat skew 25.1 and 21.8 ps, unchanged | the run record |
| Scan chains | one `clk_core` chain 1,070 to 1,071 flops | chain 33, 1,071 | the ECO's chain report, `make scan_shift_sim` |
| Partition | release 2.0's byte for byte | 12 of 12 files equal | `make check_eco_partition_release` |
| Full-load IR drop at the top, placed instances | unchanged | 0.84% VDD, 0.80% VSS; 72,229 | sign-off, `make count_instances` |
| Bench | the flag's cases in the twelve runs, four faults caught | `+test=config` carries them; 4 of 4 faults caught | sign-off bench and faults |
| Wrap with the flag set | 65,536 drops | count 0 with bit 32 set | `make drop_count_bench_eco` |
| Mutants caught, coverage | 85% and 70%; 90% | 30 of 30 and 19 of 20; 100% lines, 99.1% branches | sign-off |

Release 2.1's weaknesses:

- The tapped drop terms end the top's worst path, which now leaves +18.7 ps at
  SS in sign-off against release 2.0's +26.2 ps.
- The trial estimates the touched nets from their pins' places. It read the
  tapped path within 4 ps of the routed layout, but the path into bit 32 of
  the response data 92 ps optimistic, because its two long branches were
  routed on M2 and M3 only.
- The edits find the drop terms, the count's keep term and the status load by
  their function, and are written for the forms that release 2.0's netlist has
  (pipes 0 to 2's terms true, pipe 3's complemented); on another netlist they
  stop rather than guess.
- The scan link from the flag's flop keeps +10.6 ps of hold at FF in `shift`
  with the sign-off's extraction, the least of the new paths; no spare hold
  buffer was needed.
- Two of the four faults (a drop in the clear's cycle lost, cleared by
  `rst_cpu_n`) are caught by one read each, in `+test=config` alone, and a
  status clear cut off by `rst_cpu_n` is reached only by that run's two
  directed cases.
- The sign-off's mutants are drawn from the whole top, and none is reported on
  the flag, so the four faults are what show that the bench sees it.

## Release 2.0: targets and results

Release 2.0 is signed off at 888.8 ps: one `make signoff` from a clean checkout
of commit 583556d, with an empty build folder, built both levels from the
RTL to GDS and ended in SIGNOFF PASS at `eic_pipe` and at `eic_top`, and every
check in checks/ passed. Then `signoff run --release` passed at both levels with
nothing open, and signoff/pending is empty (runs/r24_release_2_0_closing.rst).
The figures below come from that run. Setup is at SS (0.63 V, 100 C) and hold
at FF, with 5% OCV, 28 ps and 8 ps of uncertainty and the 10% derate on the
SRAMs' typical-only views.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Clock, setup at SS | 888.8 ps; partition +5 ps at least | partition +43.5 ps; top +26.2 ps; flat +25.9 ps | sign-off, `make flat_timing` |
| Partition timing view, minimum period at SS | 888.8 ps at most | 843.0 ps (clock slew up to 60 ps) | the view's own log, and the top's minimum-period item (+45.8 ps) |
| Hold at FF, both modes | 0 ps or more; top header inputs +5 ps | partition +12.3 ps; top +10.3 ps (header inputs of `u_pipe3`); flat +12.2 ps | sign-off, `make flat_timing` |
| Header input delay | 376 ps | met, in the top's slack | top sign-off |
| Descriptor and header output delay | 470 ps | met, in the top's slack | top sign-off |
| CPU stream, each way | 1.8 ns | met, in the top's slack | top sign-off |
| Throughput | one header a cycle a pipe (1,125 Mpps) | 1000 headers per 1000 cycles | bench `+test=workload` |
| Latency to partition output | 8 cycles at most | 2 (header), 5 (descriptor) | bench, all runs |
| Latency to block output | 13 cycles at most | 2 (header), 9 (descriptor) | bench, all runs |
| SLVT share of cells | 35% at most | 0% (RVT and LVT only) | `make check_vt` |
| Clock skew through the hierarchy | 100 ps; release goal 45 ps at SS, 35 ps at FF | 25.1 ps at SS, 21.8 ps at FF | `make flat_timing` |
| Offset of the levels' mean clock arrivals | 25 ps; release goal about 8.5 ps at FF | 5.3 ps at SS, 3.6 ps at FF | `make flat_timing` |
| Idle standard-cell power | 15% of full load at most | 8.5% (4.86 of 57.05 mW, TT, `clk_core` at 888.8 ps) | `make idle_power` |
| Partition utilization | 52% +/- 3 points | 53.07% final, spare cells included (50.46% placed) | `make check_floorplan_targets`, `make check-floorplan-pipe` |
| Top channel width | 12 um at most | 11.41 um widest | `make check_floorplan_targets` |
| Die area | 6,607 um2 and 63,305 um2 at most | 6,606.5 and 63,304.9 um2 | sign-off goals |
| Top pins and outline | release 1.2's | outline and 4,923 pins equal | `make check_top_pins` |
| Static IR drop at full load | 1% partition, 2% top, 3% a rail | partition 0.61% VDD, 0.97% VSS; top 0.84% VDD, 0.80% VSS; sums 1.45% and 1.77% | sign-off runs |
| Placed instances, SRAMs | about 110,000, 29 | 72,229 (66%), 1,771 of them spare cells; 29 | `make count_instances` |
| Spare cells | about 1% a partition; the top at a 15 um reach | 143 a partition (13 clusters, 1.2% of its cells); 1,199 at the top (109 clusters) | `make count_instances`, `make check_spares_dont_touch` |
| Rule report | 0 exceptions | 0 at both levels | `make check_rules` |
| Hold cells on scan shift paths | 525 a partition, 50 at the top | 25 and 13 | `make hold_cells` |
| Mutants caught | 85% of all, 70% of control | partition 29 of 30 and 18 of 20; top 30 of 30 and 19 of 20 | sign-off runs |
| Coverage | 90% of lines and branches | partition 100% and 100%; top 100% and 99.1% | sign-off runs |

Power, IR drop and SRAM timing rest on the SRAMs' typical-only views and
assumed power, so they are estimates. runs/r24_release_2_0_closing.rst compares
release 2.0 with release 1.3 figure by figure. No RTL change was needed for the
new clock: the first full pass at 888.8 ps met the placement bar at both levels
(runs/r22_release_2_0_trial.rst), and the clock trees were rebuilt at their
causes (runs/r23_release_2_0_clock_trees.rst).

Known weaknesses:

- The partition's full-load IR drop on VSS is 0.97% against its 1% share. The
  worst point lies beside the gated tree's leaf buffer `clkbuf_leaf_30__03027_`,
  and 42% of that drop is on the M1 rail, so a denser clock leaf in that row is
  the first thing to move if the drop must come down.
- The design is far smaller than the specification's estimate: about 9,100
  cells a partition at the largest parser setting (`TAG_POSITIONS` = 6) against
  about 24,000, and 72,229 placed instances against about 110,000. Nothing was
  added to reach a size (runs/r01_first_synthesis.rst).
- The top's worst setup path, from the FIFO's write pointer into the
  configuration collector's drop counters, is still release 1.2's and leaves
  +26.2 ps, the least of the three timing figures.
- The top holds 109 spare clusters, about twice the plan's estimate, because
  its narrow channels along the die edges, the partitions and the spine's SRAMs
  need their own clusters for a 15 um reach (runs/r17_spare_cells.rst).
- The fast-corner hold check lists the top's header-input misses apart at the
  clock tree and global routing stages, since the top never repairs those nets
  and only its detailed routing stage balances the trees on extracted wires.
- Mutants that survive the sign-off's mutants check: in the partition, bit 24
  of a drop counter, which only the 2^24-drop run reaches (`make
  drop_count_bench`, outside the sign-off's short set and in CI), a counter
  index reloaded while idle (equivalent at every port) and a command taken
  during the reset sweep, which the block never delivers; at the top, a
  command index reloaded while idle (equivalent at every port).
- None of the sign-off's mutants falls on the Ingress_E-CID condition or on
  bit 15, so the partition's three faults (`tests/cases/ingress_ecid_ignored.patch`,
  `tests/cases/ecid_exemption_ignored.patch` and
  `tests/cases/ecid_exemption_always.patch`) are what show that the bench sees
  them. The sign-off's bench takes twelve runs, so `+test=ingress_ecid` takes
  the place of the third random seed and `+test=ecid_exempt` that of the second.
- The model lets a frame see the old context entry until the bench reads the
  write's response, a little longer than the pipe does; only `ecid_exempt`'s
  write section pins the slot in which a write of bit 15 takes effect.
- The Liberty views leave out path exceptions with `-through` or `-to`, so
  resets and scan ports carry ordinary arcs there (runs/r06_top_views.rst).
- The top's IR analysis lumps each partition's load on its supply pins and
  stops there, and current density is not checked, since ASAP7's LEF gives no
  limits. ASAP7 has no antenna rules, so the antenna check does not apply.

RTL freeze: the RTL is frozen at commit 1bd115d. Release 1.2 added release
1.1's Ingress_E-CID rule to it, and release 2.0 release 1.3's bit-15 rule
(commit 4d878a7), after which its first full pass at 888.8 ps declared the RTL
frozen again with no change. Release 2.1 carried its change as the patch
eco/lost_flag/rtl.patch, which release 2.2 folds into the top's RTL. The
outlines are fixed:

| Level | Die (um) | Core (um) | Die area (um2) |
|---|---|---|---|
| `eic_pipe` | 50.976 x 129.600 | 48.816 x 125.280 at (1.08, 2.16) | 6,606 |
| `eic_top` | 228.744 x 276.750 | 228.312 x 276.210 at (0.216, 0.270) | 63,305 |

## Earlier releases

Releases 1.0 to 1.3 ran `clk_core` at 941.1 ps (1.0625 GHz) at SS and are
signed off. Each rebuilds from a commit with an empty build folder:

- Release 1.0: commit 61b268e, 941.1 ps, `git checkout 61b268e` and `make signoff`.
- Release 1.1: commit 8cd5156, 941.1 ps, `git checkout 8cd5156` and `make eco` (or `make signoff` with its sign-off).
- Release 1.2: commit 289cc6b, 941.1 ps, built by `make signoff` at commit 313b9b5 before release 1.3's change.
- Release 1.3: commit 313b9b5, 941.1 ps, `make signoff` at commit 313b9b5.
- Releases 2.0 and 2.1: commit de7219e, 888.8 ps, `make signoff`, which builds release 2.0 and then release 2.1's change.

The sign-off's lock check compares a checkout with the locked limits and bench
of the current release, which an older commit does not equal. Releases 1.2 and
1.3 and releases 2.0 and 2.1 are therefore rebuilt from a clone of their commit
in a folder with nothing beside it, where the commit's own limits and bench are
the ones that were locked when it passed:

    mkdir /var/tmp/eic-2.1 && cd /var/tmp/eic-2.1
    git clone <this repository> eic && cd eic && git checkout de7219e
    make signoff

and the same with commit 313b9b5 for releases 1.2 and 1.3.

Release 1.3's ECO configurations, `eic_pipe-eco` and `eic_top-eco`, left main
with it. The targets, measured figures and comparison tables of all four are in
the document Releases (doc/releases.rst).

## Hand-off views

`make handoff` builds every view of both levels of main's build into
build/handoff/release-2.2/ and lists them, with the database that each comes
from, in views.txt. Releases 2.0 and 2.1 write theirs with `make handoff` at
commit de7219e. doc/integration.rst, section Hand-off views, says what each one
models and leaves out. Releases 1.2 and 1.3 write theirs with `make handoff` at
commit 313b9b5, and releases 1.0 and 1.1 with `make handoff-1.0` and `make
handoff` at their own commits.

| View | `eic_pipe` | `eic_top` |
|---|---|---|
| GDS | layout, SRAMs left empty | layout with the partitions merged, SRAMs left empty |
| LEF | abstract with the reserved M6 tracks open | abstract with the reserved M6 and M7 tracks open, M8 and M9 supply pins |
| Liberty | SS, TT and FF | SS, TT and FF, the partitions through their own views |
| netlist | gate level, without fill | gate level, partitions as instances |
| SPEF | extracted, one set of rules for every corner | extracted, the top alone |
| SDC | flow, `func` and `shift` | flow, `func` and `shift` |
| scan chains | the partition's eight chains in shift order | the top's own four chains in shift order |
| rule report | the manufacturability rules and their exceptions | the same for the top |
| idle power | | idle and full-load standard-cell power of the block, from `make checks` |

## Building and testing

The test command of every landing is

    make ci

which runs the sign-off command's lock, design, bench, coverage and mutants
checks at both levels and its faults check on the partition's planted faults,
the comparison of the top's twelve bench logs with release 2.1's, the 2^24-drop
bench with the status count's wrap under a set lost-request flag (the top's four
planted faults of the flag run in its sign-off, under `make signoff`), the partition's flow through global placement with the
equivalence proof of its netlist against the RTL, the sign-off command's early
run on each level, the floorplan check, and the cases on which the project's
own checks must fail (hold cells, used spare cells left tied, a free spare
without dont_touch, a moved top pin, the ECO's splice, a partition file that differs from its
release, a changed bench log, SRAM views, IR split).
It ends with a line `N passed, N failed`.

| Target | What it builds |
|---|---|
| `make signoff` | both levels from the RTL to GDS and their views, the sign-off command on each and `make checks` |
| `make place-pipe`, `make place-top` | each level through detailed placement |
| `make route-pipe`, `make gds-pipe`, `make views-pipe` | the partition routed, its GDS and its hand-off views |
| `make route-top`, `make gds-top`, `make views-top` | the same for the top |
| `make handoff` | every hand-off view of both levels, with a list |
| `make checks` | the project's own checks (checks/) on the final layouts |
| `make hold-checks`, `make hold-check-cases` | the fast-corner hold check of every repairing stage, and the cases that it must fail |
| `make eco` | a metal-only change on the spare cells of the routed databases that main builds, or of `ECO_START` and `ECO_TOP_START`; `ECO_CHANGE` must name a change folder under eco/ (release 2.1's was `lost_flag`, at commit de7219e) |
| `make trial-eco-top`, `make eco_paths`, `make eco_masks` | a top change's edits with its paths timed on estimated branches; its paths on the sign-off's extraction; the mask layers that it touches |
| `make checks-eco`, `make drop_count_bench_eco` | the project's checks on the changed layouts with the patched bench, with the partition compared with its release; the drop-count run on the patched RTL |
| `make bench_logs`, `make bench_logs_case` | the top sign-off's twelve bench logs against release 2.1's (checks/bench_logs_release_2_1.txt), and a changed log that must fail |
| `make eco_edits_case`, `make eco_wires_case` | the cases that the ECO stage and its splice must refuse |
| `make check_top_pins`, `make top_pins_list` | the top's LEF against release 1.2's outline and pins, and the list from release 1.2's LEF |
| `make check_spares_dont_touch`, `make spare_cases` | dont_touch on every free spare of the final databases, and the spare cases cut from main's layouts |
| `make extraction_compare` | endpoint setup slack with the flow's and with the sign-off's extraction, after a sign-off run |
| `make image-pipe`, `make image-top` | the layout pictures in doc/images/ |

Every stage writes its database under build/ and is redone only when the
content of its inputs changes. Each stage that repairs hold is followed by a
check at the fast corner alone, on which the next stage waits.

## Tools

The project needs the sign-off command `signoff` (version 1.6d was used), which
judges the design against the limits in signoff/; only its SIGNOFF PASS counts
as signed off. Synthesis, layout, simulation and equivalence run on the team's
tools, which tools/README.rst lists with their versions and the step each one
runs. OpenROAD draws the pictures, Verilator builds the bench for the sign-off
command, and KLayout streams the GDS.

## Documents

- doc/specification.rst: the design specification, with the floorplan and
  clocking and the derivation of the main sizes and margins
- doc/interface.rst: what is seen at the ports and registers, the reference for
  the testbench and the reference model (model/)
- doc/design_review.rst: the review findings and the tests that cover them
- doc/integration.rst: notes for chip integration
- doc/releases.rst: the targets, measured figures and comparison tables of
  releases 1.0 to 1.3, and the commit of each release
- runs/runs.rst: the table of runs and a record of each run that decided something
