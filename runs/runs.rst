Runs
====

One row for each layout run that decided something. Slack is at ss_100C_1v60 in
func mode (setup) and at ff_n40C_1v95 (hold), as the flow's own timer reports it
at the stage reached, unless the record says otherwise. Area is standard-cell area
without taps and macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (mm2)
     - Utilization
   * - `01 <01_trial_placement.rst>`_ first outline
     - 9c029ac (plan's outline)
     - detailed placement
     - +1.34
     - 0
     - not repaired
     - not routed
     - not routed
     - 0.556
     - 47.51%
   * - `01 <01_trial_placement.rst>`_ grown outline
     - a47757c
     - detailed placement
     - +0.94
     - 0
     - not repaired
     - not routed
     - not routed
     - 0.554
     - 45.36%
   * - `02 <02_first_clock_tree.rst>`_ first tree and route
     - 6119a0b (RTL)
     - GDS, sign-off subset
     - +1.33
     - 0
     - +0.086
     - 669
     - 398 (notch pins)
     - 0.589
     - 41.30% (sign-off)
   * - `03 <03_clock_window.rst>`_ 03a, extraction-rule estimates
     - 6119a0b (RTL)
     - GDS
     - +0.71 (flow)
     - 0
     - +0.15 (flow)
     - 89
     - 398 (notch pins)
     - not measured
     - not measured
   * - `03 <03_clock_window.rst>`_ 03b, four flops a gate, repair on routed tree
     - 6119a0b (RTL)
     - GDS
     - +0.06 (flow)
     - 0
     - +0.15 (flow)
     - 311
     - 398 (notch pins)
     - not measured
     - not measured
   * - `03 <03_clock_window.rst>`_ 03c, reorder buffer channels blocked
     - 6119a0b (RTL)
     - GDS
     - +0.03 (flow)
     - 0
     - +0.15 (flow)
     - 174
     - 398 (notch pins)
     - not measured
     - not measured
   * - `03 <03_clock_window.rst>`_ 03f, cells of size 4 and up
     - 6119a0b (RTL)
     - GDS
     - +0.01 (flow)
     - 0
     - +0.15 (flow)
     - 44
     - 398 (notch pins)
     - not measured
     - not measured
   * - `03 <03_clock_window.rst>`_ 03g, root aimed at 3.35 ns
     - 6119a0b (RTL)
     - GDS
     - +0.16 (flow)
     - 0
     - +0.15 (flow)
     - 172
     - 398 (notch pins)
     - not measured
     - not measured
   * - `04 <04_routing_reserve.rst>`_ reserve 0.25 on met1 and met2
     - a407cf1 (RTL)
     - GDS
     - +0.04 (flow)
     - 0
     - +0.15 (flow)
     - 1
     - 398 (notch pins)
     - not measured
     - not measured
   * - `05 <05_routed_base.rst>`_ clean build
     - a407cf1 (RTL)
     - GDS, sign-off subset
     - +1.25
     - 0
     - +0.111
     - 1
     - 398 (notch pins)
     - 0.594
     - 45.70% (placement check), 41.37% (sign-off)
   * - `06 <06_signoff.rst>`_ whole sign-off
     - ccbe6b0
     - sign-off, SIGNOFF PASS
     - +1.255
     - 0
     - +0.111
     - 1
     - 0 (sign-off)
     - 0.594
     - 45.9% (notched core), 41.4% (sign-off)
   * - `07 <07_clock_tree_reading.rst>`_ base tree read, gates apart
     - 0674a4e (flow), a407cf1 (RTL)
     - GDS
     - +1.29 (flow)
     - 0
     - +0.11 (flow)
     - 1
     - 398 (notch pins)
     - not measured
     - not measured
   * - `08 <08_inverter_tree.rst>`_ inverter trunk, root aimed at 3.28 ns
     - 8c6951b, a407cf1 (RTL)
     - GDS, sign-off subset
     - +1.596
     - 0
     - +0.107
     - 1
     - 398 (notch pins)
     - 0.592
     - 45.70% (placement check)
   * - `09 <09_tag_release_rtl.rst>`_ RTL 2665cdd, tree of run 05
     - b0103a8 (flow)
     - GDS
     - +1.48 (flow)
     - 0
     - +0.10 (flow)
     - 53
     - 398 (notch pins)
     - 0.596
     - not measured
   * - `09 <09_tag_release_rtl.rst>`_ RTL 2665cdd, tree of run 08
     - b0103a8 (flow)
     - GDS
     - +1.40 (flow)
     - 0
     - +0.11 (flow)
     - 54
     - 398 (notch pins)
     - 0.595
     - not measured
   * - `10 <10_views_and_notch_pins.rst>`_ views and notch pins
     - feaabd7
     - GDS, views of both revisions
     - +1.150 (view sessions)
     - 0
     - +0.108
     - 1
     - 398 (router), 0 (notch pin check)
     - 0.594
     - not measured
   * - `11 <11_base_closure.rst>`_ tag naming RTL, root delay on routed wires
     - 19b57d0
     - sign-off, SIGNOFF PASS
     - +1.262
     - 0
     - +0.119
     - 36
     - 0 (sign-off)
     - 0.598
     - not measured
   * - `13 <13_revb_first_eco.rst>`_ revision B, first ECO (repair of every end)
     - RTL a407cf1 base
     - global routing of the ECO
     - +1.425 (global routes)
     - 0
     - met
     - not recorded
     - not routed
     - not measured
     - not measured
   * - `14 <14_revb_signoff_subset.rst>`_ revision B to GDS, repair only on a miss
     - RTL a407cf1 base
     - GDS, sign-off subset
     - +1.119
     - 0
     - +0.112
     - not recorded
     - 398 (notch pins)
     - 0.596
     - not measured
   * - `15 <15_revb_new_base.rst>`_ revision B on the tag release RTL
     - d6b89d4
     - GDS, sign-off subset
     - +0.361
     - 0
     - +0.099
     - not recorded
     - 398 (notch pins)
     - 0.597
     - not measured
   * - `16 <16_revb_tag_limit_base.rst>`_ revision B on tags outstanding from AR
     - 89970cf
     - GDS, sign-off subset
     - +0.255
     - 0
     - +0.121
     - not recorded
     - 398 (notch pins)
     - 0.602
     - not measured
   * - `17 <17_revb_final_base.rst>`_ revision B on the closed base, setup repaired after routing
     - 627d428
     - GDS, sign-off subset
     - +0.046
     - 0
     - +0.120
     - 0
     - 398 (notch pins), 0 (sign-off)
     - 0.600
     - 41.44% (sign-off)
   * - `18 <18_signoff_both.rst>`_ make signoff, base
     - d1a0065
     - sign-off, SIGNOFF PASS
     - +1.262
     - 0
     - +0.119
     - 36
     - 0 (sign-off)
     - 0.598
     - 45.76% (floorplan check), 41.42% (sign-off)
   * - `18 <18_signoff_both.rst>`_ make signoff, revision B
     - d1a0065
     - sign-off, SIGNOFF FAIL (record only)
     - +0.046
     - 0
     - +0.120
     - not recorded
     - 0 (sign-off)
     - 0.600
     - 41.44% (sign-off)
   * - `19 <19_release.rst>`_ release, base
     - d1a0065 layout
     - sign-off --release, SIGNOFF PASS
     - +1.262
     - 0
     - +0.119
     - 36
     - 0 (sign-off)
     - 0.598
     - 41.42% (sign-off)
   * - `19 <19_release.rst>`_ release, revision B
     - d1a0065 layout, 648e463 record
     - sign-off --release, SIGNOFF PASS
     - +0.046
     - 0
     - +0.120
     - not recorded
     - 0 (sign-off)
     - 0.600
     - 41.44% (sign-off)
   * - `20 <20_model_check.rst>`_ Liberty models against flat timing, both revisions
     - 79aa01c, release 1.0 views
     - model check, every corner passes
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
   * - `21 <21_revb_decomposition.rst>`_ revision B, cone decomposed on the tag release
     - 6a55be0
     - final report; sign-off of the same layout
     - +0.177 (+0.253 sign-off)
     - 0
     - +0.032 (both modes); +0.119 sign-off
     - not recorded
     - 0 (sign-off)
     - 0.602
     - 41.46% (sign-off)
   * - `22 <22_release_1_1.rst>`_ make signoff and release, base
     - eed63a3
     - sign-off and --release, SIGNOFF PASS
     - +1.262
     - 0
     - +0.119
     - not recorded
     - 0 (sign-off)
     - 0.598
     - 41.42% (sign-off)
   * - `22 <22_release_1_1.rst>`_ make signoff and release, revision B
     - eed63a3
     - sign-off and --release, SIGNOFF PASS
     - +0.253
     - 0
     - +0.119
     - not recorded
     - 0 (sign-off)
     - 0.602
     - 41.46% (sign-off)
   * - `23 <23_spare_pool.rst>`_ spare pool, base
     - c622b9c
     - sign-off, SIGNOFF PASS
     - +1.419
     - 0
     - +0.113
     - 34 edges over the reserve, free tracks
     - 0 (sign-off)
     - 0.605
     - 45.89% (floorplan check)
   * - `23 <23_spare_pool.rst>`_ spare pool, revision B
     - c622b9c
     - sign-off, SIGNOFF PASS
     - +0.195
     - 0
     - +0.111
     - not recorded
     - 0 (sign-off)
     - 0.608
     - base placement
   * - `24 <24_release_1_2.rst>`_ make signoff and release, base
     - c622b9c
     - sign-off and --release, SIGNOFF PASS
     - +1.419
     - 0
     - +0.113
     - 34 edges over the reserve, free tracks
     - 0 (sign-off)
     - 0.605
     - 45.89% (floorplan check)
   * - `24 <24_release_1_2.rst>`_ make signoff and release, revision B
     - c622b9c
     - sign-off, SIGNOFF PASS; --release SIGNOFF PASS
     - +0.195
     - 0
     - +0.111
     - not recorded
     - 0 (sign-off)
     - 0.608
     - base placement
   * - `25 <25_metal_fix.rst>`_ metal fix on release 1.2, base
     - 69d9b41
     - GDS (fix in metal)
     - +0.405 (flow); +0.772 (sign-off)
     - 0
     - +0.017 (flow); +0.113 (sign-off)
     - not routed again (the fix's nets only)
     - 398 (notch pins)
     - 0.605
     - 46.07% (final layout)
   * - `25 <25_metal_fix.rst>`_ metal fix on release 1.2, revision B
     - 69d9b41
     - GDS (fix in metal)
     - +0.202 (flow); +0.195 (sign-off)
     - 0
     - +0.017 (flow); +0.111 (sign-off)
     - not routed again (the fix's nets only)
     - 398 (notch pins)
     - 0.608
     - base placement
   * - `26 <26_release_1_3.rst>`_ make signoff and release, base
     - fe56ec2
     - sign-off, SIGNOFF PASS; --release SIGNOFF PASS
     - +0.772
     - 0
     - +0.113
     - not routed again (the fix's nets only)
     - 0 (sign-off)
     - 0.605
     - 46.07% (final layout)
   * - `26 <26_release_1_3.rst>`_ make signoff and release, revision B
     - fe56ec2
     - sign-off, SIGNOFF PASS; --release SIGNOFF PASS
     - +0.195
     - 0
     - +0.111
     - not routed again (the fix's nets only)
     - 0 (sign-off)
     - 0.608
     - base placement
   * - `27 <27_power_breakdown.rst>`_ power breakdown of release 1.3
     - c41ffd7
     - no layout (release 1.3's sign-off run read again)
     - 
     - 
     - 
     - 
     - 
     - 0.605
     - 46.07% (release 1.3)
   * - `28 <28_respin.rst>`_ gated RTL, slew-sized gate copies, base
     - c039a3a
     - GDS, sign-off subset
     - +1.110 (sign-off)
     - 0
     - +0.082 (sign-off)
     - not measured
     - not run
     - not measured
     - not measured
   * - `28 <28_respin.rst>`_ base repaired on revision B's budgets, base
     - 1db6697
     - GDS, sign-off subset
     - +0.949 (sign-off)
     - 0
     - +0.078 (sign-off)
     - 0 at the west mouth (make congestion)
     - not run
     - 0.560
     - 45.44%
   * - `28 <28_respin.rst>`_ base repaired on revision B's budgets, revision B
     - 1db6697
     - GDS, sign-off subset
     - +0.399 (sign-off)
     - 0
     - +0.079 (sign-off)
     - 0 at the west mouth (make congestion)
     - not run
     - not measured
     - base placement
   * - `29 <29_release_2_0.rst>`_ make signoff and release, base
     - 4df3091
     - sign-off, SIGNOFF PASS; --release SIGNOFF PASS
     - +0.681
     - 0
     - +0.118
     - 0 at the west mouth (4 edges elsewhere)
     - 0 (sign-off)
     - 0.564
     - 45.50% (final layout)
   * - `29 <29_release_2_0.rst>`_ make signoff and release, revision B
     - 4df3091
     - sign-off, SIGNOFF PASS; --release SIGNOFF PASS
     - +0.496
     - 0
     - +0.118
     - 0 at the west mouth (3 edges elsewhere)
     - 0 (sign-off)
     - 0.566
     - base placement
   * - `30 <30_proof_and_bench.rst>`_ release 1.3 against the gated RTL, bench
     - e755cb6
     - no layout (release 2.0's netlists)
     - 
     - 
     - 
     - 
     - 
     - 0.564
     - 45.50% (release 2.0)
   * - `31 <31_release_2_1.rst>`_ make signoff and release, base
     - e755cb6
     - sign-off, SIGNOFF PASS; --release SIGNOFF PASS
     - +0.681
     - 0
     - +0.118
     - 0 at the west mouth (4 edges elsewhere)
     - 0 (sign-off)
     - 0.564
     - 45.50% (final layout)
   * - `31 <31_release_2_1.rst>`_ make signoff and release, revision B
     - e755cb6
     - sign-off, SIGNOFF PASS; --release SIGNOFF PASS
     - +0.496
     - 0
     - +0.118
     - 0 at the west mouth (3 edges elsewhere)
     - 0 (sign-off)
     - 0.566
     - base placement
   * - `32 <32_grade_80.rst>`_ 80 MHz build, base
     - 6eba2f0
     - sign-off at 80 MHz, every check but record passed (no rows yet)
     - +1.155 at 12.5 ns; +1.655 at 13.333 ns (sign-off)
     - 0
     - +0.110 (sign-off)
     - not measured
     - 0 (sign-off)
     - 0.560
     - 45.45% (final layout)
   * - `32 <32_grade_80.rst>`_ 80 MHz build, revision B
     - 6eba2f0
     - sign-off at 80 MHz, every check but record passed (no rows yet)
     - +0.280 at 12.5 ns; +0.657 at 13.333 ns (sign-off)
     - 0
     - +0.110 (sign-off)
     - not measured
     - 0 (sign-off)
     - 0.560
     - base placement
   * - `33 <33_release_3_0.rst>`_ make signoff and release, base
     - 1f290a0
     - sign-off at both grades, SIGNOFF PASS; --release at 80 MHz SIGNOFF PASS
     - +1.155 at 12.5 ns; +1.655 at 13.333 ns
     - 0
     - +0.110
     - 0 at the west mouth (2 edges elsewhere)
     - 0 (sign-off)
     - 0.560
     - 45.45% (final layout)
   * - `33 <33_release_3_0.rst>`_ make signoff and release, revision B
     - 1f290a0
     - sign-off at both grades, SIGNOFF PASS; --release at 80 MHz SIGNOFF PASS
     - +0.280 at 12.5 ns; +0.657 at 13.333 ns
     - 0
     - +0.110
     - 1 at the west mouth (1 track)
     - 0 (sign-off)
     - 0.560
     - base placement
   * - `34 <34_rect_floorplan.rst>`_ derivative, layout A (WS3 in row 3)
     - uncommitted, before row D6
     - routed
     - +0.21 at 12.5 ns (flow)
     - 0
     - not read
     - 859 edges (global route)
     - 0
     - 0.552
     - 45.7% (placed)
   * - `34 <34_rect_floorplan.rst>`_ derivative, layout B
     - 485f5c9
     - sign-off at both grades with --record, SIGNOFF PASS
     - +0.730 at 13.333 ns; +0.353 at 12.5 ns
     - 0
     - +0.088
     - 21 edges (global route); 36 routed again, none in the north band
     - 0 (sign-off)
     - 0.568
     - 45.97% (final layout)
   * - `35 <35_release_4_0.rst>`_ make signoff and release, derivative
     - 2a6d1bb (11b45a4 at sign-off)
     - sign-off at both grades, SIGNOFF PASS; --release at both grades SIGNOFF PASS
     - +0.730 at 13.333 ns; +0.353 at 12.5 ns
     - 0
     - +0.088
     - 36 edges routed again, none in the north band
     - 0 (sign-off)
     - 0.568
     - 45.97% (final layout)
   * - `35 <35_release_4_0.rst>`_ make signoff, base and revision B
     - 2a6d1bb (11b45a4 at sign-off)
     - sign-off at both grades, SIGNOFF PASS; layouts identical to run 33
     - as run 33
     - 0
     - +0.110
     - as run 33
     - 0 (sign-off)
     - 0.560
     - as run 33
   * - `36 <36_port_defects.rst>`_ first layout of the mended RTL, base
     - 1231824
     - routing, stopped in the antenna stage (one SRAM pin still violated)
     - not reached
     - 
     - 
     - not reached
     - not reached
     - not measured
     - not measured
   * - `36 <36_port_defects.rst>`_ derivative, mended RTL before the check change
     - 1231824
     - GDS; sign-off slack alone at 12.5 ns
     - -0.007 at 12.5 ns (sign-off); +0.09 (flow)
     - 
     - +0.124 (sign-off)
     - not measured
     - 0 (router)
     - not measured
     - not measured
   * - `36 <36_port_defects.rst>`_ trial of the final RTL, three layouts
     - c2bb93f
     - GDS; sign-off slack alone at 12.5 ns
     - +0.750 base, +0.228 revision B, +0.102 derivative, at 12.5 ns (sign-off)
     - 0
     - +0.113, +0.113, +0.121 (sign-off)
     - not measured
     - 0 (router)
     - not measured
     - not measured
   * - `37 <37_release_5_0.rst>`_ first make signoff
     - da83a7c (97ab359 before the bench)
     - stopped at the derivative's clock tree check (mean insertion 3.404 ns)
     - as run 36's trial
     - 0
     - as run 36's trial
     - not measured
     - 0 (router)
     - 0.626 base
     - 46.35% base
   * - `37 <37_release_5_0.rst>`_ make signoff, base and revision B
     - d5c8ed6 (086d3f0 at sign-off)
     - sign-off at both grades, SIGNOFF PASS
     - +1.583, +0.605 at 13.333 ns; +0.750, +0.228 at 12.5 ns
     - 0
     - +0.113
     - 8 and 9 edges routed again, 0 at the west mouth
     - 0 (sign-off)
     - 0.626, 0.629
     - 46.35%
   * - `37 <37_release_5_0.rst>`_ make signoff, derivative
     - d5c8ed6 (086d3f0 at sign-off)
     - sign-off at both grades, SIGNOFF PASS; utilization missed (own check, listed)
     - +0.468 at 13.333 ns; +0.091 at 12.5 ns
     - 0
     - +0.121
     - 5 edges routed again, none in the north band
     - 0 (sign-off)
     - 0.630
     - 46.61% placed, 46.82% final (missed)
   * - `38 <38_release_5_1.rst>`_ release run, base and revision B
     - f998cf4 (5e88244 at sign-off)
     - sign-off at both grades
     - +1.305, +0.607 at 13.333 ns; +0.472, +0.230 at 12.5 ns
     - 0
     - +0.113
     - 3 and 2 edges routed again, 0 at the west mouth
     - 0 (sign-off)
     - 0.630, 0.633
     - 46.40%
   * - `38 <38_release_5_1.rst>`_ release run, derivative
     - f998cf4 (5e88244 at sign-off)
     - sign-off at both grades; utilization missed (own check, listed)
     - +0.453 at 13.333 ns; +0.076 at 12.5 ns
     - 0
     - +0.099
     - 7 edges routed again, none in the north band
     - 0 (sign-off)
     - 0.630
     - 46.84% final (missed)
