Runs
====

One row for each run that decided something. Slacks are at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV, the 10% derate on the SRAMs' typical views
and 28 ps of setup uncertainty; before the clock tree they use ideal clocks.
Hold is at the fast corner. Area is standard-cell area without the SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - `first synthesis <r01_first_synthesis.rst>`_
     - both
     - 1bd115d
     - synthesis
     - -59 (pipe), -65 (top), estimate
     - -266, -416
     - not run
     - not run
     - not run
     - 1,312 (pipe), 1,450 (top)
   * - `partition placement <r02_pipe_placement.rst>`_
     - ``eic_pipe``
     - 6a66107
     - detailed placement
     - +59.4
     - 0
     - +2.4 (ideal clocks)
     - not run
     - not run
     - 1,722
   * - `top placement <r03_top_placement.rst>`_
     - ``eic_top``
     - 1bea768
     - detailed placement
     - +43.8
     - 0
     - +2.4 (ideal clocks)
     - not run
     - not run
     - 2,740
   * - `partition sign-off <r04_pipe_signoff.rst>`_
     - ``eic_pipe``
     - 47a47ad
     - GDS, whole sign-off: SIGNOFF PASS
     - +46.8
     - 0
     - +13.0
     - 0
     - 0
     - 1,909
   * - `top sign-off <r05_top_signoff.rst>`_
     - ``eic_top``
     - 6dd5e6a
     - GDS, whole sign-off: SIGNOFF FAIL (slack, record)
     - +39.2
     - 0
     - +11.9
     - 0
     - 0
     - 2,909
   * - `top hand-off views <r06_top_views.rst>`_
     - both
     - 8d31bc8
     - hand-off views: LEF, Liberty at SS, TT and FF
     - +39.5 (layout tool)
     - 0
     - +12.2 (layout tool)
     - not run
     - not run
     - unchanged
   * - `view minimum period <r07_view_min_period.rst>`_
     - ``eic_top``
     - 8d31bc8
     - top timing checks on the partition's new views: slack passed, minimum period +43.4
     - +39.2
     - 0
     - +11.9
     - not run
     - not run
     - unchanged
   * - `hold split <r08_hold_split.rst>`_
     - both
     - f769779
     - trial builds to GDS; top hold cells 1,291 to 164
     - +27.5 (top, layout tool)
     - 0
     - +12.4 (top, layout tool)
     - 0
     - 0
     - 1,906 (pipe), 2,838 (top)
   * - `IR feed at the bumps <r09_top_ir_feed.rst>`_
     - ``eic_top``
     - c6829c1
     - IR at the bumps: 2.54% on the old grid, 1.38% on the 5.4 um grid, 2.16% at full load
     - +24.7
     - 0
     - +11.6
     - 0
     - 0
     - 2,838
   * - `closing sign-off <r10_closing_signoff.rst>`_
     - both
     - 61b268e
     - clean checkout, make signoff: SIGNOFF PASS at both levels, checks passed
     - +32.1 (pipe), +24.7 (top)
     - 0
     - +13.0 (pipe), +11.6 (top)
     - 0
     - 0
     - 1,906 (pipe), 2,838 (top)
   * - `release 1.1 ECO <r11_release_1_1_eco.rst>`_
     - both
     - 1e1093c
     - ECO on release 1.0's routed partition, whole sign-off: SIGNOFF PASS (pipe), OPEN (top, on a frozen table that the unchanged top should not have had; see r13)
     - +32.1 (pipe), +24.7 (top), flat +27.5
     - 0
     - +13.0 (pipe), +11.6 (top), flat +12.4
     - 0
     - 0
     - 1,912 (pipe), 2,838 (top)
   * - `budget modes, flat timing by corner <r12_budget_modes_flat_corners.rst>`_
     - both
     - 202af6e
     - release 1.0's layouts, partition timing and flat timing
     - +32.1 (pipe), flat +27.5
     - 0
     - +13.0 (pipe), flat +12.4 (func), +10.5 (shift)
     - not run
     - not run
     - 1,906 (pipe), 2,838 (top)
   * - `release 1.1 signed off at the top <r13_release_1_1_top_signoff.rst>`_
     - both
     - 8cd5156
     - clean checkout, make signoff: SIGNOFF PASS at all four configurations, checks passed; layouts equal to 1e1093c's
     - +32.1 (pipe), +24.7 (top), flat +27.5
     - 0
     - +13.0 (pipe), +11.6 (top), flat +12.4
     - 0
     - 0
     - 1,912 (pipe), 2,838 (top)
   * - `release 1.2 sources, release 1.1 rebuilt <r14_release_1_2_sources.rst>`_
     - both
     - aaea8df
     - release 1.2's RTL and the locked bench; the first partition sign-off failed its die-area goal (6,620.5 um2); release 1.1 rebuilt from its commit with equal layouts
     - +44.1 (pipe)
     - 0
     - +13.3 (pipe)
     - 0
     - 0
     - 1,913.5 (pipe)
   * - `scan hold trial, chains stitched by leaf <r15_scan_hold_trial.rst>`_
     - both
     - 934c22e
     - trial on release 1.1's layouts, then routed build; scan shift hold cells 1,010 to 150 (pipe) and 115 to 24 (top)
     - +42.3 (pipe), +65.2 (top), flow
     - 0
     - +14.5 (pipe), +12.3 (top), flow
     - 0
     - 0
     - 1,887.6 (pipe), 2,840.6 (top)
   * - `full-load IR, SRAMs counted once <r16_full_load_ir.rst>`_
     - both
     - 27daf9b
     - power and IR sign-off runs at full load: partition 0.59%, top 0.82% and 0.79%; no grid change
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `spare cells <r17_spare_cells.rst>`_
     - both
     - f293c8a
     - routed build with spares; 56.49% utilization until the routes' hold repair mended only misses, then 54.52%
     - +45.5 (pipe), flow
     - 0
     - +12.2 (pipe), flow
     - 0
     - 0
     - 1,956.1 (pipe, with taps)
   * - `fast-corner hold check <r18_fast_hold_check.rst>`_
     - both
     - 512110e
     - a miss at the partition's global routing, then its hand-back; no miss at any stage after it
     - +42.3 (pipe), +65.2 (top), flow
     - 0
     - +14.5 (pipe), +12.3 (top), flow
     - 0
     - 0
     - 1,887.6 (pipe), 2,840.6 (top)
   * - `release 1.2 closing run <r19_release_1_2_closing.rst>`_
     - both
     - 289cc6b
     - clean checkout, make signoff: SIGNOFF PASS at both levels, checks passed; --release passed at both levels
     - +52.7 (pipe), +45.2 (top), flat +43.3
     - 0
     - +10.1 (pipe), +1.2 (top), flat +8.4
     - 0
     - 0
     - 1,903.0 (pipe), 2,976.3 (top)
   * - `release 1.2 skew and hold <r20_release_1_2_skew_and_hold.rst>`_
     - both
     - 289cc6b
     - release 1.2's closing layouts against release 1.1 rebuilt; flat skew and partition hold cells traced to a trunk buffer that the clock-tree stage's setup repair moved; trials without spares
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `release 1.3 attempts <r21_release_1_3_eco.rst>`_
     - eic_pipe
     - e051cc8
     - metal-only change on a copy of release 1.2's closing build, three attempts: one spare (setup -115.4 at SS), one spare with the selector rewired (spacing violations and a short), two spares (kept)
     - -115.4, not timed, +36.3 (flow extraction)
     - 0 (kept)
     - +12.2 (kept)
     - not run
     - 0 (kept)
     - 1,903.0
   * - `release 1.3 closing run <r21_release_1_3_eco.rst>`_
     - both
     - 313b9b5
     - clean checkout, make signoff: SIGNOFF PASS at eic_pipe, eic_top, eic_pipe-eco and eic_top-eco, checks passed on both releases; --release passed at both ECO configurations
     - +52.7 (pipe), +45.2 (top), flat +36.3
     - 0
     - +10.2 (pipe), +1.2 (top), flat +8.4
     - 0
     - 0
     - 1,903.0 (pipe), 2,976.3 (top)
   * - `release 2.0 trial and first pass <r22_release_2_0_trial.rst>`_
     - both
     - 4d878a7
     - release 1.2 placed at 888.8 ps; release 2.0 to GDS and views, sign-off slack, electrical and clocks
     - +2.7 (pipe), -4.0 (top) as placed in release 1.2; +37.8 (pipe), +30.5 (top), flat +29.4 in the first pass
     - 0 in the first pass
     - +11.6 (pipe), +6.5 (top), flat +2.4
     - 0
     - not run
     - not run
   * - `release 2.0 reference at 888.8 ps <r23_release_2_0_clock_trees.rst>`_
     - both
     - 4d878a7
     - main's flow at 888.8 ps with 4 threads to GDS and views; flat skew 54.1 and 40.4 ps, the FIFO's write clock 124.4 um from its registers
     - +37.8 (pipe), +30.5 (top), sign-off; flat +29.4
     - 0
     - +11.6 (pipe), +6.5 (top), sign-off; flat +2.4
     - 0
     - 0
     - 1,840.6 (pipe), 2,940.3 (top)
   * - `release 2.0 trees, mean read again <r23_release_2_0_clock_trees.rst>`_
     - both
     - 3b0dca5
     - trees held through repair, sized for arrival and balanced from the port; flat skew 25.6 and 22.3 ps, but test_mode left with 780 ps of slew (electrical fails at the top)
     - +43.5 (pipe), +48.6 (top), sign-off; flat +45.8
     - 0
     - +12.3 (pipe), +9.0 (top), sign-off; flat +12.2
     - 0
     - 0
     - 1,850.7 (pipe)
   * - `release 2.0 clock trees <r23_release_2_0_clock_trees.rst>`_
     - both
     - ff74228
     - the same with the chain buffers legalised ahead of the routes' parasitics; flat skew 25.1 and 21.8 ps, offsets within 5.3 ps at both corners
     - +43.5 (pipe), +26.2 (top), sign-off; flat +25.9
     - 0
     - +12.3 (pipe), +10.3 (top), sign-off; flat +12.2
     - 0
     - 0
     - 1,850.7 (pipe), 2,939.8 (top)
   * - `release 2.0 closing run <r24_release_2_0_closing.rst>`_
     - both
     - 583556d
     - clean checkout, make signoff: SIGNOFF PASS at eic_pipe and eic_top at 888.8 ps, checks passed; --release passed at both levels
     - +43.5 (pipe), +26.2 (top), flat +25.9
     - 0
     - +12.3 (pipe), +10.3 (top), flat +12.2
     - 0
     - 0
     - 1,850.7 (pipe), 2,939.8 (top)
   * - `release 2.1 trial <r25_release_2_1_eco.rst>`_
     - ``eic_top``
     - 9b61de3
     - the lost-request flag's edits on release 2.0's routed top, touched nets estimated; one spare flop chosen
     - +21.6 (tapped path), +252.1 (set path), flow's timing
     - 0
     - +9.3 (new scan link, shift)
     - not run
     - not run
     - 2,939.8 (top)
   * - `release 2.1 rehearsal <r25_release_2_1_eco.rst>`_
     - ``eic_top``
     - de7219e
     - the ECO routed with wide nets in passes of their own, 0 routing violations; SIGNOFF PASS eic_top-eco but record, then recorded
     - +18.7 (top), sign-off; flat +18.1
     - 0
     - +10.4 (top), sign-off; flat +12.2
     - 0
     - 0
     - 2,939.8 (top)
   * - `release 2.1 closing run <r25_release_2_1_eco.rst>`_
     - both
     - de7219e
     - clean checkout, make signoff: SIGNOFF PASS at eic_pipe, eic_top and eic_top-eco, checks passed; --release passed at all three
     - +43.5 (pipe), +18.7 (top), flat +18.1
     - 0
     - +12.3 (pipe), +10.4 (top), flat +12.2
     - 0
     - 0
     - 1,850.7 (pipe), 2,939.8 (top)
   * - `partition IR drop, channel's VSS strap <r26_partition_ir_grid.rst>`_
     - ``eic_pipe``
     - f48a576
     - GDS and views; sign-off ir, timing, grid, routing, drc and lvs only; IR drop 0.51% VDD and 0.52% VSS
     - +37.1 (pipe), sign-off
     - 0
     - +12.2 (pipe), sign-off
     - not run
     - see record
     - 1,896.4 (pipe), with taps
   * - `release 2.2 first build <r27_release_2_2_power.rst>`_
     - both
     - 22e6ec8
     - GDS and views; sign-off of both levels: record failed (release 2.0's figures); partition 17.74 mW, top 95.48 mW
     - +40.9 (pipe), +16.3 (top), sign-off
     - 0
     - +11.5 (pipe), +9.3 (top), sign-off
     - 0
     - 0
     - 1,808.5 (pipe), 3,157.5 (top)
   * - `release 2.2 second build <r27_release_2_2_power.rst>`_
     - both
     - a2aa5f5
     - GDS and views; SIGNOFF PASS at both, recorded; top 94.64 mW
     - +26.7 (pipe), +23.5 (top), sign-off
     - 0
     - +11.8 (pipe), +10.4 (top), sign-off
     - 0
     - 0
     - 1,854.2 (pipe), 3,125.9 (top)
   * - `release 2.2 third build <r27_release_2_2_power.rst>`_
     - both
     - acffd7b
     - GDS and views; SIGNOFF PASS at eic_pipe, FAIL at eic_top on the power goal alone (93.96 mW), both recorded
     - +23.8 (pipe), +13.8 (top), sign-off; flat +20.0
     - 0
     - +11.9 (pipe), +7.2 (top), sign-off; flat +10.9
     - 0
     - 0
     - 1,854.2 (pipe), 3,095.2 (top)
   * - `rebuild of release 2.1 <r27_release_2_2_power.rst>`_
     - both
     - de7219e
     - clone with no lock beside it, make signoff: SIGNOFF PASS at eic_pipe, eic_top and eic_top-eco; 32 files equal release 2.1's closing build
     - +43.5 (pipe), +18.7 (top), flat +18.1
     - 0
     - +12.3 (pipe), +10.4 (top), flat +12.2
     - 0
     - 0
     - 1,850.7 (pipe), 2,939.8 (top)
   * - `release 2.2 closing run <r27_release_2_2_power.rst>`_
     - both
     - a682ef0
     - clean checkout, make signoff: SIGNOFF PASS at eic_pipe, OPEN at eic_top (power goal, 93.96 mW), checks passed; --release passed at eic_pipe, failed at eic_top on that item
     - +23.8 (pipe), +13.8 (top), flat +20.0
     - 0
     - +11.9 (pipe), +7.2 (top), flat +10.9
     - 0
     - 0
     - 1,854.2 (pipe), 3,095.2 (top)
   * - `release 2.3 floorplan trial <r28_release_2_3_derivative.rst>`_
     - both (derivative)
     - a1ba46c
     - detailed placement: partition 49.75% placed, header 545 on M4 and 513 on M6; top 292.896 x 216 um in the slot
     - +56.9 (pipe), +56.3 (top), placed
     - 0
     - not judged
     - 0 (global route)
     - not run
     - not recorded
   * - `release 2.3 first partition sign-off <r28_release_2_3_derivative.rst>`_
     - eic_pipe_wide
     - a1ba46c
     - sign-off: ir failed, 1.40% VDD and 1.28% VSS at the counter channel's rows (one M5 pair kept there)
     - +23.2
     - 0
     - +10.3
     - 0
     - 0
     - 1,845.3
   * - `release 2.3 partition on its final grid <r28_release_2_3_derivative.rst>`_
     - eic_pipe_wide
     - 896c8e1
     - sign-off with --record: SIGNOFF PASS, IR 0.49% and 0.56%, 17.64 mW
     - +24.5
     - 0
     - +11.3
     - 0
     - 0
     - 1,829.0
   * - `release 2.3 top with its header bands open <r28_release_2_3_derivative.rst>`_
     - eic_top_wide
     - b69e6eb
     - sign-off: ir failed, 6.60% VDD and 6.90% VSS at port buffers in the east channel's header band
     - not judged
     - 0
     - not judged
     - 0
     - 0
     - not judged
   * - `release 2.3 top with the band straps <r28_release_2_3_derivative.rst>`_
     - eic_top_wide
     - a650d04
     - sign-off: 29 passed, exceptions failed on a constraint line edited during the run; IR 1.19% and 1.06%, 93.30 mW; flat setup -13.4 ps (desc_out0_valid)
     - +23.0 (top), flat -13.4
     - 0
     - +8.5 (top), header inputs +8.5
     - 0
     - 0
     - 3,126.0
   * - `release 2.3 closing run <r28_release_2_3_derivative.rst>`_
     - both products
     - 3d6b1dd
     - clean checkout, make signoff: SIGNOFF PASS at eic_pipe_wide, eic_top_wide and eic_pipe, OPEN at eic_top (power goal); checks passed (release 2.2's hold-gate check open); release 2.2 equal to its record; --release passed at both derivative levels
     - +24.5 (pipe), +21.6 (top), flat +14.7
     - 0
     - +11.3 (pipe), +7.6 (top), flat +5.8, header inputs +7.7
     - 0
     - 0
     - 1,829.0 (pipe), 3,142.5 (top)
