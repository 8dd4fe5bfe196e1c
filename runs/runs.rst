Runs
====

One row per run that decided something. Slack and hold are the worst
figures at SS, in ps; overflow counts global-route gcell edges over their
adjusted capacity; area is standard-cell area in um2.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS clk_dfi
     - TNS
     - hold
     - overflow
     - DRC
     - cells
     - area
     - record
   * - r01
     - a41f513
     - synthesis, 64 and 12 entries
     - +2 (estimate)
     - 0
     - not run
     - not run
     - not run
     - 134,280 / 98,487
     - 26,520 / 21,698
     - `first synthesis <r01_first_synthesis.rst>`_
   * - r02
     - 85caad0
     - synthesis, 64, 32, 24 and 12 entries
     - +1 to +5 (estimate)
     - 0
     - not run
     - not run
     - not run
     - 116,598 / 94,925 / 90,211 / 81,764
     - not read
     - `sizing <r02_sizing.rst>`_
   * - r03
     - 7b28c6b
     - placement, 12 entries, scan stitched
     - +81.8
     - 0
     - -6.5 (before clock tree)
     - 212 edges, all with free tracks
     - not run
     - 81,939 synthesized
     - 14,358 synthesized
     - `first placement <r03_first_placement.rst>`_
   * - r04
     - b547ba1
     - placement, 12 entries; router stopped on macro pin access
     - +51.8
     - 0
     - -6.5 (before clock tree)
     - not read
     - DRT-0073, 3,910 pins
     - 83,512 synthesized
     - 15,030 synthesized
     - `placement and bench <r04_placement_and_bench.rst>`_
   * - r05
     - 8a4302f
     - GDS, ECO, own checks
     - +41.6
     - 0
     - +7.2
     - 0
     - 2 (clk_dfi pin)
     - 107,387 routed
     - 23,333 placed
     - `first routed layout <r05_routed.rst>`_
   * - r06
     - a6d1250
     - final database, clk_dfi pin at a legal width
     - +60.0
     - 0
     - +9.9
     - 0
     - 0
     - not read
     - 23,399 placed
     - `pin fix <r06_pin_width.rst>`_
   * - r07
     - 8a4302f
     - whole sign-off run on the layout of r05
     - +54.8
     - 0
     - +6.7
     - 0
     - 0
     - 107,387 placed
     - not read
     - `first sign-off <r07_signoff.rst>`_
   * - r08
     - first two changes of 7dfdd16, uncommitted
     - GDS, divided clock inputs split, clocks on M4 to M7
     - +25.3
     - 0
     - +8.9
     - 1 edge
     - 0
     - not read
     - not read
     - `clock roots <r08_clock_roots.rst>`_
   * - r09
     - 7dfdd16
     - GDS, SLVT roots, shorter root delay, clock spacing rule
     - +43.2
     - 0
     - +8.2
     - 2 edges
     - 0
     - 107,924 routed
     - not read
     - `clock roots <r08_clock_roots.rst>`_
   * - r10
     - 7dfdd16
     - sign-off timing groups on the layout of r09
     - +47.8
     - 0
     - +3.2
     - not read
     - not run
     - 107,924 routed
     - not read
     - `timing groups <r10_timing_groups.rst>`_
   * - r11
     - 145e9c1 with a patch
     - bench only, command-queue order trial (not taken)
     - not run
     - not run
     - not run
     - not run
     - not run
     - queue +1,446 (alone)
     - not read
     - `schedule trial <r11_schedule_trial.rst>`_
   * - r12
     - ae314a5
     - whole recorded sign-off run on the layout of r09
     - +47.8
     - 0
     - +3.2
     - not read
     - 0
     - 83,490 synthesized
     - 16,867
     - `recorded sign-off <r12_signoff.rst>`_
   * - r13
     - d179762
     - testbench crossing checks, twelve runs on the RTL
     - not run
     - not run
     - not run
     - not run
     - not run
     - not read
     - not read
     - `crossing checks <r13_crossing_checks.rst>`_
   * - r14
     - 6ec27ad
     - bench, mutants and gate-level simulation with the new tests
     - not run
     - not run
     - not run
     - not run
     - not run
     - not read
     - not read
     - `mutant tests <r14_mutant_tests.rst>`_
   * - r15
     - d8d1c88
     - page-policy trial on the bench at 12 and 64 entries, placement
     - +40.1 (placement)
     - not read
     - not read
     - not read
     - not run
     - 91,059 synthesized
     - not read
     - `page policy <r15_page_policy.rst>`_
   * - r16
     - 7ad070d
     - drain trial on the bench at 12 and 64 entries, synthesis
     - +1 (estimate)
     - not read
     - not run
     - not run
     - not run
     - 85,386 synthesized
     - not read
     - `drain <r16_drain.rst>`_
   * - r17
     - 7ad070d
     - residency trial on the bench at 12 and 64 entries
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - `residency <r17_residency.rst>`_
   * - r18
     - 546104f
     - residency check of every write, bench and power-up states
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - `residency check <r18_residency_check.rst>`_
   * - r19
     - 5044a7e
     - timed simulation of the divided edges on the routed layout at SS and FF
     - not run
     - not run
     - not run
     - not run
     - not run
     - not read
     - not read
     - `divided edges <r19_divided_edges.rst>`_
   * - r20
     - d40f071
     - refresh and drain change on the bench at 12 and 64 entries, placement
     - +39.8 (placement)
     - not read
     - not read
     - not read
     - not run
     - 91,485 synthesized
     - not read
     - `refresh and drain <r20_refresh_drain.rst>`_
   * - r21
     - 721b466
     - auto-mark forward, scrub bench case
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - `auto-mark race <r21_scrub_race.rst>`_
   * - r22
     - b4a6263
     - synthesis to GDS of the changed RTL at the frozen outline, timed edge simulation
     - +50.1
     - 0
     - +7.1 (FF)
     - 15 (free tracks)
     - 0
     - 91,481 synthesized / 117,067 routed
     - 18,228 (cells and taps)
     - `layout of the changed RTL <r22_layout.rst>`_
   * - r23
     - 2eba9b8
     - whole recorded sign-off from a clean checkout, release 1.0: SIGNOFF OPEN (24 groups pass, 5 open on listed rows)
     - +59.6
     - 0
     - +1.8 (shift, FF)
     - not read
     - 0
     - 91,459 (sign-off count)
     - 18,024
     - `release 1.0 <release_1.0.rst>`_, `r23 excerpt <r23_signoff.txt>`_
   * - r24
     - 1755788
     - bank admission rule, rate limit and scrub hold in the RTL; synthesis to GDS at the frozen outline, slew repaired again after the ECO's legalization; timed edge simulation
     - +54.5
     - 0
     - +6.0 (shift, FF)
     - 22 (free tracks)
     - 0
     - 94,039 synthesized / 120,420 routed
     - 18,538 (cells and taps)
     - `bank admission <r24_bank_admission.rst>`_, `layout summary <r24_layout_summary.txt>`_, `worst paths <r24_worst_paths.txt>`_, `edge simulation <r24_edge_sim.txt>`_
   * - r25
     - 0c97b6e
     - whole recorded sign-off from a clean checkout, release 1.1: SIGNOFF OPEN (28 groups pass, goals open on the listed partial-write interval)
     - +61.7
     - 0
     - +4.9 (shift, FF)
     - not read
     - 0
     - 94,017 (sign-off count)
     - 18,335
     - `release 1.1 <release_1.1.rst>`_, `r25 excerpt <r25_signoff.txt>`_
   * - r26
     - 0c97b6e
     - area of the r24 layout by unit and by flow step, against r09 rebuilt at 7dfdd16; no design change
     - not read
     - not read
     - not read
     - not read
     - not read
     - 94,039 synthesized / 120,420 routed
     - 17,203 placed, 18,538 routed (cells and taps)
     - `area breakdown <r26_area_breakdown.rst>`_
   * - r27
     - bebfc19
     - GDS from synthesis in the fixed outline: SRAM clock buffers beside their leaves, the flow timed on the sign-off extraction with port references per corner, synthesis at high effort
     - +49.2 (sign-off +49.2)
     - 0
     - +6.1 (shift, FF, sign-off)
     - 9
     - 0
     - 91,330 synthesized / 120,156 routed
     - 17,107 placed, 18,592 routed (cells and taps)
     - `clock, hold and area <r27_clock_hold_area.rst>`_, `r27 hold ends <r27_hold_compare.txt>`_, `r27 summary <r27_layout_summary.txt>`_, `r27 paths <r27_worst_paths.txt>`_, `r27 edges <r27_edge_sim.txt>`_
   * - r28
     - b3e4233
     - whole recorded sign-off from a clean checkout of the first candidate for release 1.2, superseded by r32: SIGNOFF OPEN (28 groups pass, goals open on the listed partial-write interval)
     - +49.2
     - 0
     - +6.1 (shift, FF)
     - not read
     - 0
     - 91,308 (sign-off count)
     - 18,389
     - `r28 excerpt <r28_signoff.txt>`_
   * - r29
     - b3e4233
     - DRC of the sign-off command with further seeds on the layouts of r27 and r24, until every window that the command draws was checked
     - not read
     - not read
     - not read
     - not read
     - 0
     - not read
     - not read
     - `DRC windows <r29_drc_windows.rst>`_
   * - r30
     - d2c9255
     - flow from placement with the scan chains stitched again by clock leaf after the tree, and the limits of the test_mode nets repaired; slack spent on area at placement and after routing tried, not taken
     - +52.0 (sign-off +60.9)
     - 0
     - +5.2 (shift, FF, sign-off)
     - 12
     - 0
     - 91,330 synthesized / 114,305 routed
     - 17,107 placed, 18,051 routed (cells and taps)
     - `scan order <r30_scan_order.rst>`_, `r30 summary <r30_layout_summary.txt>`_
   * - r31
     - 1285afe
     - flow from synthesis with the bank admission on stored pair bits (RTL), the layout of release 1.2
     - +54.9
     - 0
     - +6.7 (functional, FF, flow)
     - 10
     - 0
     - 88,694 synthesized / 110,803 routed
     - 16,705 placed, 17,764 routed (cells and taps)
     - `admission and area <r31_admission_area.rst>`_, `r31 paths <r31_worst_paths.txt>`_, `r31 summary <r31_layout_summary.txt>`_, `r31 edge simulation <r31_edge_sim.txt>`_
   * - r32
     - 2f0b492
     - whole recorded sign-off from a clean checkout, release 1.2: SIGNOFF OPEN (28 groups pass, goals open on the listed partial-write interval)
     - +59.8
     - 0
     - +6.6 (shift, FF)
     - not read
     - 0
     - 88,672 (sign-off count)
     - 17,561
     - `release 1.2 <release_1.2.rst>`_, `r32 excerpt <r32_signoff.txt>`_, `hold compare <r32_hold_compare.txt>`_
   * - r33
     - 2f0b492
     - DRC of the sign-off command with further seeds on the layout of r31
     - not read
     - not read
     - not read
     - not read
     - 0
     - not read
     - not read
     - `r33 DRC windows <r33_drc_windows.rst>`_
   * - r34
     - 54481cc
     - reading of the RTL against the schedule on the layout of r31, stage slacks at SS: 1,881 flops not needed, 67.1% placed without them
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - 16,705 placed (r31)
     - `register inventory <r34_register_inventory.rst>`_
   * - r35
     - 4a2e5cf
     - own bench at the range limits of the timing registers, RTL of release 1.2: t_wrlat 3 and 34 fail (listed), the other limits pass
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - `range limits <r35_range_limits.rst>`_
   * - r36
     - feceac6
     - port reference registers as sign-off picks them and 3 ps of hold uncertainty, timed again on the layout of r31
     - not read
     - not read
     - +3.7 (flow, FF)
     - not read
     - not read
     - not read
     - not read
     - `port references <r36_port_reference.rst>`_
   * - r37
     - 48917b9
     - line registers taken out, placement of each change, global-route trials
     - +18.6 (placement)
     - 0
     - not read
     - 3 to 26 (trials)
     - not run
     - 87,197 synthesized
     - 67.4% placed
     - `line registers <r37_line_registers.rst>`_
   * - r38
     - 7c4b99f
     - flow from synthesis without the two line registers, with sign-off's port reference registers, 3 ps of hold uncertainty, density 0.70 and the second limit repair in the ECO, the layout of release 1.3
     - +49.2
     - 0
     - +4.4 (shift, FF, flow with its 3 ps)
     - 11 (listed)
     - 0
     - 87,197 synthesized / 109,808 routed
     - 16,272 placed, 17,436 routed (cells and taps)
     - `layout <r38_layout.rst>`_, `r38 paths <r38_worst_paths.txt>`_, `r38 summary <r38_layout_summary.txt>`_, `r38 edge simulation <r38_edge_sim.txt>`_, `registers by unit <r38_register_units.txt>`_
   * - r39
     - 95b0f41
     - whole recorded sign-off from a clean checkout, release 1.3: SIGNOFF OPEN (28 groups pass, goals open on the listed partial-write interval)
     - +46.3
     - 0
     - +6.1 (shift, FF)
     - not read
     - 0
     - 87,175 (sign-off count)
     - 17,233
     - `release 1.3 <release_1.3.rst>`_, `r39 excerpt <r39_signoff.txt>`_, `r39 hold compare <r39_hold_compare.txt>`_
   * - r40
     - 95b0f41
     - DRC of the sign-off command with the 29 further seeds of r33 on the layout of r38
     - not read
     - not read
     - not read
     - not read
     - 0
     - not read
     - not read
     - `r40 DRC windows <r40_drc_windows.rst>`_
   * - r41
     - 3a3f1b5
     - RTL: eight port faults mended, each with a test that fails on release 1.3; sign-off bench, port runs, range-limit bench, crossing checks, admission proof
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - `r41 port faults <r41_port_faults.rst>`_
   * - r42
     - 82830c0
     - layout from synthesis, flow of release 1.3: final GDS, views
     - +36.3
     - 0
     - +4.6 (shift, FF, flow with its 3 ps)
     - 11 (listed)
     - 0
     - 90,519 synthesized / 110,732 routed
     - 16,579 placed, 17,562 routed (cells and taps)
     - `r42 layout <r42_layout.rst>`_, `r42 paths <r42_worst_paths.txt>`_, `r42 summary <r42_layout_summary.txt>`_, `r42 edge simulation <r42_edge_sim.txt>`_
   * - r43
     - 82830c0
     - whole recorded sign-off from a clean checkout, release 1.4: SIGNOFF OPEN (28 groups pass, goals open on the listed partial-write interval)
     - +36.6
     - 0
     - +6.5 (shift, FF)
     - not read
     - 0
     - 90,497 (sign-off count)
     - 17,358
     - `release 1.4 <release_1.4.rst>`_, `r43 excerpt <r43_signoff.txt>`_, `r43 hold compare <r43_hold_compare.txt>`_
   * - r44
     - b4eaffb
     - scrub wait bound (design review C25): flow from synthesis through GDS and the CI bench with coverage and mutants; not a release layout
     - +35.7
     - 0
     - +6.3 (shift, FF, flow with its 3 ps)
     - 10 (listed)
     - 0
     - not read
     - not read
     - `r44 scrub wait <r44_scrub_wait.rst>`_
   * - r45
     - d9a0207
     - bench only: merge hold dropped at a shut port and the refresh's view of the merge buffer (commit 9b6635a), workload seeds 1 to 5 at 12 entries and 1 to 3 at 64, full writes, the refresh start check against RTL without the view; no layout
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - `r45 drain and refresh <r45_drain_refresh.rst>`_
   * - r46
     - d9a0207
     - layout of commit 9b6635a from synthesis through GDS, views committed in b81e0eb; a sign-off run from a clean checkout was stopped after its first groups when the review of the change found a refresh fault; replaced by r47
     - +51.5 (flow)
     - 0
     - +4.9 (shift, FF, flow with its 3 ps)
     - 13 (listed)
     - not run
     - 111,980 (routed)
     - 17,695.8
     - `r46 layout <r46_layout.rst>`_
   * - r47
     - 3b8d0a4
     - candidate for release 1.5 (RTL of 6e83427): layout from synthesis in a clean clone, views committed, whole recorded sign-off run (SIGNOFF FAIL: clock-pin slew 61.0 ps at TT on 14 pins; goals open on the partial-write interval)
     - +44.7
     - 0
     - +7.3 (shift, FF, input host_req_data[50])
     - 5 (listed)
     - 0 (76 of 378 windows)
     - 91,089 (sign-off count)
     - 17,546
     - `r47 layout <r47_layout.rst>`_, `r47 candidate <r47_release_candidate.rst>`_, `r47 excerpt <r47_signoff.txt>`_
   * - r48
     - 5c5b4d8
     - release 1.5 (RTL of 43e5012, flow of 34e2442): host-reset idle mend, 616 registers taken out, leaf clusters of 40 um, TT clock-pin slew check, marker reroute in the ECO stage; layout from synthesis in a clean clone, views committed, whole recorded sign-off run (SIGNOFF OPEN on the partial-write interval); bench figures of the RTL
     - +67.8
     - 0
     - +6.8 (shift, FF, input host_req_data[117])
     - 7 (listed)
     - 0 (285 of 378 windows, release run and seeds 1 to 7)
     - 88,968 (sign-off count)
     - 17,134
     - `r48 layout <r48_layout.rst>`_, `release 1.5 <release_1.5.rst>`_, `r48 excerpt <r48_signoff.txt>`_, `r48 DRC map <r48_drc_map.txt>`_
