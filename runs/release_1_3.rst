Release 1.3, part one: make signoff of B0 and C0 from clean checkouts of fc93709
================================================================================

A release with B0 and C0 of runs b0_r03 and c0_r03 needs a clean-checkout ``make signoff`` of all
four revisions on one commit. As for release 1.2, the run is split by ``SIGNOFF_REVISIONS``. Part one
covers the two revisions that changed, B0 and C0, on commit fc93709, which holds the RTL, flow,
views and record rows of both runs (the later commits change documents only). Part two, A0 and A1 on
the same commit, has not run, so no release is declared.

Runs
----

C0 and B0 ran side by side for most of their time, each on its own clean clone of fc93709 with an
empty build folder and the locked limits beside the checkout, at 8 flow threads:

.. code-block:: text

   make signoff SIGNOFF_REVISIONS="c0" SIGNOFF_ARGS="--release -j 8"   17:09 to 19:06 (1 h 57 min), exit status 0
   make signoff SIGNOFF_REVISIONS="b0" SIGNOFF_ARGS="--release -j 8"   18:13 to 20:12 (1 h 59 min), exit status 0

The clean run of C0 repeated every figure of c0_r03: the clock balance, the three skew passes
(0.486, 0.455 and 0.451 ns), the setup pass's one buffer, and the hold ECO (``eco after func fast
setup 1.2642 hold 0.0300``). ``strmcmp`` finds its GDS equal to that of run c0_r03 in the working
build (exit status 0), so the working build's passes, made by an earlier form of the script, give
the layout that the committed script gives. B0's ECO repeated b0_r03 (``eco after func fast setup
1.2092 hold 0.0176``), and its GDS equals that of run b0_r03 by ``strmcmp`` too.

.. code-block:: text

   SIGNOFF PASS lpc_c0: 31 passed; not applicable: frozen, levels, faults
   C0 OWN CHECKS PASS: c0-scan c0-clock-slow c0-clock-fast c0-clock-typ c0-floorplan c0-xcheck c0-tie c0-pins c0-ir
   SIGNOFF PASS: signoff of c0, and own checks
   SIGNOFF PASS lpc_b0: 31 passed; not applicable: frozen, levels, faults
   B0 OWN CHECKS PASS: b0-scan b0-clock-slow b0-clock-fast b0-clock-typ b0-floorplan b0-xcheck b0-tie b0-pins b0-ir
   SIGNOFF PASS: signoff of b0, and own checks

Both sign-off runs applied the release bars (``"release": true`` in each report), the ``record``
check of each found every figure equal to its row of runs/signoff.csv, and the rebuilt LEF and
Liberty equal the committed copies in views/ (``rebuilt``). The IR feed points that the C0 run wrote
equal the committed signoff/lpc_c0.power.toml, and neither clone had a changed file afterwards.

Not run
-------

* Part two (A0 and A1 on fc93709). A0's and A1's RTL, flow and views are those of release 1.2.
* The kit's extra DRC rules on the GDS of b0_r03 and c0_r03, which sign-off leaves out of a release
  of over 10,000 cells.
