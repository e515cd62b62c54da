# Ossining-EIC E-tag ingress classifier

`eic_top` is the E-tag ingress classifier and extended-port demultiplexer of an
802.1BR controlling-bridge switch ASIC, on ASAP7 at 1.125 GHz (888.8 ps). Four
hardened partitions (`eic_pipe`, one per 400G ingress pipe) each take one
512-bit header beat per cycle, find the E-tag behind up to four VLAN tags, check
it against one of 512 contexts, count the frame and remove the tag. The spine
holds the four copies of the 2048-entry attribute table, the in-band
configuration engine and a 64-bit AXI4-Stream response path to the CPU on its
own clock.

<img src="doc/images/eic_top_wide_routed.png" alt="Routed eic_top_wide, release 2.3" width="420">

Release 2.3's routed block, 292.9 x 216.0 um, with the four partitions at the
corners, the attribute SRAMs in one row across the spine and the response FIFO
above the east copies (`make PRODUCT=wide image-top`, on the closing build).

Main builds two products from the same RTL. Release 2.3 (commit 3d6b1dd) is a
derivative of the block for a chip whose floorplan gives it a slot of at most
300 x 216 um, signed off as `eic_pipe_wide` and `eic_top_wide`
(`make PRODUCT=wide ...`). Release 2.2 (commit a682ef0) is the block on release
2.0's outline, rebuilt by main byte for byte; it is not signed off, and release
2.1 (commit de7219e) stays the signed-off release of that outline.

## Release 2.3: the derivative for a 300 x 216 um slot

The derivative keeps release 2.2's RTL, function, clocks, modes, port names,
port budgets and corners, and the partition stays one hardened design placed
four times. Both levels have new outlines, pins, memory plans, grids and
floorplans (Design specification, Releases, Release 2.3): a partition of 66.204
x 99.360 um with its six SRAMs in three columns and its header pins on M4 and
M6, and a block of 292.896 x 216.000 um with the partitions 2 x 2 and the four
attribute copies in one row across the spine. The flow takes the derivative's
settings from flow/wide.mk, and the integration notes give its outline and pin
map (Integration notes, The derivative of release 2.3).

Release 2.3's closing run is one `make signoff` from a clean checkout of commit
3d6b1dd with an empty build folder (runs/r28_release_2_3_derivative.rst):
SIGNOFF PASS at `eic_pipe_wide` and `eic_top_wide`, release 2.2's verdicts
unchanged (SIGNOFF PASS at `eic_pipe`, SIGNOFF OPEN at `eic_top` on its power
goal alone), the derivative's checks all passing and release 2.2's all but its
open hold-gate check, with its 25 layout, netlist and view files equal to its
closing build byte for byte. `signoff run --release` then passed at both
derivative levels. The clone had no lock beside it, so the runs' lock item was
not applicable there; the lock check passed at all four configurations on a
checkout of the same commit beside the lock. The figures below come from the
closing run.

| Target | Goal | Measured | Where |
|---|---|---|---|
| SIGNOFF PASS, `--release` | `eic_pipe_wide` and `eic_top_wide` at 888.8 ps | SIGNOFF PASS at both, `--release` passed at both | sign-off runs |
| Release 2.2's layouts and views | equal to its closing build | 25 of 25 files equal checks/layouts_release_2_2.txt | `make check_release_2_2` |
| Block outline | 216.000 um high, 292.896 um wide at most, 63,305 um2 | 292.896 x 216.000 um, 63,265.5 um2, in the slot | `make check_floorplan_targets` |
| Partition outline | 99.36 um high, core 1,186 sites | 66.204 x 99.360 um, core 64.044 x 95.040 um | floorplan step, sign-off die-area goal |
| Function | release 2.2's RTL; twelve runs' logs equal release 2.1's | twelve runs' logs equal release 2.1's; gated registers equal their shadows; equivalence of both netlists; scan shift through both levels' chains | `make bench_logs`, `make gate_shadow`, sign-off |
| Partition utilization, final | 52% +/- 3 points, 49.5% at least | 52.52% (49.75% placed) | `make check_floorplan_targets` |
| Setup at SS: partition, top, flat | partition +5 ps, view 888.8 ps at most; positive | +24.5 ps, view 868.5 ps (release 2.2 +23.8, 867.9 ps), +21.6 ps (+13.8), flat +14.7 ps (+20.0) | sign-off, `make flat_timing` |
| Placed setup at SS: partition, top | at least release 2.2's loss, 30.1 and 21.0 ps | +56.9 and +56.3 ps | the flow's placement reports |
| Hold at FF, both modes: partition, top, flat | positive; header inputs +5 ps | +11.3, +7.6, flat +5.8 ps; header inputs +7.7 ps | sign-off, `make header_hold`, `make flat_timing` |
| Flat skew at SS and FF | 45 and 35 ps at most | 34.2 and 25.8 ps; partitions -21.3 to -18.4 ps at SS, -2.3 to +2.0 ps at FF | `make flat_timing` |
| Partition IR drop at full load, VDD and VSS | 0.85% each at most | 0.49%, 0.56% (release 2.2 0.49%, 0.60%) | partition sign-off, `make ir_layers` |
| Top IR drop, VDD and VSS; sums | 2%; 3% | 1.19%, 1.06%; 1.68%, 1.62% (release 2.2 0.82%, 0.78%; 1.31%, 1.38%) | top sign-off |
| Power at full load, TT: top; partition | 95.8 mW at most; stated against 17.86 mW | 93.47 mW (release 2.2 93.96 mW); partition 17.64 mW (17.86 mW); block standard cells 52.01 mW (51.97 mW) | sign-off goal, sign-off runs |
| Idle power | 15% of full load at most | 2.81 mW, 5.4% | `make idle_power` |
| SLVT share | 35% at most | 0%; 864 LVT cells of 73,236 | `make check_vt` |
| Spares, dont_touch | as release 2.2's plan | 121 a partition (release 2.2: 143), 1,276 at the top (1,199), all dont_touch | `make count_instances`, `make check_spares_dont_touch` |
| Hold gates at the top | within 9.2 um of their registers | 772 of 772 within 2.46 um (release 2.2: 63 beyond, open) | `make hold_gate_distance` |
| Hold cells, partition and top | stated against release 2.2's 942 and 73 | 789 and 128, by class in runs/r28 | `make hold_cells` |
| Clock buffers, partition and top | stated against release 2.2's 117 and 255 | 117 and 277 by the final DEFs' clock cells (release 2.2 117 and 267 by the same count), by size in runs/r28 | the final layouts |
| Placed instances, SRAMs | stated | 73,265 (1,760 spares), 29 SRAMs | `make count_instances` |

Release 2.3's weaknesses:

- The partitions' clock branch scales less between the corners than the
  spine's tree, so the partitions arrive about 20 ps early at SS to stand near
  the spine at FF, where the header inputs' hold pays for a late partition.
  Flat timing takes the ports' budgets over all the block's registers, so the
  descriptor outputs are held 20 ps tighter in the flow than at sign-off, and
  flat setup at SS is +14.7 ps against release 2.2's +20.0 ps.
- The header inputs' hold at the top depends on the register that the port
  budgets take as reference, the one nearest the mean at both corners. In
  builds with the partitions aimed 10 to 15 ps early the tree's stage missed it
  by 1.0 to 1.2 ps, and the flow stopped; the margin at sign-off, +7.7 ps,
  was not traced to that register.
- The top's M6 straps stop at the header bands of the west and east channels,
  where pairs of minimum-width M6 straps every 5.4 um take the supply between
  the header wires. The first grid without them dropped 6.6% there.
- The hold gates are FIRM and dont_touch from the placement step on, which
  keeps them beside their registers but also out of later sizing and out of a
  metal-only change's reach.
- The partition has 121 spare cells (release 2.2: 143). The spare grid covers
  every free row point within 15 um, and the three memory columns leave less
  free area in reach of the grid's points.
- No metal-only change was made on the derivative's databases. The change
  script was run on its routed partition with the edits that it must refuse
  (`make PRODUCT=wide eco_edits_case`), and that case failed as it must.
- Release 2.2's check of its hold gates stays open (signoff/pending), since its
  layouts are kept byte for byte.

## Release 2.2: power recovered

Release 2.2 (commit a682ef0) is a new implementation of release 2.0's outline
with release 2.1's lost-request flag in the top's RTL, clock gates, hold gates
and swaps to RVT, which took 4.53 mW of release 2.0's 56.5 mW of standard cells
back (runs/r27). It is not signed off: its top draws 93.96 mW at full load
against its goal of 92.8 mW, and 63 of its top's 761 named hold gates stand
beyond their 9.2 um reach (`make hold_gate_distance`), both open in
signoff/pending. Main's build of it equals its closing build byte for byte
(`make check_release_2_2`, against checks/layouts_release_2_2.txt). Its targets
table and weaknesses are in the document Releases (doc/releases.rst).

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
| `eic_pipe_wide` | 66.204 x 99.360 | 64.044 x 95.040 at (1.08, 2.16) | 6,578 |
| `eic_top_wide` | 292.896 x 216.000 | 292.464 x 215.460 at (0.216, 0.270) | 63,266 |

## Hand-off views

`make handoff` builds every view of both levels of both products of main's
build into build/handoff/release-2.2/ and build/handoff/release-2.3/ and lists
them, with the database that each comes from, in views.txt. The derivative's
views keep the module names (`eic_pipe`, `eic_top`). Releases 2.0 and 2.1 write theirs with `make handoff` at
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
the derivative's partition through placement with its equivalence proof, early
run and floorplan check,
and the cases on which the project's own checks must fail (hold cells, used
spare cells left tied, a free spare without dont_touch, a moved top pin, the
ECO's splice, a partition file that differs from its release, a changed bench
log, a gate that misses a load, the utilization floor, SRAM views, IR split).
It ends with a line `N passed, N failed`.

| Target | What it builds |
|---|---|
| `make signoff` | both products, release 2.2's levels and the derivative's, from the RTL to GDS and their views, the sign-off command on each and `make checks` for each, the two products side by side |
| `make PRODUCT=wide TARGET` | any target below on the derivative's levels (`eic_pipe_wide`, `eic_top_wide`), with its settings from flow/wide.mk |
| `make place-pipe`, `make place-top` | each level through detailed placement |
| `make route-pipe`, `make gds-pipe`, `make views-pipe` | the partition routed, its GDS and its hand-off views |
| `make route-top`, `make gds-top`, `make views-top` | the same for the top |
| `make handoff` | every hand-off view of both levels of both products, with a list, under build/handoff/release-2.2 and release-2.3 |
| `make checks` | the project's own checks (checks/) on the final layouts |
| `make hold-checks`, `make hold-check-cases` | the fast-corner hold check of every repairing stage, and the cases that it must fail |
| `make eco` | a metal-only change on the spare cells of the routed databases that main builds, or of `ECO_START` and `ECO_TOP_START`; `ECO_CHANGE` must name a change folder under eco/ (release 2.1's was `lost_flag`, at commit de7219e) |
| `make trial-eco-top`, `make eco_paths`, `make eco_masks` | a top change's edits with its paths timed on estimated branches; its paths on the sign-off's extraction; the mask layers that it touches |
| `make checks-eco`, `make drop_count_bench_eco` | the project's checks on the changed layouts with the patched bench, with the partition compared with its release; the drop-count run on the patched RTL |
| `make bench_logs`, `make bench_logs_case` | the top sign-off's twelve bench logs against release 2.1's (checks/bench_logs_release_2_1.txt), and a changed log that must fail |
| `make gate_shadow`, `make gate_shadow_case` | the twelve runs with each register behind a release 2.2 clock gate against a shadow loaded as in release 2.1, and a gate that misses a load |
| `make header_hold`, `make header_hold_case` | the top's hold at FF on every header input in both modes with the sign-off's extraction, and the limit raised to 50 ps |
| `make hold_gate_distance`, `make hold_gate_distance_case` | the distance of each hold gate at the top from the register that feeds it on the final layout, and a gate moved 5 um beyond the bound |
| `make check_abstracts_release` | both levels' LEF against release 2.0's (checks/abstracts_release_2_0.txt), or with `PRODUCT=wide` against release 2.3's (checks/abstracts_release_2_3.txt) |
| `make check_release_2_2`, `make check_release_2_2_case` | release 2.2's layouts, netlists and views in main's build against its closing build's SHA-256 (checks/layouts_release_2_2.txt), and a changed view that must fail |
| `make check_bump_sources`, `make check_bump_sources_case`, `make bump_sources` | the product's IR feed points (signoff/eic_top.sources.toml or eic_top_wide.sources.toml) against its final DEF, the derivative's points against release 2.2's layout, and the file written again from the DEF |
| `make worst_paths` | the ten worst setup paths at SS of a level with its sign-off's constraints and extraction, split into cells, wires and clock |
| `make power_breakdown` | each level's full-load power by unit, cause, register group and repair tree, from the sign-off runs |
| `make eco_edits_case`, `make eco_wires_case` | the cases that the ECO stage and its splice must refuse |
| `make check_top_pins`, `make top_pins_list` | the top's LEF against release 1.2's outline and pins (with `PRODUCT=wide`, release 2.3's, checks/top_pins_release_2_3.txt), and the list from release 1.2's LEF |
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
  releases 1.0 to 2.2, and the commit of each release
- runs/runs.rst: the table of runs and a record of each run that decided something
