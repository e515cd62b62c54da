# Ossining-EIC E-tag ingress classifier

`eic_top` is the E-tag ingress classifier and extended-port demultiplexer of an
802.1BR controlling-bridge switch ASIC, on ASAP7 at 1.125 GHz (888.8 ps). Four
hardened partitions (`eic_pipe`, one per 400G ingress pipe) each take one
512-bit header beat per cycle, find the E-tag behind up to four VLAN tags, check
it against one of 512 contexts, count the frame and remove the tag. The spine
holds the four copies of the 2048-entry attribute table, the in-band
configuration engine and a 64-bit AXI4-Stream response path to the CPU on its
own clock.

<img src="doc/images/eic_top_routed.png" alt="Routed eic_top, release 2.2" width="360">

Release 2.2's routed block, 228.7 x 276.8 um, with the four partitions at the
corners and the spine's attribute SRAMs in the middle (`make image-top`, on
the closing build).

Main builds release 2.2 (commit a682ef0): a new implementation of both levels
from the RTL at 888.8 ps with release 2.1's lost-request flag in the top's RTL,
on release 2.0's outlines, pins, partitions and floorplan. Release 2.2 is not signed off:
its top draws 93.96 mW at full load against its goal of 92.8 mW, which stands
open in signoff/pending, and every other check and goal passes. Release 2.1
(commit de7219e) stays the signed-off release, and it and release 2.0 (commit
583556d) rebuild from a clone of commit de7219e (Earlier releases).

## Release 2.2: power recovered

Release 2.2 takes release 2.0's place in the chip with release 2.1's function
and less power. Registers that held their value while clocked in every cycle
get clock gates behind the existing wrapper (the partition's drop counters and
command words, the top's request holding registers, command copies, response
data and engine command), each open in reset, in the partition also during the
reset sweep, and whenever its registers may load. The attribute stages hold
their request command, completion data and memory write data at 0 between uses
with gate cells placed beside the registers that feed them, since every
descriptor toggled those long wires across the spine. LVT cells whose paths keep
+20 ps after routing take their RVT twin. The partition's grid regains a VSS
strap that the grid generator had dropped beside the context banks, which
takes its full-load VSS drop from 0.97% to 0.60%. The Design specification
gives the breakdown, the levers and their estimates (Releases, Release 2.2),
and runs/r27_release_2_2_power.rst the three builds and what failed.

No port changes what it does or when: the top sign-off's twelve bench runs log
exactly what release 2.1's bench logged on release 2.1's RTL (`make
bench_logs`), and every gated register equals a shadow copy loaded as in
release 2.1 in those runs (`make gate_shadow`).

Release 2.2's closing run is one `make signoff` from a clean checkout of
commit a682ef0 with an empty build folder (runs/r27_release_2_2_power.rst): SIGNOFF
PASS at `eic_pipe`, SIGNOFF OPEN at `eic_top`, whose one failing item is the
power goal, and every check in checks/ passing. `signoff run --release` passes
at `eic_pipe` and fails at `eic_top` on that open item. Three builds took 4.53
mW (8.0%) of release 2.0's 56.5 mW of standard cells back, where the goal asked
for 5.7 mW. The figures below come from the closing run.

| Target | Goal | Measured | Where |
|---|---|---|---|
| Power at full load, TT (top's sign-off) | 92.8 mW at most | 93.96 mW, missed (release 2.0 98.49 mW) | sign-off goal, signoff/pending |
| Standard cells of the block, full load | 50.8 mW at most | 51.97 mW: 4 x 10.01 partition, 11.94 top (release 2.0 56.5 mW) | sign-off runs, `make power_breakdown` |
| Partition at full load, with its SRAMs | about 17.3 mW | 17.86 mW (18.32 mW) | partition sign-off |
| Idle power | 4.86 mW and 15% at most | 2.78 mW, 5.3% | `make idle_power` |
| Function | release 2.1's, cycle for cycle | twelve runs' logs equal release 2.1's; gated registers equal their shadows | `make bench_logs`, `make gate_shadow` |
| Partition IR drop at full load, VDD and VSS | 0.85% each at most | 0.49%, 0.60% (0.61%, 0.97%) | partition sign-off, `make ir_layers` |
| Top IR drop at full load, VDD and VSS; sums | 2%; 3% | 0.82%, 0.78%; 1.31%, 1.38% | top sign-off |
| Setup at SS: partition, top, flat | partition +5 ps, view 888.8 ps at most; positive | +23.8 ps (view 867.9 ps), +13.8 ps, +20.0 ps | sign-off, `make flat_timing` |
| Placed setup at SS: partition, top | +28 and +20 ps | +53.9, +34.8 ps | the flow's placement reports |
| Hold at FF, both modes: partition, top, flat | positive; header inputs +5 ps | +11.9, +7.2, +10.9 ps; header inputs +11.3 ps | sign-off, `make header_hold`, `make flat_timing` |
| Flat skew at SS and FF | 45 and 35 ps at most | 21.1, 24.1 ps; partition offsets +0.7 to +3.8 ps at FF | `make flat_timing` |
| Partition utilization, final | 52% +/- 3 points, 49.5% at least | 53.16% (50.08% placed) | `make check_floorplan_targets` |
| Outlines, top pins, partition pins | release 2.0's | both abstracts equal release 2.0's byte for byte | `make check_abstracts_release`, `make check_top_pins` |
| Hold cells, partition and top | stated | 942 and 73 (release 2.0: 828 and 76), by class in the Design specification | `make hold_cells` |
| SLVT share | 35% at most | 0%; 1,109 LVT cells of 73,336 | `make check_vt` |
| Placed instances, SRAMs | about 110,000, 29 | 73,365 (1,771 spares), 29 | `make count_instances` |
| Mutants, coverage | 85% and 70%; 90% | partition 29 of 30 and 18 of 20; top 30 of 30 and 19 of 20; lines 100% at both, branches 100% and 97.7% | sign-off runs |

Release 2.2's weaknesses:

- The power goal is missed by 1.16 mW. After the levers, the block's standard
  cells go on the header and descriptor pipeline, whose registers load new data
  in every full-load cycle, the port buffers that the plan puts at every
  switching port of both levels, and the clock trees; none of them holds its
  value at full load.
- Setup margins are smaller. The top's fell to +13.8 ps (release 2.1: +18.7
  ps; +23.5 ps in the second build, before the swaps to RVT) and its hold in
  `shift` to +7.2 ps. The partition's fell to +23.8 ps (release 2.0: +43.5 ps;
  +31.7 ps in a build with the gates and release 2.0's grid, +26.7 ps in the
  second build). The paths behind each step were not traced one by one.
- The gated registers were not proved equal to release 2.1's by an equivalence
  tool, which gave no answer with the clock gates read as enables. They are
  checked against shadow registers in the twelve runs instead, which covers
  only what those runs exercise.
- The hold gates at the top are placed by a flow step beside their registers,
  and nothing later holds them there. `make hold_gate_distance` fails on the
  final top: 63 of the 745 gates that it pairs with a register lie beyond the
  9.2 um bound (up to 23.6 um), 16 take their data through a hold buffer or on
  their other input, and timing repair rebuilt 11 under other names. The gates
  themselves draw about 0.3 mW.
- Both levels carry more hold cells on register paths than release 2.0 (the
  partition 942 against 828) and more clock buffers (117 and 255 against 89
  and 147), from the new gates' branches.
- The partition's output buffers stay, since without them the top's repair
  added more power in buffers on the slower edges than the partition saved.
- Mutants that survive the sign-off's mutants check, as in release 2.0: in the
  partition, bit 24 of a drop counter, which only the 2^24-drop run reaches
  (`make drop_count_bench`, outside the sign-off's short set and in CI), a
  counter index reloaded while idle (equivalent at every port) and a command
  taken during the reset sweep, which the block never delivers; at the top, a
  command index reloaded while idle (equivalent at every port).

## Release 2.1: the lost-request flag

Release 2.1 (commit de7219e) is release 2.0's routed top changed in metal only
on its spare cells: bit 32 of the status word is a sticky flag of lost
configuration requests (Interface specification, Commands). It is signed off
(one `make signoff` and `signoff run --release` at `eic_pipe`, `eic_top` and
`eic_top-eco`), and its rebuild from a clone of commit de7219e with no lock
beside it reached SIGNOFF PASS at all three configurations with layouts and
views equal to its closing build's byte for byte (runs/r27). Its targets table
and weaknesses are in the document Releases (doc/releases.rst).

## Earlier releases

Each rebuilds from a commit with an empty build folder. The targets, measured
figures and comparison tables are in the document Releases (doc/releases.rst).

- Release 2.0: commit 583556d, 888.8 ps, built by `make signoff` at commit de7219e before release 2.1's change.
- Release 1.3: commit 313b9b5, 941.1 ps, `make signoff` at commit 313b9b5.
- Release 1.2: commit 289cc6b, 941.1 ps, built by `make signoff` at commit 313b9b5 before release 1.3's change.
- Release 1.1: commit 8cd5156, 941.1 ps, `git checkout 8cd5156` and `make eco` (or `make signoff` with its sign-off).
- Release 1.0: commit 61b268e, 941.1 ps, `git checkout 61b268e` and `make signoff`.

The sign-off's lock check compares a checkout with the locked limits and bench
of the current release, which an older commit does not equal, so `make
signoff` at commit de7219e or 313b9b5 stops at the lock check here. Those
releases are rebuilt from a clone of their commit in a folder with nothing
beside it, where the commit's own limits and bench are the ones that were
locked when it passed:

    mkdir /var/tmp/eic-2.1 && cd /var/tmp/eic-2.1
    git clone <this repository> eic && cd eic && git checkout de7219e
    make signoff

and the same with commit 313b9b5 for releases 1.2 and 1.3. Release 2.1's was
run once that way for release 2.2; releases 1.2 and 1.3's was not run again.

RTL freeze: the RTL was frozen at commit 1bd115d. Release 1.2 added release
1.1's Ingress_E-CID rule to it, release 2.0 release 1.3's bit-15 rule (commit
4d878a7), and release 2.2 release 2.1's lost-request flag and the clock and
hold gates above, each shown by the twelve runs' logs to change nothing at the
ports. The outlines are fixed:

| Level | Die (um) | Core (um) | Die area (um2) |
|---|---|---|---|
| `eic_pipe` | 50.976 x 129.600 | 48.816 x 125.280 at (1.08, 2.16) | 6,606 |
| `eic_top` | 228.744 x 276.750 | 228.312 x 276.210 at (0.216, 0.270) | 63,305 |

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
the comparison of the top's twelve bench logs with release 2.1's, the twelve
runs with every gated register against its shadow, the 2^24-drop bench with the
status count's wrap under a set lost-request flag (the top's four planted
faults of the flag run in its sign-off, under `make signoff`), the partition's
flow through global placement with the equivalence proof of its netlist against
the RTL, the sign-off command's early run on each level, the floorplan check,
and the cases on which the project's own checks must fail (hold cells, used
spare cells left tied, a free spare without dont_touch, a moved top pin, the
ECO's splice, a partition file that differs from its release, a changed bench
log, a gate that misses a load, the utilization floor, SRAM views, IR split).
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
| `make gate_shadow`, `make gate_shadow_case` | the twelve runs with each register behind a release 2.2 clock gate against a shadow loaded as in release 2.1, and a gate that misses a load |
| `make header_hold`, `make header_hold_case` | the top's hold at FF on every header input in both modes with the sign-off's extraction, and the limit raised to 50 ps |
| `make hold_gate_distance`, `make hold_gate_distance_case` | the distance of each hold gate at the top from the register that feeds it on the final layout, and a gate moved 5 um beyond the bound |
| `make check_abstracts_release` | both levels' LEF against release 2.0's (checks/abstracts_release_2_0.txt) |
| `make power_breakdown` | each level's full-load power by unit, cause, register group and repair tree, from the sign-off runs |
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
  releases 1.0 to 2.1, and the commit of each release
- runs/runs.rst: the table of runs and a record of each run that decided something
