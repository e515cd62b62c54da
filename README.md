# Ossining-EIC E-tag ingress classifier

`eic_top` is the E-tag ingress classifier and extended-port demultiplexer of an
802.1BR controlling-bridge switch ASIC, on ASAP7 at 1.0625 GHz. Four hardened
partitions (`eic_pipe`, one per 400G ingress pipe) each take one 512-bit header
beat per cycle, find the E-tag behind up to four VLAN tags, check it against
one of 512 contexts, count the frame and remove the tag. The spine holds the
four copies of the 2048-entry attribute table, the in-band configuration engine
and a 64-bit AXI4-Stream response path to the CPU on its own clock.

![Top-level placement](doc/images/eic_top_place.png)

**The design is not signed off.** The partition passes sign-off and the top
does not yet; see Status below.

## Targets and results

Figures come from the runs named in the last column; runs/runs.rst has the
records. Setup is at SS (0.63 V, 100 C) and hold at FF, with 5% OCV, 28 ps and
8 ps of uncertainty and the 10% derate on the SRAMs' typical-only views.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, setup at SS | 941.1 ps | partition +46.8 ps; top +39.2 ps; flat +39.5 ps | partition and top sign-off, `make flat_timing` |
| Hold at FF | 0 ps or more | partition +13.0 ps; top +11.9 ps; flat +12.1 ps | as above |
| Header input delay | 376 ps | met, in the top's slack | top sign-off |
| Descriptor and header output delay | 470 ps | met, in the top's slack | top sign-off |
| CPU stream, each way | 1.8 ns | met, in the top's slack | top sign-off |
| Throughput | one header a cycle a pipe | 1000 headers per 1000 cycles | bench `+test=workload` |
| Latency to partition output | 8 cycles at most | 2 (header), 5 (descriptor) | bench, all runs |
| Latency to block output | 13 cycles at most | 2 (header), 9 (descriptor) | bench, all runs |
| SLVT share of cells | 35% at most | 0% | `make check_vt` |
| Clock skew through the hierarchy | 100 ps at most | 50.1 ps at SS, 29.0 ps at FF | `make flat_timing` |
| Offset of the levels' mean clock arrivals | 25 ps at most | 7.0 ps at SS, 7.7 ps at FF | `make flat_timing` |
| Idle standard-cell power | 15% of full load at most | 8.5% (4.74 of 55.4 mW, TT) | `make idle_power` |
| Partition utilization | 52% | 54.7% on the final layout (49.5% placed) | `make check_floorplan_targets` |
| Top channel width | 12 um at most | 11.41 um widest | `make check_floorplan_targets` |
| Static IR drop | 1% partition, 2% top | partition 0.33%; top 1.36% with the partitions' power, fed over all M9 straps | sign-off runs |
| Placed instances, SRAMs | about 110,000, 29 | 76,225 (69%), 29 | `make count_instances` |
| Rule report | 0 exceptions | 0 at both levels | `make check_rules` |
| Mutants caught | 26 of 30, 14 of 20 | partition 28 and 18, top 29 and 16 | sign-off runs |
| Coverage | 90% of lines and branches | partition 100% and 100%, top 100% and 99.1% | sign-off runs |

All figures are from the layouts built at the commit that carries this
README. Power, IR drop and SRAM timing rest on the SRAMs' typical-only views and
assumed power, so they are estimates.


## Status

Both levels are built from the RTL to GDS, and the sign-off command has run
whole on each.

| Level | Verdict | Open |
|---|---|---|
| `eic_pipe` | SIGNOFF PASS (27 checks) | none |
| `eic_top` | not signed off: 28 checks passed, slack open on the pending list; the run ended SIGNOFF FAIL only on a pending row for record with nothing left under it, since removed | slack (minimum period of the partition view) |

The open items are listed in signoff/pending with their figures:

- The partition's Liberty view, written by the layout tool's timing-model
  writer, gives its clock pin a minimum period of 945.3 ps, so the top's slack
  check fails by 4.2 ps on each copy. The partition's own sign-off passes setup
  with +46.8 ps, and the flat timing of the whole block (`make flat_timing`)
  passes with +39.5 ps at SS, so the figure is taken as a fault of the view,
  not yet explained.

Other known weaknesses:

- The design is far smaller than the specification's estimate: 8,815 cells a
  partition at the largest parser setting (`TAG_POSITIONS` = 6) against about
  24,000, and 76,225 placed instances against about 110,000. Nothing was added to
  reach a size (runs/r01_first_synthesis.rst).
- About 1,000 of the 2,180 partition header inputs spend 60 to 68 ps in the top
  at SS, against the top's 60 ps share, because of hold buffers that the
  partition view's hold requirement at its header pins asks for. Flat timing
  passes; the share needs hold margin inside the partition on those inputs.
- Partition utilization is 54.7% on the final layout against 52%, within the
  floorplan check's tolerance of 3 points. Hold repair added about 2,500 hold
  cells, most on input-port paths whose minimum input delay is 0.
- Mutants that survive: at the top, extra reads of an SRAM, the partition's
  head gate held open, and data loads in cycles that no output sees; in the
  partition, bit 24 of a drop counter (16.8 M drops needed) and an inverted
  counter SRAM write clock, which the counter bypass hides. Each was run against
  the unmutated design with the bench's stimulus and showed no difference at the
  ports.
- The top's IR drop (1.36%) is fed over all M9 strap pins, not at points
  under an assumed bump pitch as the specification plans, so it is optimistic.
- The SRAM views are typical only and their power is assumed, so power, IR drop
  and SRAM timing figures are estimates. ASAP7 has no antenna rules, so the
  antenna check does not apply.

RTL freeze: the RTL is frozen at commit 1bd115d. Later RTL changes need a
reason from a report, a review or a failing test. The outlines are fixed:

| Level | Die (um) | Core (um) | Die area (um2) |
|---|---|---|---|
| `eic_pipe` | 50.976 x 129.600 | 48.816 x 125.280 at (1.08, 2.16) | 6,606 |
| `eic_top` | 228.744 x 276.750 | 228.312 x 276.210 at (0.216, 0.270) | 63,305 |


## Building and testing

The test command of every landing is

    make ci

which runs the sign-off command's lock, design, bench, coverage and mutant
coverage and mutant
checks at both levels, the partition's flow through global placement with the
equivalence proof of its netlist against the RTL, the sign-off command's early
run on each level, and the floorplan check. It ends with a line
`N passed, N failed`.

| Target | What it builds |
|---|---|
| `make place-pipe`, `make place-top` | each level through detailed placement |
| `make route-pipe`, `make gds-pipe`, `make views-pipe` | the partition routed, its GDS and its hand-off views |
| `make checks` | the project's own checks (checks/) on the final layouts |
| `make image-pipe`, `make image-top` | the layout pictures in doc/images/ |

Every stage writes its database under build/ and is redone only when the
content of its inputs changes.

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
