Runs
====

One row per run that reached a stage. Figures are func mode at the slow
corner unless a column says otherwise. Slack and TNS are in ps, area is
standard-cell area in um2 (the tool's design area less the 15,449 um2 of
the 14 macros), cells include the 14 macros.
A dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - stage reached
     - CANDIDATES
     - cells
     - area
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - record
   * - r01
     - 9193752 (working tree)
     - synthesis
     - 64
     - 90,840
     - 13,060
     - -127 (ideal)
     - -39,972
     - -
     - -
     - -
     - r01_first_synthesis.rst
   * - r01b
     - 2134381
     - synthesis
     - 48
     - 84,676
     - 12,050
     - -164 (ideal)
     - -59,393
     - -
     - -
     - -
     - r01_first_synthesis.rst
   * - r02
     - 9193752 (working tree)
     - global placement, legalised
     - 64
     - 90,840
     - 15,824
     - -81.3
     - -1,872
     - -
     - -
     - -
     - r02_trial_placement.rst
   * - r03
     - 964cedc
     - routed, GDS
     - 48
     - 96,264 (+14 macros)
     - 15,050
     - flow estimate
     - 0
     - 0 (both corners)
     - no hard overflow
     - 0
     - r03_first_route_and_signoff.rst
   * - r04
     - f87a48a
     - routed, GDS
     - 48
     - 93,285 (+14 macros)
     - 14,881
     - +37.9 (sign-off, r05)
     - 0
     - +6.5 (FF)
     - 98 edges over adjusted capacity, none full
     - 0
     - r04_reset_bypass_and_second_layout.rst
   * - r05
     - f87a48a
     - whole sign-off run on r04
     - 48
     - 93,285 (+14 macros)
     - 14,881
     - +37.9
     - 0
     - +6.5 (FF)
     - -
     - 0
     - r05_whole_signoff.rst
   * - r06
     - bd77c33 (RTL of f87a48a)
     - routed, GDS
     - 48
     - 92,224 (+14 macros)
     - 14,880
     - +24.1 (sign-off, r07)
     - 0
     - +5.7 (FF)
     - 72 edges over adjusted capacity, none full
     - 0
     - r06_dense_grid_and_scan_budgets.rst
   * - r07
     - bd77c33
     - make signoff from a clean checkout, whole sign-off run on r06
     - 48
     - 92,224 (+14 macros)
     - 14,880
     - +24.1
     - 0
     - +5.7 (FF)
     - -
     - 0
     - r07_clean_make_signoff.rst
   * - r08
     - 24624bc
     - make signoff from a clean checkout, SIGNOFF PASS
     - 48
     - 92,224 (+14 macros)
     - 14,880
     - +24.1
     - 0
     - +5.7 (FF)
     - -
     - 0
     - r08_clean_make_signoff_pass.rst
   * - r09
     - 218b8b8, 51290f3
     - bench, coverage, mutants and gate-level runs with two new bench cases
     - 48
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - r09_mutant_survivors.rst
   * - r10
     - 4cf1da0
     - make signoff from a clean checkout, SIGNOFF PASS
     - 48
     - 92,224 (+14 macros)
     - 14,880
     - +24.1
     - 0
     - +5.7 (FF)
     - -
     - 0
     - r10_clean_make_signoff_head.rst
   * - r11a
     - 4cf1da0, fractional cells allowed (scratch)
     - floorplan refused (under 47% utilisation)
     - 48
     - 77,146 (synthesis)
     - 11,014
     - -
     - -
     - -
     - -
     - -
     - r11_size_attempts.rst
   * - r11b
     - 4cf1da0, clock gates inferred (scratch)
     - clock trees
     - 48
     - 84,068 (+14 macros)
     - -
     - +14.0 (flow estimate)
     - 0
     - +5.8 (FF)
     - -
     - -
     - r11_size_attempts.rst
   * - r12
     - 4cf1da0 RTL, synthesis with clock gates (several settings)
     - synthesis
     - 48
     - 73,813 (synthesis, 441 gates)
     - -
     - -
     - -
     - -
     - -
     - -
     - r12_clock_gates.rst
   * - r13a
     - 03ade9b RTL and synthesis, gates as synthesised (working tree)
     - final
     - 48
     - 89,601 (+14 macros)
     - -
     - +11.6 (flow, extracted)
     - 0
     - +7.8 (FF, flow)
     - -
     - 0
     - r13_clock_gated_layout.rst
   * - r13b
     - as r13a, gates copied by location (working tree)
     - final
     - 48
     - 90,262 (+14 macros)
     - -
     - +23.4 (flow, extracted)
     - 0
     - +7.4 (FF, flow)
     - -
     - 0
     - r13_clock_gated_layout.rst
   * - r13c
     - 0026a4f
     - final, sign-off slack, electrical, power, IR, equivalence, crossings
     - 48
     - 89,879 (+14 macros)
     - 14,946
     - +35.8
     - 0
     - +7.0 (FF)
     - -
     - 0
     - r13_clock_gated_layout.rst
   * - r14
     - 2d0064f
     - make signoff from a clean checkout, SIGNOFF PASS; project checks then
       found to run without wires, run stopped
     - 48
     - 89,879 (+14 macros)
     - 14,946
     - +35.8
     - 0
     - +7.0 (FF)
     - -
     - 0
     - r14_clean_make_signoff_r13c.rst
   * - r15
     - 4920021
     - make signoff from a clean checkout, SIGNOFF PASS
     - 48
     - 90,262 (+14 macros)
     - 15,060
     - +26.0
     - 0
     - +7.0 (FF)
     - -
     - 0
     - r15_clean_make_signoff.rst
   * - r16
     - d820cda
     - make signoff from a clean checkout, SIGNOFF PASS, release 1.0
     - 48
     - 90,262 (+14 macros)
     - 15,060
     - +26.0
     - 0
     - +7.0 (FF)
     - -
     - 0
     - r16_release_1_0.rst
   * - r17
     - d820cda
     - signoff run --release on r16's build, SIGNOFF PASS
     - 48
     - 90,262 (+14 macros)
     - 15,060
     - +26.0
     - 0
     - +7.0 (FF)
     - -
     - 0
     - r16_release_1_0.rst
   * - r19
     - 757ec84 to 1bec7eb (RTL of d820cda)
     - final, sign-off slack
     - 48
     - 85,943 (+14 macros)
     - 14,679
     - +21.0 (flow)
     - 0
     - +5.9 (FF, flow)
     - 91 edges over adjusted capacity, none full
     - 0
     - r19_chain_order.rst
   * - r18
     - d820cda (r16 layout)
     - power in use of the r16 layout
     - 48
     - 90,262 (+14 macros)
     - 15,060
     - -
     - 0
     - -
     - -
     - -
     - r18_power_before.rst
   * - r20a
     - 381227b
     - final, sign-off stopped (electrical, clock slew)
     - 48
     - 74,379 (+14 macros)
     - 14,408
     - +32.2 (flow)
     - 0
     - +6.1 (FF, flow)
     - -
     - 0
     - r20_release_1_1_layout.rst
   * - r20b
     - 84c3c24
     - final (port buffer still missing)
     - 48
     - -
     - -
     - +20.1 (flow)
     - 0
     - +6.5 (FF, flow)
     - -
     - 0
     - r20_release_1_1_layout.rst
   * - r20c
     - 776976e
     - final (gates far from their flops)
     - 48
     - -
     - -
     - +20.6 (flow)
     - 0
     - +5.8 (FF, flow)
     - -
     - 0
     - r20_release_1_1_layout.rst
   * - r20d
     - 2174862
     - global routing stopped (GRT-0080)
     - 48
     - -
     - -
     - -
     - 0
     - -
     - -
     - -
     - r20_release_1_1_layout.rst
   * - r20e
     - 3776eaf
     - global routing stopped (GRT-0080)
     - 48
     - -
     - -
     - -
     - 0
     - -
     - -
     - -
     - r20_release_1_1_layout.rst
   * - r20f
     - ac35530
     - final, whole sign-off
     - 48
     - 74,604 (+14 macros)
     - 14,414
     - +29.2 (flow)
     - 0
     - +7.0 (FF, flow)
     - 51 edges over adjusted capacity, none full
     - 0
     - r20_release_1_1_layout.rst
   * - r21a
     - de4ff0e
     - make signoff, sign-off stopped (crossings: chains ending on ring flops)
     - 48
     - -
     - -
     - +21.5 (flow)
     - 0
     - +5.5 (FF, flow)
     - -
     - 0
     - r21_release_1_1_signoff.rst
   * - r21b
     - 58c34fb
     - make signoff, SIGNOFF PASS; check_lef_abstract failed
     - 48
     - 77,002 (+14 macros)
     - 14,682
     - +86.8 (flow)
     - 0
     - +5.8 (FF, flow)
     - 135 edges over adjusted capacity, none full
     - 0
     - r21_release_1_1_signoff.rst
   * - r21c
     - 58c34fb (r21b's build)
     - release run, stopped after 26 minutes
     - 48
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - r21_release_1_1_signoff.rst
   * - r21d
     - b64a601
     - make signoff, SIGNOFF PASS; check_clock_slew failed at SS
     - 48
     - 76,859 (+14 macros)
     - 14,667
     - +76.0 (flow)
     - 0
     - +5.8 (FF, flow)
     - 136 edges over adjusted capacity, none full
     - 0
     - r21_release_1_1_signoff.rst
   * - r21e
     - 3090c1a (r21d's routed database)
     - ECO stage only, scratch build; check_clock_slew in func
     - 48
     - -
     - -
     - +75.5 (flow)
     - 0
     - +5.8 (FF, flow)
     - -
     - -
     - r21_release_1_1_signoff.rst
   * - r22a
     - 4ee5fae
     - make signoff, SIGNOFF PASS; every project check passed
     - 48
     - 76,859 (+14 macros)
     - 14,667
     - +75.5 (flow)
     - 0
     - +5.8 (FF, flow)
     - 136 edges over adjusted capacity, none full
     - 0
     - r22_release_1_1_signed_off.rst
   * - r22b
     - 4ee5fae (r22a's build)
     - release run, SIGNOFF PASS (record 18 of 18)
     - 48
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - r22_release_1_1_signed_off.rst
   * - r23a
     - 9674e8a
     - make equivalence-previous against d820cda and 4ee5fae: RTL proofs pass, netlists proof fails at the handshake registers
     - 48
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - r23_release_1_2_handshakes.rst
   * - r23b
     - 9674e8a
     - make signoff, SIGNOFF PASS; every project check passed
     - 48
     - 73,967 (+14 macros)
     - 14,458
     - +23.0 (flow)
     - 0
     - +6.2 (FF, flow)
     - 83 edges over adjusted capacity, none full
     - 0
     - r23_release_1_2_handshakes.rst
   * - r23c
     - 9674e8a (r23b's build)
     - release run, SIGNOFF PASS (record 18 of 18)
     - 48
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - r23_release_1_2_handshakes.rst
