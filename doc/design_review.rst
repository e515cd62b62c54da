Design review
=============

The plan was reviewed before design work by working concrete cases through it
and recomputing its budgets. Each row below is a fault that was shown with a
failing case, with its severity, the fix that the plan took and the test or run
that covers it. Rows DR-1 to DR-13 come from the first review, rows R2-1 to
R2-6 from a second review of the revised plan, rows DR-14 to DR-18 from the
review of the plan for release 1.2, and rows DR-19 to DR-22 from the review of
the plan for release 1.3. Rows DR-23 to DR-29 come from the review of the plan
for release 2.0 and stand in their own section (Release 2.0 plan), rows DR-30
to DR-34 from the review of the plan for release 2.1 (Release 2.1 plan), and
rows DR-35 to DR-39 from the review of the plan for release 2.2 (Release 2.2
plan), and rows DR-40 to DR-44 from the review of the plan for the derivative of
release 2.3 (Release 2.3 plan).

Testbench runs are named by their plusarg. The project's own checks are make
targets in checks/.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1
     - With frames A, B, A on one context, the second A reads on the edge at
       which the first A's sum is written, and the one-deep bypass held only B's
       sum, so a count was lost. A read-and-clear of X followed by frames Y and
       X wrote X's old count back.
     - high
     - The bypass takes the sum register and the word being written, the nearer
       slot first, and only from slots that write.
     - ``+test=counters`` (A,A and A,B,A on one context, a clear followed by Y,X
       and by X,X, against the model)
   * - DR-2
     - An idle pipe's head gate is closed, so a one-cycle ``cmd_valid`` is missed
       and the engine waits for ever. A reset in an idle pipe never reaches the
       gated flops, and a reset in mid-traffic can leave the partition's inner
       reset register asserted.
     - high
     - Reset registers and command capture run on the free-running clock. Each
       head gate is enabled by its stage valids, an arriving command or
       descriptor, and reset.
     - ``+test=config`` (commands to idle pipes, a core reset while idle, then
       drop-counter reads), also run on both netlists by the sign-off
       command's gatesim check from random and all-ones start states
   * - DR-3
     - The request of a configuration packet is consumed by the top, so
       ``desc_out`` of that pipe falls one descriptor behind ``hdr_out`` and
       each later frame is paired with the wrong descriptor.
     - medium
     - The top puts a drop descriptor with reason 7 in the request's place.
     - Each testbench run compares the per-pipe counts of ``hdr_out`` and
       ``desc_out`` beats, ``+test=config`` in particular
   * - DR-4
     - A CPU reset after the first beat of a response kept ``cpu_tvalid`` high in
       reset to finish it. A core reset alone with the FIFO full cleared only the
       write pointer, and the read side saw a false fill level and streamed stale
       entries.
     - high
     - Either reset clears both FIFO sides. ``axis_out`` holds a whole response,
       loaded only when both beats are in the FIFO, and the write pointer
       advances once per response. ``rst_cpu_n`` clears ``axis_out``, and a core
       reset alone lets it finish.
     - ``+test=reset_cdc`` (each reset alone and both together at 20 ns, at every
       core-cycle offset of a response transfer, FIFO full and ``cpu_tready``
       low), ``+test=reset_min`` (20 ns resets from a random traffic and command
       state)
   * - DR-5
     - At four tag positions the stack VLAN, VLAN, E-tag, VLAN, E-tag passed with
       its second E-tag left in the header, and a tag that ran past
       ``hdr_in_len`` was parsed from bytes outside the frame.
     - high
     - The TPID at each offset of one further position is compared. A tag there
       makes the frame too deep, and tags that end beyond the frame's length make
       it malformed.
     - ``+test=parser`` (every listed tag sequence at the chosen
       ``TAG_POSITIONS``, truncated frames)
   * - DR-6
     - A command takes about 12 cycles, so a burst of back-to-back configuration
       packets overflowed the two holding registers and most got no response.
     - medium
     - The CPU keeps at most two commands outstanding. A request that finds its
       pipe's holding registers full is dropped, counted and reported by a
       status read.
     - ``+test=config`` (bursts in one pipe and across pipes, drop count and
       responses checked)
   * - DR-7
     - The kit's stock grid has 0.288 um M6 straps and a ring, and even a 0.16 um
       strap needs 0.072 um of spacing on each side, more than the room between
       two reserved tracks. The reserved tracks and the power grid could not both
       be kept.
     - high
     - M6 power in partitions and M7 power at the top are minimum-width wires on
       free tracks, with no ring on those layers.
     - rule report (``make check_rules``: reserved tracks and the spacing of
       every shape to them), IR drop in the sign-off run of each level
   * - DR-8
     - With 1,270 port buffers and about 2,300 hold buffers a partition's cells
       come to about 4,200 um2, about 62% of the 6,720 um2 beside the macros in
       the earlier 68 x 136 um core, against the 52% target. The instance count
       left those buffers out.
     - high
     - The core is derived from the measured cell area with port buffers and
       five hold buffers on every SRAM input at 52% (core 48.816 x 125.280 um,
       die 50.976 x 129.600 um), with keep-outs for the hold buffers in front
       of the SRAM pins and a stated rule for counting placed instances.
     - floorplan derivation from the measured area (Design specification,
       section Floorplan) and the floorplan check,
       ``make check-floorplan-pipe`` (49.5% placed, 54.2% with the hold-buffer
       allowance), placed-instance count (``make count_instances``)
   * - DR-9
     - A partition mirrored about the x axis cannot have both its M4 and its M6
       tracks on the top's tracks, whatever its height.
     - medium
     - West copies are placed R0 and east copies MY, and every partition origin
       lies on the top's 0.576 um track grid.
     - rule report (pins and reserved tracks against the top's tracks in all
       four placements, ``make check_rules``)
   * - DR-10
     - The header budgets split the period exactly between the levels, so a
       40 ps offset between the levels' mean clock arrivals failed a port that
       met both levels' budgets. The boundary buses kept only the uncertainty as
       margin.
     - medium
     - The offset is limited to 25 ps at SS and FF. The partition gets 461 ps of
       input delay and 555 ps of output delay on header ports, and 482 ps on each
       side of the boundary buses.
     - flat timing script (``make flat_timing``), offset and boundary slack at SS and FF
       in both modes
   * - DR-11
     - Six SRAMs stack to 218 um against a core of about 146 um, so one column
       along the inner edge does not fit, and in two columns one column's pins
       faced the other's back.
     - low
     - Two columns, the context banks and counter bank 0 beside the logic and
       counter banks 1 to 3 flush with the inner edge, each pin edge facing the
       logic or a channel of at least 8 um (8.67 um), and the gap between the
       inner counter banks kept free for pins.
     - floorplan check, ``make check-floorplan-pipe`` (SRAM placement,
       orientation and the 8 um rule)
   * - DR-12
     - A 24-bit frame count on one busy context wraps after 16 to 28 ms, sooner
       than the CPU can harvest 2,048 counters.
     - medium
     - 28-bit frame and 36-bit byte counts that wrap, and a read-and-clear
       interval of 0.2 s.
     - ``+test=counters`` (a counter preset near its wrap by a configuration
       write)
   * - DR-13
     - About 1,500 top flops (holding registers and broadcast copies) on the
       free-running tree would bring idle power near the 15% limit.
     - low
     - Data registers load through clock gates.
     - idle-power script (``make idle_power``)
   * - R2-1
     - A reset during a two-beat response left half a response behind, and
       each later CPU response was shifted by one beat.
     - high
     - The FIFO pointer advances once per whole response. A FIFO reset ends the
       active command without a response, and ``axis_out`` discards a partial
       load.
     - ``+test=reset_traffic`` (a reset between the two beats of a response),
       ``+test=reset_cdc``
   * - R2-2
     - The resets were asserted asynchronously into logic that resets
       synchronously, so registers of one domain could take a reset on different
       edges.
     - high
     - Each domain synchronizes the assertion and release of both resets. The
       write side clears its pointer only once the read side's FIFO reset is
       surely asserted, and ``axis_out`` loads are blocked during the FIFO reset.
     - ``+test=reset_cdc`` and ``+test=reset_min`` at the 20 ns minimum length,
       alone and together, from a random start state, and the clock-domain
       crossing check of ``signoff run``
   * - R2-3
     - A command lost in a reset stayed outstanding at the CPU, and with two
       such commands the CPU could send no further command.
     - high
     - Either reset cancels all outstanding commands, and the CPU then counts
       none outstanding and sends again any write that it has no response for.
     - ``+test=reset_traffic`` (CPU reset while a command waits in a full pipe,
       first command after each reset)
   * - R2-4
     - Contexts and counters held undefined data after power-up or a core reset,
       so a frame could pass against a random entry and counts started from
       random values.
     - high
     - A sweep sets all contexts not valid and all counters to 0 before
       headers are accepted, which is from edge 262 after ``rst_core_n`` is
       sampled high. Software writes an attribute entry before a context names
       it.
     - ``+test=reset_min`` (frames on all 512 contexts and reads of all counters
       after a 20 ns reset), ``+test=reset_traffic`` (reset in mid-traffic, headers
       just before and at edge 262)
   * - R2-5
     - The top's IR-drop analysis had no stated load for the four partitions, so
       it could pass without their current in the top's grid.
     - medium
     - The top's analysis carries each partition's full-load power over its
       supply pins, and the run fails if that load is missing.
     - the top's sign-off ir check, which adds each partition's power from its
       own sign-off run (30.3 mW) over its supply pins; its first run read
       3.09% and the strengthened grid 1.36%
   * - R2-6
     - The pass condition left out the context's valid bit and the parser's drop
       reasons, so such a frame could be counted, act as a bypass source or get
       an attribute word.
     - high
     - One accept condition (E-tagged, no parser reason, entry valid, GRP zero,
       E-CID and port equal to the entry's) drives the drop flag, the counter
       write and the bypass source.
     - ``+test=parser``, ``+test=counters``
   * - DR-14
     - Neighbouring flops see almost the same clock, so ordering the chains by
       clock arrival only moves a chain's whole arrival spread (at most
       26.7 ps over 329 links at FF) between its links. It could not free the
       528 links that were taken to fail at zero skew, and the goal of 525
       scan hold cells had no mechanism behind it.
     - high
     - A trial after the clock tree reads each link's hold slack with the tree
       and at zero skew, the scan input's hold time and the repair margin, and
       the mechanism follows from it. It found no link failing at zero skew:
       every miss was on a link between two leaf nets of the tree. The chains
       are stitched again after the tree, grouped by leaf net.
     - the trial's record (runs/r15_scan_hold_trial.rst) and ``make
       hold_cells`` on the final layouts of both levels, which fails over 525
       scan shift hold cells in the partition or 50 at the top
   * - DR-15
     - The top's full-load drop was put down to the partitions' M6 to M7
       crossings, but about 2,300 crossings a supply drop about 0.03%, the
       worst points are the analysis's lumped partition loads, and each SRAM
       counted about three times its assumed power.
     - medium
     - Each SRAM counts once, at the requirements' assumed power, through
       derived views without power. The drop is measured again at full load at
       both levels and split by layer, and the grid changes only where the
       split shows the excess.
     - the sign-off's ir check over the workload's full-load window at both
       levels, with the layer split in runs/r16_full_load_ir.rst
   * - DR-16
     - Moving main to release 1.2 leaves no build of release 1.0's database on
       main, so an ECO on release 1.1 could no longer land.
     - medium
     - Not adopted as a second source tree. The next ECO is made on release
       1.2, whose routed databases the ECO flow takes as its start, and
       releases 1.0 and 1.1 rebuild from their own commits by the commands that
       the README gives.
     - a rebuild of release 1.1 from its commit in a fresh clone
       (runs/r14_release_1_2_sources.rst)
   * - DR-17
     - Hold repair in a session with the fast corner alone sees only FF setup,
       so a hold cell on the context SRAM's address path (about 23 ps at SS)
       could break SS setup with no later setup repair.
     - medium
     - Hold repair stays in the session that holds both corners. After each
       stage that repairs hold, a session with the fast libraries alone checks
       hold with their complete arcs, and the next stage waits for it. Its
       misses go back to the stage once, as more hold uncertainty on their
       capture clock pins before the stage's last repair, and any miss left
       fails the build.
     - the stage checks (``flow/hold_check.mk``), ``make hold-check-cases`` and
       the sign-off's setup at SS (runs/r18_fast_hold_check.rst)
   * - DR-18
     - Spare scan flops with tied clock and scan enable would be stitched into
       a chain and stop it shifting, and would fail the chain and scan-enable
       checks. A 15 um reach at the top needs about 54 clusters, 2.5% of its
       cells, not 1%.
     - low
     - Spare flops are left out of the chains and of those checks by their
       name prefix, and joined to a chain in metal when a change uses them.
       Clusters stand on a grid of about 20 um, about 1% of a partition's cells
       and 2.5% of the top's, counted in utilization and instances and stated
       apart.
     - ``make scan_shift_sim``, the chain check, ``make count_instances`` and
       ``make check_floorplan_targets`` (runs/r17_spare_cells.rst)
   * - DR-19
     - The spare placement sets dont_touch on every spare but the flop, and the
       database refuses to disconnect a pin of a dont_touch instance, so the
       first edit would stop the stage. Release 1.1's ECO stage ran the stock
       hold repair, which adds cells and breaks a zero-cell goal and the
       base-layer check.
     - medium
     - The edits clear dont_touch on exactly the spares that they take, and
       the final stage sets it again on every spare still free. The
       metal-only stage runs no repair and fails if any instance is added,
       removed, resized or moved.
     - the ECO stage's log, ``make eco_edits_case`` (a moved and an added
       cell, refused), and the frozen check with its zero-cell goals in the
       sign-off of ``eic_pipe-eco`` (runs/r21_release_1_3_eco.rst)
   * - DR-20
     - Release 1.1's ECO destroyed the whole wire of every touched net and
       routed it again on M2 to M6, so a released M4 segment of a touched net
       would be redrawn and a frozen M4 would fail. It also moved 16
       neighbours, which no count fixed before the run foresaw.
     - high
     - Only the stub to a pin that left its net is removed, down to the last
       via below the fixed range. The new branches are routed on M2 and M3 in
       a scratch session that holds every released wire as a special wire, and
       the splice refuses any shape above M3. The rerouted-net goal is a
       maximum fixed before the run, with an allowance for neighbours.
     - the frozen check's layers V3 and M4 to M9 and its ``nets_rerouted``
       figure (10 of at most 21), ``make eco_wires_case``
       (runs/r21_release_1_3_eco.rst)
   * - DR-21
     - A used spare keeps its ``spare_`` name, and every own check filtered by
       that prefix: a used flop on a chain would fail the chain check, a tied
       ``SE`` or ``SI`` on a used flop would go unseen, the instance count would
       still count a used gate as spare and a used hold buffer would not count
       as a hold cell.
     - medium
     - Every own check tells a used spare by its connections (an input off the
       tie net or a connected output). A used flop joins a chain of 330 flops,
       and the integration notes no longer say to rename a used spare.
     - the spare cases under tests/cases (``spare_tied_*`` and
       ``spare_used_*`` in CI), each check failing once on a used flop left
       tied; ``make checks-eco`` on release 1.3's layouts
   * - DR-22
     - Bit 15 of the flags was opaque and copied to the descriptor, so
       software may have set it for the forwarding pipeline. A context with
       flags 0x8000 and a looped-back frame with Ingress_E-CID 0x00042 is
       dropped with reason 5 in release 1.2 and accepted in release 1.3.
     - medium
     - Bit 15 belongs to the block from release 1.3. Software writes it 0
       unless the exemption is wanted, and the Interface specification and the
       integration notes list the change of the software interface.
     - ``+test=ecid_exempt`` (flags 0x8000 and 0x0000 with a looped-back
       frame, Ingress_E-CID 0x00042, on contexts of both banks), in the ECO's
       bench and on its netlist

Release 2.0 plan
----------------

The plan for release 2.0 (Design specification, Releases, Release 2.0) was
reviewed before its implementation by recomputing its margins at 888.8 ps from
the figures that the earlier releases measured between placement and sign-off,
and by tracing its clock-tree, utilization and spare-cell goals back to the run
records of release 1.2. Each row is a fault that was shown with a failing case,
with its severity, the fix that the plan took and the test or run that covers
it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-23
     - A goal of placed timing within 5% of the period lets a placement with a
       path at -44 ps go on to routing. From placement to sign-off earlier
       builds lost 12.6 to 27.3 ps in the partition and 4.6 to 19.1 ps at the
       top, so release 1.2's placements timed at 888.8 ps, +7.1 ps in the
       partition and -8.5 ps at the top, would sign off near -20 ps and -28 ps.
     - high
     - Before detailed routing the placed setup slack at SS is at least the
       loss measured from placement to sign-off, about +28 ps in the partition
       and +20 ps at the top. A placement short of it is not routed, and the
       path is fixed in the RTL or the floorplan.
     - the trial's placed and signed-off setup slack at 888.8 ps at both
       levels (runs/r22_release_2_0_trial.rst)
   * - DR-24
     - The floorplan check holds the final partition utilization to 52% within
       3 points. Release 1.2 grew 4.25 points from placement to its final
       layout, so a placement at the 52% target ends near 56.3% and fails the
       check.
     - high
     - The final utilization is at most 55%, and the placed utilization is
       capped by the growth measured from placement to the final layout. Speed
       comes from threshold voltage and from the hold cells that the
       clock-tree fixes give back, not from area.
     - ``make check_floorplan_targets`` on the placed and the final layouts,
       and ``make check_vt``
   * - DR-25
     - The top times a partition by its view's minimum period, which has run
       about 3.5 ps above the partition's period less the partition's own
       setup slack. A partition that closes at +0.4 ps gives a view of about
       891.9 ps, and the top fails at 888.8 ps although the partition passes
       on its own.
     - high
     - The partition's own setup at SS is at least +5 ps, and its view's
       minimum period at SS is at most 888.8 ps.
     - the partition's sign-off and the top's minimum-period item, with the
       view's period stated in the run record
       (runs/r24_release_2_0_closing.rst)
   * - DR-26
     - Fixing the partition's moved tree and the spine's FIFO write-clock
       buffer does not bring the skew back to release 1.0's 43.7 and 27.7 ps.
       With that buffer fixed the spine alone still spreads 45.2 ps at SS over
       its small level-3 branches, and the 54.3 ps at FF are 16.2 ps of early
       spine registers, 12.5 ps of pipe 3's offset and 25.6 ps inside the
       partition.
     - medium
     - The third cause, the spine's small level-3 branches, is fixed too. The
       goals are 45 ps at SS and 35 ps at FF, the spine's earliest register at
       most about 12 ps before its mean, and the partitions' mean arrival at
       most about 8.5 ps from the spine's at FF.
     - ``make flat_timing`` on the final layouts, with each of the three
       causes before and after its fix in
       runs/r23_release_2_0_clock_trees.rst
   * - DR-27
     - The external delay of the descriptor and command buses was written
       888.8 - 405.4 = 483.4 ps. That leaves the 28 ps of uncertainty out of
       the budget rule and takes those 28 ps from the partition's half.
     - low
     - The rule gives 888.8 - 28 - 405.4 = 455.4 ps, which the partition's
       descriptor, command, reset and test ports use.
     - the partition's configuration (its constraints and
       ``signoff/eic_pipe.setup.toml``) and flat timing of the boundary buses
   * - DR-28
     - A share of 2.5% spare cells at the top gives about 54 clusters, but
       the 15 um reach into the narrow channels took 109 clusters in release
       1.2, 79 of them for the reach alone, so the share would cut the reach.
     - low
     - The 15 um reach stays, and the top's count of spare cells is stated
       instead of a share.
     - the spare-cell table of the closing run record and ``make
       count_instances``
   * - DR-29
     - Setting dont_touch on every spare from placement sets it on the spare
       flops too, and a dont_touch flop stops the clock-tree builder.
     - low
     - Spare gates and tie cells carry dont_touch from placement, and spare
       flops from the end of the clock-tree stage. The final databases keep it.
     - the project's dont_touch check of the spare cells on the final
       databases (``make check_spares_dont_touch``)

Release 2.1 plan
----------------

The plan for release 2.1 (Design specification, Releases, Release 2.1), a
sticky flag of lost configuration requests at bit 32 of the status word drawn
in metal only on release 2.0's routed top, was reviewed before its
implementation. Each row is a fault that was shown with a failing case, with its
severity, the fix that the plan took and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-30
     - The shortest of the top's own scan chains is chain 35, the 146
       ``clk_cpu`` flops, so a join into the shortest chain moves the flag's
       clock to ``clk_cpu``, where it misses one-cycle drops and fails
       equivalence and crossings. Chains 0 to 31 pass through the partitions
       and have no flop at the top, so the shortest counted is chain 0 and the
       stage stops.
     - high
     - The flop joins one of the top's own ``clk_core`` chains (32 to 34)
       between the two nearest links. The join takes only the level's own
       chains of the flop's clock domain and leaves the clock where the edits
       put it.
     - the ECO log (chain 33 at 1,071 flops on ``clk_core``), the scan shift
       simulation on the ECO's chains, equivalence and crossings in
       ``eic_top-eco``
   * - DR-31
     - The tapped drop terms end the top's worst path (+26.2 ps). A spare
       buffer stays in its cluster, so its stub stays on the critical net
       (about 2.8 fF for 15 um of M2, about 18 ps on an x1 driver at SS), and a
       buffer adds about 45 ps to the flag's set path of three spare stages.
     - high
     - No buffer rule. A trial on release 2.0's routed top times the tapped path
       and the set path at SS before the method and the net maximum are fixed,
       each at least +11 ps in the flow's timing. Otherwise a second spare flop
       registers the OR of the drop terms, with the RTL patch in the same form.
     - the trial's SS reports of both paths, then the ECO's sign-off setup
       with both stated before and after (runs/r25)
   * - DR-32
     - The top's bench already has twelve runs, the most that the sign-off's
       design check takes, so a flag test as its own run fails it, as
       ``ecid_exempt`` did in release 2.0. The wrap case needs 65,536 drops, at
       least 16,384 cycles.
     - medium
     - The flag's cases join an existing run, and the wrap case runs in the
       project's drop-count bench.
     - ``signoff run signoff/eic_top-eco.toml --only design,bench`` with twelve
       runs and the four faults caught; ``make drop_count_bench_eco``
   * - DR-33
     - Release 1.3's ``make eco`` runs the partition's stage first with the
       change's edits, which name top instances and stop it, then times the top
       with views rebuilt from that stage, and its check that the top is
       unchanged must fail on a change of the top.
     - medium
     - The flow runs the top's stage alone on release 2.0's partition views, and
       a check compares the partition's DEF, GDS and views byte for byte with
       release 2.0's.
     - ``make checks-eco`` on the change, with that comparison
       (``make check_eco_partition_release``), and the comparison seen to fail
       on a changed partition view (``make eco_partition_case``)
   * - DR-34
     - With the flag set, a read and clear clears it in its decode cycle. If
       ``rst_cpu_n`` empties the response FIFO before the data beat is taken,
       firmware never sees the bit, and its next read returns 0 after a real
       loss. The counts are lost the same way.
     - low
     - The interface specification and the integration notes state that
       firmware treats a CPU reset with a read and clear outstanding as a
       possible loss.
     - a bench case in the ECO's ``+test=config`` run that asserts
       ``rst_cpu_n`` between the clear's decode cycle and the data beat, with
       the outcome checked

Release 2.2 plan
----------------

The plan for release 2.2 (Design specification, Releases, Release 2.2), a new
implementation of both levels at 888.8 ps with release 2.1's flag in the RTL,
a tenth of the standard-cell power taken back and a margin on the partition's
IR drop, was reviewed before its implementation. Each row is a fault that was
shown with a failing case, with its severity, the fix that the plan took and
the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-35
     - The 544 header-input hold cells of each partition hold the top's worst
       hold at FF, +10.3 ps on ``hdr_in3_data[480]``, 5.3 ps above its +5 ps
       goal, and that slack follows the partition's clock offset one for one (a
       release 2.0 build with pipe 3 7.6 ps late read +3.2 ps). Raising the
       0 ps budget by the port buffer and wire that the specification derives
       would take the margin below the goal.
     - medium
     - The header-input budget stays 0 ps. Those cells go only by bringing the
       input stage's free-running branch nearer the partition's mean, with the
       top's sign-off hold on every header input at least +5 ps in both modes.
     - the top's sign-off hold on ``hdr_in*`` at FF in both modes, ``make
       flat_timing`` and ``make hold_cells`` by class
   * - DR-36
     - Cutting clock buffers to what the slew limit needs restores release
       1.2's rule, under which the spine's small branches arrived up to 45 ps
       late and flat skew reached 63.3 and 54.3 ps. A smaller partition tree
       also moves the levels' offset, which costs header hold one for one.
     - medium
     - The lever counts only buffers above what both the slew limit and the
       arrival sizing need, with the saving estimated before any run.
     - ``make flat_timing`` at SS and FF (skew, earliest spine register,
       offsets), with the clock buffers by size before and after in the run
       record
   * - DR-37
     - Once the lock holds release 2.1's bench, a checkout of release 2.1's
       commit fails the lock check in ``make signoff``, as the command for
       releases 1.2 and 1.3 already does under the 888.8 ps lock. On main the
       bench fails release 2.0's RTL on bit 32, and the change's bench patch no
       longer applies, so a landing that moves the bench but keeps
       ``eic_top-eco`` fails CI.
     - medium
     - The bench, the folded RTL patch and the removal of the change's folder,
       ``eic_top-eco`` and their make and CI steps land in one commit. Older
       releases are rebuilt from a clone of their commit with no lock beside it,
       and release 2.1's rebuild is run once and compared.
     - CI on the first commit of release 2.2; one rebuild of commit de7219e
       with SIGNOFF PASS at all three configurations and its layouts compared
       with release 2.1's
   * - DR-38
     - A new clock gate enabled during reset alone misses the reset sweep, in
       which the head gate is also open. Behind such a gate the sweep count
       stays 0, ``open`` never rises and the pipe accepts no header after a
       reset.
     - low
     - New gates are open during reset and during the sweep, and the reset,
       sweep and command-capture registers stay on their present clocks.
     - ``+test=reset_min`` and ``+test=reset_traffic`` in the twelve runs, with
       their logs equal to release 2.1's (``make bench_logs``), and each gated
       register against a shadow loaded as in release 2.1 (``make
       gate_shadow``)
   * - DR-39
     - With the outline fixed, release 2.0's final 53.07% leaves about 146 um2
       of cell area above the 49% floor, while all 828 partition hold cells
       take 69.1 um2, so a recovery stated only after it is kept can fail the
       floorplan check with nothing left to mend it.
     - low
     - Each lever's area is estimated with its power, and the final layout
       keeps at least 49.5%.
     - ``make check_floorplan_targets`` on the placed and final layouts

Release 2.3 plan
----------------

The plan for release 2.3 (Design specification, Releases, Release 2.3), a
derivative of the block for a slot of at most 300 x 216 um with release 2.2's
RTL, signed off as ``eic_pipe_wide`` and ``eic_top_wide`` beside release 2.2,
was reviewed before its floorplan was drawn. Each row is a fault that was shown
with a failing case, with its severity, the fix that the plan took and the test
or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-40
     - A 293 um block leaves out the 6 um channels between each partition and
       the west or east die edge, which hold the top's header port buffers
       within the 12 um of the header port budget. With them put back the block
       is 299.16 x 216 = 64,620 um2, over the locked 63,305 um2. Release 2.2's
       channel setting also ends the die at 216.54 um, and a centred copy row in
       a 143 um spine leaves about 20 um between a partition and its copy's pin
       channel.
     - medium
     - Channels kept; partitions 5.760 um above the south edge, 6.048 um apart
       and 5.472 um below the north edge, a die of 800 rows (216.000 um) with
       origins on the 0.576 um grid, at most 292.896 um wide; the spine between
       102.92 and about 136 um with its extra width between the inner copies;
       the floorplan step stops above 216 um high, 300 um wide or the locked
       area.
     - The floorplan trial and ``make check_floorplan_targets`` on the
       derivative's placed and final layouts, with the outline, the slot and
       the channels stated (runs/r28)
   * - DR-41
     - Header pins on every M4 track break the kit's M4 end-of-line keep-out
       at the die edge (0.02425 um beside a line end narrower than 0.025 um,
       against 0.024 um of spacing), 1,057 pairs a partition and again at the
       top, with nothing that the router can mend. Release 2.2's scripts floor
       the pitch at two tracks (101.5 um on a 99.36 um die) and place each top
       pin on M4, where an M6 partition pin lies off the top's M4 tracks.
     - medium
     - Inputs on M4 with an empty track either side, outputs on free M6 tracks
       with no strap and no reservation, no two pins on neighbouring tracks of
       one layer, in byte order; each top pin on its partition pin's layer and
       track; the floorplan check accepts M4 and M6 header pins in that order.
     - Routing and DRC in both derivative sign-offs, the floorplan check's pin
       items, ``make header_hold`` and the port timing of the top's sign-off
   * - DR-42
     - The top's IR feed points in the shared top settings were generated from
       release 2.2's DEF: on a 216 um die 60 VDD and 36 VSS points lie off the
       die, none lies east of 220.9 um (VDD) or 196.6 um (VSS), and one list
       cannot pass the feed-point check against two DEFs. Included files add up
       and cannot override one another.
     - medium
     - Each product's points are a file of its own (signoff/eic_top.sources.toml,
       signoff/eic_top_wide.sources.toml), generated from its final DEF and
       checked against it; each top configuration includes the shared settings
       and its own points.
     - The derivative's top IR drop in its sign-off, ``make check_bump_sources``
       on both products, and release 2.2's layouts against their record
       (``make check_release_2_2``)
   * - DR-43
     - A pending row keyed by a configuration's name might reach a
       configuration named as its variant. Tried on a copy of the project, the
       row marked the item at ``eic_top`` and at no other configuration,
       ``eic_top-wide`` included, so the case was not reproduced.
     - low
     - The derivative has level names of its own, ``eic_pipe_wide`` and
       ``eic_top_wide``, with their own locked limits.
     - The derivative's first full sign-off, whose report shows no pending row
   * - DR-44
     - The locked 6,607 um2 makes the partition at most, not at least, 66 um
       wide at 99.36 um. Release 2.2's 1,907 um2 of final cells at 55% need a
       core of at least 63.13 um, and the floorplan check's aspect floor of 1.5
       allows at most 64.04 um, so a die that uses the whole locked area (66.5 x
       99.36 um, 1.494) fails the check.
     - low
     - The core is 1,169 to 1,186 sites wide, fixed at 1,186 (66.204 um die,
       about 53.6% final).
     - ``make check_floorplan_targets`` on the derivative's placed and final
       layouts
