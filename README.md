# Ossining-EIC E-tag ingress classifier

`eic_top` is the E-tag ingress classifier and extended-port demultiplexer of an
802.1BR controlling-bridge switch ASIC, on ASAP7 at 1.125 GHz (888.8 ps). Four
hardened partitions (`eic_pipe`, one per 400G ingress pipe) each take one
512-bit header beat per cycle, find the E-tag behind up to four VLAN tags, check
it against one of 512 contexts, count the frame and remove the tag. The spine
holds the four copies of the 2048-entry attribute table, the in-band
configuration engine and a 64-bit AXI4-Stream response path to the CPU on its
own clock.

<img src="doc/images/eic_top_routed.png" alt="Routed eic_top, release 1.2" width="360">

Release 1.2's routed block, 228.7 x 276.8 um, with the four partitions at the
corners and the spine's attribute SRAMs in the middle (`make image-top`).

Main builds release 2.0, which closes the block at 1.125 GHz: `clk_core` is
888.8 ps at SS in mode `func`, with release 1.3's function in the RTL (bit 15 of
a context's flags permits a nonzero Ingress_E-CID). Its outlines, top-level
pins, port names, partitions, floorplan, modes, `clk_cpu` (4 ns) and 100 MHz
shift clock are those of the earlier releases, so the block drops into the
chip's floorplan unchanged. The Design specification gives its goals and method
(Releases, Release 2.0). Release 2.0 is not signed off yet. Releases 1.0 to 1.3
ran at 1.0625 GHz (941.1 ps), are signed off, and rebuild from their own
commits (Earlier releases below).

## Status

Release 2.0 is being built on main and is not signed off. The latest
signed-off releases are 1.2 and 1.3, at commit 313b9b5: SIGNOFF PASS at `eic_pipe`,
`eic_top`, `eic_pipe-eco` and `eic_top-eco` with nothing open, and `signoff run
--release` passed at `eic_pipe-eco` and `eic_top-eco`
(runs/r21_release_1_3_eco.rst; Releases, Sign-off status of releases 1.2 and
1.3). The ECO configurations `eic_pipe-eco` and `eic_top-eco` left main with
release 1.3 and rebuild from commit 313b9b5. signoff/pending is empty.

Known weaknesses of releases 1.2 and 1.3:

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

RTL freeze: the RTL is frozen at commit 1bd115d. Release 1.2 added release
1.1's Ingress_E-CID rule to it, and release 2.0 release 1.3's bit-15 rule. The
outlines are fixed:

| Level | Die (um) | Core (um) | Die area (um2) |
|---|---|---|---|
| `eic_pipe` | 50.976 x 129.600 | 48.816 x 125.280 at (1.08, 2.16) | 6,606 |
| `eic_top` | 228.744 x 276.750 | 228.312 x 276.210 at (0.216, 0.270) | 63,305 |

## Earlier releases

Releases 1.0 to 1.3 ran `clk_core` at 941.1 ps (1.0625 GHz) at SS. Each
rebuilds from a commit with an empty build folder:

- Release 1.0: commit 61b268e, 941.1 ps, `git checkout 61b268e` and `make signoff`.
- Release 1.1: commit 8cd5156, 941.1 ps, `git checkout 8cd5156` and `make eco` (or `make signoff` with its sign-off).
- Release 1.2: commit 289cc6b, 941.1 ps, `git checkout 313b9b5` and `make signoff`, which builds it before release 1.3's change.
- Release 1.3: commit 313b9b5, 941.1 ps, `git checkout 313b9b5` and `make signoff`.

Their targets, measured figures and comparison tables are in the document
Releases (doc/releases.rst).

## Hand-off views

`make handoff` builds every view of both levels of main's build into
build/handoff/ and lists them, with the database that each comes from, in
views.txt. doc/integration.rst, section Hand-off views, says what each one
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

## Building and testing

The test command of every landing is

    make ci

which runs the sign-off command's lock, design, bench, coverage and mutants
checks at both levels, the 2^24-drop bench, the partition's flow through global
placement with the equivalence proof of its netlist against the RTL, the
sign-off command's early run on each level, the floorplan check, and the cases
on which the project's own checks must fail (hold cells, used spare cells left
tied, the ECO's splice, SRAM views, IR split). It ends with a line
`N passed, N failed`.

| Target | What it builds |
|---|---|
| `make signoff` | both levels from the RTL to GDS and their views, the sign-off command on each, then `make checks` |
| `make place-pipe`, `make place-top` | each level through detailed placement |
| `make route-pipe`, `make gds-pipe`, `make views-pipe` | the partition routed, its GDS and its hand-off views |
| `make route-top`, `make gds-top`, `make views-top` | the same for the top |
| `make handoff` | every hand-off view of both levels, with a list |
| `make checks` | the project's own checks (checks/) on the final layouts |
| `make hold-checks`, `make hold-check-cases` | the fast-corner hold check of every repairing stage, and the cases that it must fail |
| `make eco` | a metal-only change on the spare cells (`ECO_CHANGE` names the change folder) of the routed databases that main builds, or of `ECO_START` and `ECO_TOP_START`: the patched copy of the sources, the edits, pruning, routing and splice on the routed partition, and both levels' GDS and views; release 1.3's change rebuilds from commit 313b9b5 |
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
- doc/releases.rst: the targets, measured figures and comparison tables of
  releases 1.0 to 1.3
- runs/runs.rst: the table of runs and a record of each run that decided something
