Runs
====

Each row is one run of the flow or of the sign-off command on the full design. Slack figures are at the slow
corner, from ``signoff`` after routing and, in parentheses, from the flow's own timing at placement. Overflow is the global router's, DRC the detailed router's violation count after its last pass.
A dash means the run did not reach that stage.

.. csv-table::
   :header: run, what changed, stage, WNS (ns), TNS (ns), hold (ns), overflow, DRC, area (um2), RTL

   r01, first placement of the real RTL, placement, -6.50, -143.18, -0.68, \-, \-, "2,940,320", a44651b
   r02, "sequencer look-ahead, repair and tree hooks, first route", GDS, -0.169, -0.70, -0.130, 0, 0, "3,127,454", e23d174
   r03, "skipped-pulse code index, more repair margin", GDS (placed), -0.055 (+0.07), -0.061 (0.00), -0.217 (-0.55), 0, 0, "3,125,922", 96e946e
   r04, "DR8, DR12 and DR13 timing on the r03 database", analysis, "DR12 +0.184, A1 -3.748", \-, DR8 -0.306, \-, \-, \-, 96e946e
   r05, "SRAM clock advance, shared ties, spare clock buffers", GDS, +0.165, 0.00, -0.057, 0, 0, "3,081,676", 96e946e
   r06, "A1 cluster, DUMPS increment, 52% outline, hold ECO; whole sign-off", GDS (ECO), +0.221, 0.00, +0.036, 0, 0, "3,095,364", 4eb481a
   r07, "A1 budget in the flow at 4.9 ns (not kept)", GDS, "+0.423, ECO script", \-, \-, 0, 0, \-, 4eb481a
   r08, "A1 cluster at the TREADY port, sized kept cells, strung buffers removed", global route (stopped), "A1 -0.665 at GRT", \-, \-, 0, \-, \-, 4eb481a
   r09, "r08 and the A1 fan-out placed along its paths", GDS, "A1 +0.205 (registers -0.273)", \-, \-, 0, 0, \-, 4eb481a
   r10, "r09 refined; hold repair one corner a session", GDS, "A1 +0.095", \-, \-, 0, 0, \-, 4eb481a
   r11, "r10 refined; hold ECO by mode and corner; A0 base, A1 respin, both releases", GDS (ECO and A1), +0.286, 0.00, +0.025, 0, 0, "3,090,677", 4eb481a
   r11 (1.0.1), "make signoff with the release bars from a clean checkout of 965e4ae", GDS (ECO and A1), +0.286, 0.00, +0.025, 0, 0, "3,090,677", 4eb481a
   B0 tree on r11, "B0's tree rules on A0's placed database", clock tree, (-0.778), (-2.764), (+0.100), \-, \-, \-, 4eb481a
   b0_r01, "stepping B0: gated data registers, smaller tree, its own flow", GDS (ECO), +0.485, 0.00, +0.040, 0, 0, "3,022,383", B0 patches of 48682f2
   r11 and b0_r01 (1.1), "make signoff with the release bars of A0, A1 and B0 from a clean checkout of 50bce47", GDS (ECO and A1; B0 ECO), "+0.286; B0 +0.485", "0.00; 0.00", "+0.025; B0 +0.040", 0, 0, "3,090,677; B0 3,022,383", "4eb481a; B0 patches of 48682f2"
   c0_r01, "derivative C0 on 3,120 x 1,560 um, its clock balance, five trees", "GDS (ECO), sign-off without the release bars", +0.144, 0.00, "+0.021 (fast)", 0, 0, "3,021,249", B0 patches of 48682f2
   b0_r01 and c0_r01 (1.2 part one), "make signoff with the release bars of B0 and C0 from a clean checkout of 394f08b", GDS (ECO), "B0 +0.485; C0 +0.144", "0.00; 0.00", "B0 +0.040; C0 +0.021", 0, 0, "3,022,383; C0 3,021,249", B0 patches of 48682f2
   r11 (1.2 part two), "make signoff with the release bars of A0 and A1 from a clean checkout of 394f08b", GDS (ECO and A1), +0.286, 0.00, +0.025, 0, 0, "3,090,677", 4eb481a
   b0_r02, "B0 with the pairing limits (seventh patch); sign-off with the release bars on the working build", GDS (ECO), +0.274, 0.00, "+0.002 (fast)", 0, 0, "3,025,506", B0 patches of 70cb647
   c0_r02, "C0 with the pairing limits; sign-off with the release bars on the working build", GDS (ECO), +0.233, 0.00, "+0.011 (fast)", 0, 0, "3,025,401", B0 patches of 70cb647
   b0_r03, "B0 with the eighth patch; sign-off with the release bars on the working build", GDS (ECO), +0.634, 0.00, "+0.018 (fast)", 0, 0, "3,024,142", B0 patches of 608b56b
   c0_r03, "C0 with the eighth patch and its skew and setup ECO; sign-off with the release bars on the working build", GDS (skew ECO and ECO), +0.311, 0.00, "+0.030 (fast)", 0, 0, "3,023,265", B0 patches of 608b56b
   b0_r03 and c0_r03 (1.3 part one), "make signoff with the release bars of B0 and of C0 from clean checkouts of fc93709", GDS (ECO; C0 skew ECO and ECO), "B0 +0.634; C0 +0.311", "0.00; 0.00", "B0 +0.018; C0 +0.030", 0, 0, "3,024,142; C0 3,023,265", B0 patches of 608b56b
   r12, "antenna diodes at the macros, antenna pass in the hold ECO; A1 respin on it; sign-off with the release bars on the working build", GDS (ECO and A1), +0.266, 0.00, "+0.028 (shift, fast)", 0, 0, "3,100,971", 4eb481a
   b0_r04, "B0 with the antenna diodes and pass; sign-off with the release bars on the working build", GDS (ECO), +0.649, 0.00, "+0.012 (fast)", 0, 0, "3,034,386", B0 patches of 608b56b
   c0_r04, "C0 with the antenna diodes and pass; sign-off with the release bars on the working build", GDS (skew ECO and ECO), +0.267, 0.00, "+0.008 (fast)", 0, 0, "3,033,821", B0 patches of 608b56b

Area is the design area that OpenROAD reports (standard cells, spares and the nine macros, 2,377,284 um2 of
them). The records that follow give the cause and fix of each run.

Records: `r01 <r01_trial_placement.rst>`_, `r02 <r02_first_route.rst>`_, `r03 <r03_placement.rst>`_,
`r04 <r04_dr_timing.rst>`_, `r05 <r05_clock_advance.rst>`_, `r06 <r06_freeze.rst>`_, `r07 <r07_a1_budget.rst>`_,
`r08 to r11 <r08_a1_fanout.rst>`_, `r11 base and A1 <r11_a0_base.rst>`_, `r11 timing scripts on sign-off's libraries
<r11_timing_libraries.rst>`_, `release 1.0.1 <release_1_0_1.rst>`_, `release 1.1 <release_1_1.rst>`_, `B0's tree on A0 <b0_tree_a0.rst>`_,
`b0_r01 <b0_r01.rst>`_, `latch-up rules <latchup_r11.rst>`_, `B0 second mutant draw <b0_mutants_seed2.rst>`_, `c0_r01 <c0_r01.rst>`_, `extra rules on B0 <extra_rules_b0.rst>`_, `release 1.2 <release_1_2.rst>`_,
`extra rules on B0 and C0 <extra_rules_b0_c0.rst>`_, `b0_r02 and c0_r02 <b0_c0_r02.rst>`_, `b0_r03 and c0_r03 <b0_c0_r03.rst>`_, `release 1.3 part one <release_1_3.rst>`_, `r12, b0_r04 and c0_r04
<r12_b0_c0_r04.rst>`_. Other records: `A1 respin trial on r06
<a1_respin_r06.rst>`_, `XOR trials <xor_r06.rst>`_, `localization <localize_r06.rst>`_. The figures of the
last whole sign-off run are in ``signoff.csv``, written by ``signoff run --record``.
