# Ossining-EIC E-tag ingress classifier

`eic_top` is the E-tag ingress classifier and extended-port demultiplexer of an
802.1BR controlling-bridge switch ASIC, on ASAP7 at 1.0625 GHz (941.1 ps). Four
hardened partitions (`eic_pipe`, one per 400G ingress pipe) each take one
512-bit header beat per cycle, find the E-tag behind up to four VLAN tags, check
it against one of 512 contexts, count the frame and remove the tag. The spine
holds the four copies of the 2048-entry attribute table, the in-band
configuration engine and a 64-bit AXI4-Stream response path to the CPU on its
own clock.

<img src="doc/images/eic_top_routed.png" alt="Routed eic_top, release 1.2" width="360">

Release 1.2's routed block, 228.7 x 276.8 um, with the four partitions at the
corners and the spine's attribute SRAMs in the middle (`make image-top`).

There are four releases. Main builds release 1.2 and release 1.3, the newest,
which changes release 1.2's routed partition in metal only. Release 1.3
(commit 313b9b5) makes release 1.1's Ingress_E-CID rule switchable per
context: bit 15 of a context's flags permits a nonzero Ingress_E-CID. The change
takes two spare cells of the partition and ten of its nets, on M1 to M3, V1 and
V2, and leaves every base layer and the top's own layout as release 1.2 has
them. Release 1.2 (commit 289cc6b) is a new implementation of both levels from
the RTL, with release 1.1's Ingress_E-CID rule in the RTL, the scan chains
stitched again along the clock tree, each SRAM's power counted once at full
load, and spare cells. Releases 1.0 (commit 61b268e) and 1.1 (commit 8cd5156)
rebuild from their own commits (Earlier releases below). All four are signed
off.

## Release 1.3: targets and results

Release 1.3 is signed off: one `make signoff` from a clean checkout of commit
313b9b5, with an empty build folder, built release 1.2 from the RTL to GDS,
made release 1.3's change on it, ended in SIGNOFF PASS at `eic_pipe`,
`eic_top`, `eic_pipe-eco` and `eic_top-eco`, and every check in checks/ passed
on both releases' layouts (runs/r21_release_1_3_eco.rst). Then `signoff run
--release` passed at `eic_pipe-eco` and `eic_top-eco` with nothing open. The
figures below come from that run. The Interface specification gives the rule
(Drop reasons, Tables), and the Design specification gives the method, the
fixed layer range and the goals (Releases, Release 1.3).

<img src="doc/images/eic_pipe_eco_ecid_exempt.png" alt="Release 1.3's change in the partition" width="360">

The change's area of the partition: the two used spares in red and the new
wires in blue (`make image-eco`). The SRAMs on the left are empty in the GDS.

| Target | Goal | Release 1.3 | Where |
|---|---|---|---|
| Cells added, removed, resized, moved | 0 each | 0, 0, 0, 0 | frozen check and goals of `eic_pipe-eco` |
| Base layers, placement, clock tree, ports, pins, pin order, outline | unchanged | unchanged | frozen check |
| Layers V3 and M4 to M9 with their vias | unchanged | unchanged | frozen check |
| Mask layers changed | M1 to M3, V1, V2 at most | M1, V1, M2, V2, M3 | the ECO's splice |
| Nets rerouted | 21 at most | 10 | goals of `eic_pipe-eco` |
| Spare cells used | the fewest that the change needs | 2: `spare_c04_mux` and `spare_c11_mux` (AO22x1) | the ECO's log |
| Setup at SS, hold at FF, both modes | positive | partition +52.7 and +10.2 ps; top +45.2 and +1.2 ps; flat +36.3 and +8.4 ps | sign-off, `make flat_timing` |
| The change's path at SS, index to counter bypass | positive | +36.3 ps (flow extraction); the sign-off's worst path into that register is +56.6 ps | the ECO's reports, sign-off |
| Full-load IR drop | unchanged | partition 0.53% VDD, 0.63% VSS; top 0.82% VDD, 0.79% VSS | sign-off runs |
| Partition utilization | unchanged | 54.52%, the two used spares (0.3 um2) counted as logic | `make checks-eco` |
| Placed instances | unchanged | 76,308, 1,763 of them unused spares and 8 used ones (two in each partition) | `make checks-eco` |
| Gate-level simulation | every run | 24 of 24 at the partition, `ecid_exempt` on the changed netlist included | sign-off |
| LVS and rules | clean | 0 opens, 0 shorts, 0 cell differences; DRC deck clean | sign-off |
| Mutants caught | 26 of 30, 14 of 20 | partition 29 and 18; top 30 and 19 | sign-off runs |
| Coverage | 90% of lines and branches | partition 100% and 100%; top 100% and 99.1% | sign-off runs |

Software must write bit 15 of every context's flags as 0 unless the exemption
is wanted. Up to release 1.2 the bit was an opaque flag copied to the
descriptor, so this is a change of the software interface (Integration notes,
Configuration from the CPU).

## Release 1.3 against release 1.2

| Figure | Release 1.2 | Release 1.3 |
|---|---|---|
| Partition setup at SS, hold at FF (func and shift) | +52.7 ps, +10.1 ps | +52.7 ps, +10.2 ps |
| Top setup at SS, hold at FF (func and shift) | +45.2 ps, +1.2 ps | +45.2 ps, +1.2 ps |
| Flat setup at SS, hold at FF (func) | +43.3 ps, +8.4 ps | +36.3 ps (the change's path), +8.4 ps |
| The change's path at SS, through the match gate | +325.7 ps | +36.3 ps |
| Hold at FF through the match gate | +101.0 ps | +128.3 ps |
| Flat skew at SS and FF | 63.3 and 54.3 ps | the same |
| Cells added, removed, resized, moved; nets rerouted | | 0, 0, 0, 0; 10 |
| IR drop at full load, partition and top (VDD, VSS) | 0.53%, 0.63%; 0.82%, 0.79% | the same |
| Partition power at TT, full load; idle over full load | 18.04 mW; 8.9% | 18.04 mW; 8.8% |
| Partition utilization, final | 54.52% | 54.52% |
| Placed instances (unused spares) | 76,308 (1,771) | 76,308 (1,763) |

The change's path figures come from the ECO's own extraction, which reads about
20 ps less slack on the new M2 and M3 wires than the sign-off command's. The
sign-off's worst setup of the partition is still release 1.2's counter path.
runs/r21_release_1_3_eco.rst gives the attempts that set the change's shape,
its paths before and after, the nets it rewired and the layers it changed.

## Release 1.2: targets and results

Release 1.2 is commit 289cc6b and rebuilds from it with `git checkout 289cc6b`
and `make signoff`. Main's `make signoff` builds the same layouts before it
makes release 1.3's change: the closing run of release 1.3 gave DEFs, netlists
and GDS equal to release 1.2's byte for byte (runs/r21_release_1_3_eco.rst).
Release 1.2 is signed off: one `make signoff` from a clean checkout of commit
289cc6b, with an empty build folder, built both levels from the RTL to GDS and
ended in SIGNOFF PASS at `eic_pipe` and at `eic_top`, and every check in
checks/ passed (runs/r19_release_1_2_closing.rst). All figures come from that
run unless the last column names another. Setup is at SS (0.63 V, 100 C) and
hold at FF, with 5% OCV, 28 ps and 8 ps of uncertainty and the 10% derate on
the SRAMs' typical-only views.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Clock, setup at SS | 941.1 ps | partition +52.7 ps; top +45.2 ps; flat +43.3 ps | sign-off, `make flat_timing` |
| Hold at FF | 0 ps or more | partition +10.1 ps; top +1.2 ps; flat +8.4 ps (func and shift) | as above |
| Header input delay | 376 ps | met, in the top's slack | top sign-off |
| Descriptor and header output delay | 470 ps | met, in the top's slack | top sign-off |
| CPU stream, each way | 1.8 ns | met, in the top's slack | top sign-off |
| Throughput | one header a cycle a pipe | 1000 headers per 1000 cycles | bench `+test=workload` |
| Latency to partition output | 8 cycles at most | 2 (header), 5 (descriptor) | bench, all runs |
| Latency to block output | 13 cycles at most | 2 (header), 9 (descriptor) | bench, all runs |
| SLVT share of cells | 35% at most | 0% | `make check_vt` |
| Clock skew through the hierarchy | 100 ps at most | 63.3 ps at SS, 54.3 ps at FF | `make flat_timing` |
| Offset of the levels' mean clock arrivals | 25 ps at most | 8.6 ps at SS, 12.5 ps at FF | `make flat_timing` |
| Idle standard-cell power | 15% of full load at most | 8.9% (4.88 of 55.11 mW, TT) | `make idle_power` |
| Partition utilization | 52% | 54.52% on the final layout, spare cells included (50.27% placed) | `make check_floorplan_targets` |
| Top channel width | 12 um at most | 11.41 um widest | `make check_floorplan_targets` |
| Die area | 6,607 um2 and 63,305 um2 at most | 6,606.5 and 63,304.9 um2 | sign-off goals |
| Static IR drop at full load | 1% partition, 2% top, 3% a rail | partition 0.53% VDD, 0.63% VSS; top 0.82% VDD, 0.79% VSS; sums 1.35% and 1.42% | sign-off runs |
| Placed instances, SRAMs | about 110,000, 29 | 76,308 (69%), 1,771 of them spare cells; 29 | `make count_instances` |
| Rule report | 0 exceptions | 0 at both levels | `make check_rules` |
| Hold cells on scan shift paths | 525 a partition, 50 at the top | 34 and 23 | `make hold_cells` |
| Mutants caught | 26 of 30, 14 of 20 | partition 29 and 18; top 30 and 19 | sign-off runs |
| Coverage | 90% of lines and branches | partition 100% and 100%; top 100% and 99.1% | sign-off runs |

Power, IR drop and SRAM timing rest on the SRAMs' typical-only views and
assumed power, so they are estimates.

## Release 1.2 against release 1.1

| Figure | Release 1.1 | Release 1.2 |
|---|---|---|
| Partition setup at SS, hold at FF (func and shift) | +32.1 ps, +13.0 ps | +52.7 ps, +10.1 ps |
| Top setup at SS, hold at FF (func and shift) | +24.7 ps, +11.6 ps | +45.2 ps, +1.2 ps |
| Flat setup at SS, hold at FF (func, shift) | +27.5, +12.4, +10.5 ps | +43.3, +8.4, +8.4 ps |
| Hold cells, partition (scan shift among them) | 2,386 (1,073), 160.2 um2 | 1,693 (34), 122.3 um2 |
| Hold cells, top (scan shift among them) | 164 (99) | 84 (23) |
| Scan chain length, QN to SI, partition and top | 6,583 and 7,621 um | 5,257 and 6,515 um |
| Partition standard-cell area (sign-off) | 1,912.4 um2 | 1,903.0 um2, 17.1 of it spare cells |
| Partition power, TT | 30.3 mW, whole run, SRAMs about three times | 18.04 mW, full load, SRAMs once |
| Idle over full load, standard cells | 8.7% (4.83 of 55.26 mW) | 8.9% (4.88 of 55.11 mW) |
| IR drop, partition and top (VDD, VSS) | 0.31%; 1.38%, 1.30% (whole run) | 0.53%, 0.63%; 0.82%, 0.79% (full load) |
| Partition utilization, final | 54.8% | 54.52% |
| Placed instances (spare cells) | 76,078 (none) | 76,308 (1,771) |

runs/r19_release_1_2_closing.rst splits the standard-cell area into the
Ingress_E-CID logic, the recovered scan links and the spare cells, and gives
the IR drop by layer.

## Status

| Level | Verdict | Open |
|---|---|---|
| `eic_pipe` (1.2) | SIGNOFF PASS, 30 checks | none |
| `eic_top` (1.2) | SIGNOFF PASS, 30 checks | none |
| `eic_pipe-eco` (1.3) | SIGNOFF PASS, 31 checks | none |
| `eic_top-eco` (1.3) | SIGNOFF PASS, 30 checks | none |

**Release 1.3 is commit 313b9b5**, the commit of its closing run; later
commits change only documents. On that run's checkout and build, `signoff run
--release` passed at `eic_pipe-eco` and at `eic_top-eco` with nothing open
(runs/r21_release_1_3_eco.rst). signoff/pending is empty. `make handoff`
writes the views of releases 1.2 and 1.3.

Known weaknesses:

- The top's own hold at FF is +1.2 ps, on the header inputs of the east
  partitions (`hdr_in3_data[84]` into `u_pipe3`). The top leaves those nets to
  the partitions, so their hold rests on the offset between the levels' clock
  arrivals: the final balance of the top's tree puts pipe 3's partition 3.6 ps
  ahead of the spine's mean arrival at SS and 12.8 ps behind it at FF, and one
  buffer size a branch cannot centre both corners. Flat timing, which times both levels' own trees, reads
  +8.4 ps there.
- The design is far smaller than the specification's estimate: about 8,900
  cells a partition at the largest parser setting (`TAG_POSITIONS` = 6) against
  about 24,000, and 76,308 placed instances against about 110,000. Nothing was
  added to reach a size (runs/r01_first_synthesis.rst).
- Release 1.3's change makes its own path the block's worst in flat timing,
  +36.3 ps at SS against release 1.2's +43.3 ps. `spare_c04_mux`, an AO22x1,
  drives 68 um of new wire with a 200 ps slew; a spare buffer there would gain
  about 60 ps and was not used, since the path meets timing with two spares.
- A stub cut off a net changes the line ends that stay, and the scratch router
  cannot mend a held wire, so a change that takes pins off a large net can
  break a spacing rule (attempt 2 in runs/r21_release_1_3_eco.rst). Release 1.3
  avoids it by only adding loads to large nets; the ECO stage's own routing
  check stops such a change.
- The changed partition's database is read back from the spliced DEF, which
  holds no dont_touch. The final stage sets it again on the 115 free spare
  gates but not on the 13 clusters' tie cells, whose outputs are connected, so
  release 1.3's `6_eco.odb` leaves those unprotected where release 1.2's had
  them dont_touch. The DEF, netlist, GDS and views do not carry the flag and
  are not affected; a later change that starts from `6_eco.odb` should set it
  on the tie cells first.
- `join_chain` in `flow/eco.tcl`, which joins a used spare flop to a chain, is
  not exercised by release 1.3's change. The checks' spare cases exercise a
  used flop, not that stitch.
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
  bit 15, so the partition's fault `tests/cases/ingress_ecid_ignored.patch`
  and release 1.3's two faults (`tests/cases/eco_exemption_ignored.patch`,
  `tests/cases/eco_exemption_always.patch`) are what show that the bench sees
  them. The bench holds twelve runs, so `+test=ingress_ecid` takes the place of
  the third random seed, and in release 1.3 `+test=ecid_exempt` that of the
  second.
- The model lets a frame see the old context entry until the bench reads the
  write's response, a little longer than the pipe does; only `ecid_exempt`'s
  write section pins the slot in which a write of bit 15 takes effect.
- The Liberty views leave out path exceptions with `-through` or `-to`, so
  resets and scan ports carry ordinary arcs there (runs/r06_top_views.rst).
- The top's IR analysis lumps each partition's load on its supply pins and
  stops there, and current density is not checked, since ASAP7's LEF gives no
  limits. ASAP7 has no antenna rules, so the antenna check does not apply.

RTL freeze: the RTL is frozen at commit 1bd115d, and release 1.2 adds release
1.1's Ingress_E-CID rule to it. The outlines are fixed:

| Level | Die (um) | Core (um) | Die area (um2) |
|---|---|---|---|
| `eic_pipe` | 50.976 x 129.600 | 48.816 x 125.280 at (1.08, 2.16) | 6,606 |
| `eic_top` | 228.744 x 276.750 | 228.312 x 276.210 at (0.216, 0.270) | 63,305 |

## Earlier releases

### Release 1.0: targets and results

Release 1.0 is commit 61b268e and rebuilds from it with `git checkout 61b268e`
and `make signoff`. It is signed off: one `make signoff` from a clean checkout of commit
61b268e, with an empty build folder, built both levels from the RTL to GDS and
ended in SIGNOFF PASS at `eic_pipe` and at `eic_top`, and every check in
checks/ passed (runs/r10_closing_signoff.rst). All figures come from that run
unless the last column names another.
runs/runs.rst has the records. Setup is at SS (0.63 V, 100 C) and hold at FF,
with 5% OCV, 28 ps and 8 ps of uncertainty and the 10% derate on the SRAMs'
typical-only views.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Clock, setup at SS | 941.1 ps | partition +32.1 ps; top +24.7 ps; flat +27.5 ps | sign-off, `make flat_timing` |
| Hold at FF | 0 ps or more | partition +13.0 ps; top +11.6 ps; flat +12.4 ps (func), +10.5 ps (shift) | as above |
| Header input delay | 376 ps | met, in the top's slack | top sign-off |
| Descriptor and header output delay | 470 ps | met, in the top's slack | top sign-off |
| CPU stream, each way | 1.8 ns | met, in the top's slack | top sign-off |
| Throughput | one header a cycle a pipe | 1000 headers per 1000 cycles | bench `+test=workload` |
| Latency to partition output | 8 cycles at most | 2 (header), 5 (descriptor) | bench, all runs |
| Latency to block output | 13 cycles at most | 2 (header), 9 (descriptor) | bench, all runs |
| SLVT share of cells | 35% at most | 0% | `make check_vt` |
| Clock skew through the hierarchy | 100 ps at most | 43.7 ps at SS, 27.7 ps at FF | `make flat_timing` |
| Offset of the levels' mean clock arrivals | 25 ps at most | 2.5 ps at SS, 8.4 ps at FF | `make flat_timing` |
| Idle standard-cell power | 15% of full load at most | 8.7% (4.83 of 55.26 mW, TT) | `make idle_power` |
| Partition utilization | 52% | 54.6% on the final layout (49.4% placed) | `make check_floorplan_targets` |
| Top channel width | 12 um at most | 11.41 um widest | `make check_floorplan_targets` |
| Die area | 6,607 um2 and 63,305 um2 at most | 6,606.5 and 63,304.9 um2 | sign-off goals |
| Static IR drop | 1% partition, 2% top, 3% a rail | partition 0.31%; top 1.38% VDD, 1.30% VSS, fed at the assumed bumps | sign-off runs |
| Placed instances, SRAMs | about 110,000, 29 | 75,898 (69%), 29 | `make count_instances` |
| Rule report | 0 exceptions | 0 at both levels | `make check_rules` |
| Mutants caught | 26 of 30, 14 of 20 | partition 29 and 18; top 30 and 19 | sign-off runs |
| Coverage | 90% of lines and branches | partition 100% and 100%; top 100% and 99.1% | sign-off runs |

Power, IR drop and SRAM timing rest on the SRAMs' typical-only views and
assumed power, so they are estimates.

### Release 1.1

Release 1.1 is commit 8cd5156 and rebuilds from it with `git checkout 8cd5156`
and `make eco` (both levels to GDS and views), or `make signoff` (both
releases with their sign-off). From a fresh clone with an empty `HOME` and no
build folder, `make route-eco` took 55 s and `make eco` 3 min 14 s, both with
exit 0, and their DEFs and the top's GDS equal the closing build's byte for
byte (runs/r14_release_1_2_sources.rst). The paths below are those of that
commit.

From release 1.1 an E-tagged frame whose 20-bit Ingress_E-CID is not zero fails
the ingress check with reason 5, as a GRP or E-CID mismatch does (Interface
specification, Drop reasons). Nothing else changes at the ports. The change was
made as an ECO on release 1.0's routed partition, which make rebuilds
unchanged: the RTL and bench changes are patches in eco/ecid/ that make applies
to a copy, `flow/eco.tcl` brings the new logic into the routed database, and
each level has its own sign-off configuration (`eic_pipe-eco`, `eic_top-eco`)
with the same locked limits (runs/r11_release_1_1_eco.rst). The partition's
holds it to release 1.0's routed layout by a frozen table and to goals on the
ECO's size. The top has no ECO: its RTL, netlist and layout are release 1.0's,
so its configuration has no frozen table and no goals on cells or nets
changed, and `make check_eco_top_unchanged` is its own target for this release,
which fails unless its DEF equals release 1.0's byte for byte
(runs/r13_release_1_1_top_signoff.rst). The release has no spare cells, so the
ECO changes the base layers.

<img src="doc/images/eic_pipe_eco.png" alt="Cells added by the ECO" width="120">

The cells that the ECO added to the partition (`make image-eco` at commit 8cd5156).

| Figure | Release 1.0 | Release 1.1 |
|---|---|---|
| Partition setup at SS, hold at FF | +32.1 ps, +13.0 ps | +32.1 ps, +13.0 ps |
| Top setup at SS, hold at FF | +24.7 ps, +11.6 ps | +24.7 ps, +11.6 ps |
| Flat setup at SS, hold at FF (func, shift) | +27.5, +12.4, +10.5 ps | +27.5, +12.4, +10.5 ps |
| Partition cells added, removed, resized, moved | | 45, 0, 0, 0 (goals 54, 0, 0, 0) |
| Partition nets rerouted | | 159 (goal 180) |
| Top cells and nets changed | | none; its DEF equals release 1.0's |
| Partition utilization, final | 54.6% | 54.8% |
| Partition power at TT, IR drop | 30.3 mW, 0.31% | 30.3 mW, 0.31% |
| Top IR drop | 1.38% VDD, 1.30% VSS | 1.38% VDD, 1.30% VSS |
| Placed instances | 75,898 | 76,078 |
| Mutants caught, partition and top | 29/30 and 18/20; 30/30 and 19/20 | the same |
| Throughput, latency | 1000 headers per 1000 cycles, 2 and 9 cycles | the same |

One `make signoff` from a clean checkout of commit 8cd5156, with an empty build
folder, built both releases to GDS, ran the sign-off command on all four
configurations and the checks in checks/ on both releases' layouts, and ended
with exit 0 in 82 minutes: SIGNOFF PASS at `eic_pipe`, `eic_top`,
`eic_pipe-eco` and `eic_top-eco`, and every check passed on both releases,
`make check_eco_top_unchanged` included (runs/r13_release_1_1_top_signoff.rst).
Its layouts are those of the closing run of commit 1e1093c
(runs/r11_release_1_1_eco.rst): DEFs, netlists, views and the top's GDS byte
for byte, and the partition's GDS record for record but for the stream's time
stamps. The figures of release 1.1 above come from both runs.

## Hand-off views

`make handoff` builds every view of both levels of releases 1.2 and 1.3 into
build/handoff/release-1.2/ and build/handoff/release-1.3/ and lists them, with
the database that each comes from, in each folder's views.txt. Release 1.3's
partition views come from the changed partition, and its top views from release
1.2's top with the changed partition's views and GDS. doc/integration.rst, section Hand-off views, says what
each one models and leaves out. Releases 1.0 and 1.1 write theirs with `make
handoff-1.0` and `make handoff` at their own commits.

| View | `eic_pipe` | `eic_top` |
|---|---|---|
| GDS | layout, SRAMs left empty | layout with the partitions merged, SRAMs left empty |
| LEF | abstract with the reserved M6 tracks open | abstract with the reserved M6 and M7 tracks open, M8 and M9 supply pins |
| Liberty | SS, TT and FF | SS, TT and FF, the partitions through their own views |
| netlist | gate level, without fill | gate level, partitions as instances |
| SPEF | extracted, one set of rules for every corner | extracted, the top alone |
| SDC | flow, `func` and `shift` | flow, `func` and `shift` |
| scan chains | the partition's eight chains in shift order | the top's own four chains in shift order |

## Building and testing

The test command of every landing is

    make ci

which runs the sign-off command's lock, design, bench, coverage and mutants
checks at both levels, the 2^24-drop bench, the partition's flow through global
placement with the equivalence proof of its netlist against the RTL, the
sign-off command's early run on each level, the floorplan check, release 1.3's
patched sources with the lock, design, bench, coverage and mutants checks of
both ECO configurations, and the cases on which the project's own checks must
fail (hold cells, used spare cells left tied, the ECO's splice, SRAM views, IR
split). It ends with a line `N passed, N failed`.

| Target | What it builds |
|---|---|
| `make signoff` | both levels from the RTL to GDS and their views, the sign-off command on each, `make checks`, then release 1.3's change with its two configurations and `make checks-eco` |
| `make place-pipe`, `make place-top` | each level through detailed placement |
| `make route-pipe`, `make gds-pipe`, `make views-pipe` | the partition routed, its GDS and its hand-off views |
| `make route-top`, `make gds-top`, `make views-top` | the same for the top |
| `make handoff` | every hand-off view of both levels of releases 1.2 and 1.3, with a list each |
| `make checks` | the project's own checks (checks/) on the final layouts |
| `make hold-checks`, `make hold-check-cases` | the fast-corner hold check of every repairing stage, and the cases that it must fail |
| `make eco` | release 1.3's metal-only change (`ECO_CHANGE`, default `ecid_exempt`) on release 1.2's routed databases, or on `ECO_START` and `ECO_TOP_START`: the patched copy of the sources, the edits, pruning, routing and splice on the routed partition, and both levels' GDS and views |
| `make synth-eco`, `make checks-eco` | the synthesis of the patched RTL that equivalence compares with, and every own check on the changed layouts with `make check_eco_top_unchanged` |
| `make eco_edits_case`, `make eco_wires_case`, `make image-eco` | the cases that the ECO stage and its splice must refuse, and the picture of the change |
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
- runs/runs.rst: the table of runs and a record of each run that decided something
