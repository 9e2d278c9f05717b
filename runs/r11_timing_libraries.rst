r11: the project's timing scripts on sign-off's libraries
=========================================================

The project's own timing scripts (``make dr-timing`` for review items DR8, DR12 and DR13, and the clock
reports of ``make own-checks``) read the kit's standard-cell Liberty, revision 0.1.4. The flow and
sign-off read the platform's copy, revision 0.1.3. The SRAM views were already the same, since the
platform's 1P Liberty differs from the kit's only by a capacitance limit written in farads, which
sign-off reads in picofarads. The scripts also read one SPEF for every corner, where sign-off and the
ECO extract each corner on its own.

We now keep one list of libraries per corner in flow/libraries.mk. The flow takes its
``SLOW_LIB_FILES`` and ``FAST_LIB_FILES`` from it (the expanded lists are unchanged), and every own
script that reads Liberty takes the list of its corner: dr_timing.tcl, a1_whatif.tcl,
clock_report.tcl, views_timing.tcl, and the typical list for the localization and the scan shift. The
timing scripts read the ECO's extraction of its result, one SPEF a corner (``ECO_SPEF_STEM``), and the
typical corner the unscaled one.

Both runs are on the r11 database after its ECO, as rebuilt from a clean checkout of dbe9845. The
"before" runs are the scripts of dbe9845 on the same SPEF files, so the library is the one change in the
``make dr-timing`` rows.

DR8, hold at the SRAM inputs
----------------------------

.. csv-table::
   :header: corner, "before (0.1.4)", "after (0.1.3)", sign-off

   slow, "-0.000 ns, u_bank3 real B_DIN[31] (1 miss)", "+0.055 ns, u_bank2 real B_DIN[20]", "+0.0554 ns, u_bank2 real B_DIN[20]"
   fast, "+0.015 ns, u_bank3 real B_DIN[23]", "+0.051 ns, u_bank3 real B_DIN[23]", "+0.0508 ns, u_bank3 real B_DIN[23]"

The difference was the cell library and not rounding. At u_bank3 B_DIN[31] the 0.1.4 models put the
launching register's clock 34 ps earlier (2.309 against 2.343 ns, through seventeen ``sg13g2_buf_16``
and the bank's clock gate), the SRAM clock 13 ps later (1.862 against 1.849 ns, through five
``sg13g2_buf_16`` and a chain of eight ``sg13g2_buf_8``), and the data 9 ps sooner. Sign-off reads +0.0560 ns at that pin and the script now reads
+0.056 ns. With the same libraries and the ECO's extraction, the script and sign-off agree to the
picosecond at the worst pin of both corners, so no gap remains for DR8::

   before  Corner slow: 525 timed macro input pins, 1 miss hold, worst read slack 0.976 ns
   after   Corner slow: 525 timed macro input pins, 0 miss hold, worst read slack 1.026 ns
   before  Corner fast: 525 timed macro input pins, 0 miss hold, worst read slack 6.195 ns
   after   Corner fast: 525 timed macro input pins, 0 miss hold, worst read slack 6.226 ns

The flow's own final SPEF, which the Makefile read before, gives +0.030 ns at the slow corner with the
0.1.3 libraries, so it was 25 ps more pessimistic than the ECO's extraction as well.

DR12 and DR13
-------------

The worst read register moves from +0.976 to +1.026 ns at the slow corner. The A1 what-if (the respin's
connections patched into a copy of the A0 database, its new wires estimated from global routing) gives::

   before  A1 what-if, corner slow: worst slack 0.312 ns at u_bank0/u_imag_sram/u_macro/A_MEN (macro A_MEN), 48 endpoints
   after   A1 what-if, corner slow: worst slack 0.393 ns at u_bank0/u_imag_sram/u_macro/A_MEN (macro A_MEN), 48 endpoints

Sign-off of the routed A1 reads +0.358 ns at that pin, from ``m_dump_tready``. The remaining 35 ps are
the what-if's estimate of the new wires against their routed extraction, so the what-if is now slightly
optimistic, where with 0.1.4 it was 46 ps pessimistic. DR13 asks for 0.05 ns, which both meet with room.

Clock reports
-------------

Register arrival in functional mode (ns after the ``clk`` pin, minimum, mean, maximum and skew),
before with 0.1.4 and the flow's SPEF at every corner, after with 0.1.3 and the corner's own
extraction:

.. csv-table::
   :header: corner, before, after

   slow, "2.131, 2.447, 2.633, 0.502", "2.179, 2.493, 2.679, 0.500"
   fast, "0.983, 1.114, 1.211, 0.229", "0.962, 1.095, 1.188, 0.225"
   typ, "1.400, 1.590, 1.711, 0.311", "1.402, 1.592, 1.713, 0.311"

The macro clock pins arrive at a mean of 1.738 ns (slow, was 1.702), and the worst tree slew at a clock
pin is 162 ps (slow, was 156), 111 ps (fast, was 124) and 130 ps (typical, was 134). The reports pass
at all three corners. Here the library matters little. With the 0.1.3 libraries and the flow's SPEF the
mean arrival is 2.448 ns (slow) and 1.115 ns (fast), within 2 ps of the old figures, so the slow and
fast rows move by the capacitance scaling of the corner's own extraction (1.12 and 0.88).

Not run here
------------

The hand-off views read the same files as before (the platform's cells and the kit's SRAMs), so their
content should not change. They were not rebuilt here; the next ``make signoff`` rebuilds them and
compares them with the committed copies. The localization (``LOCALIZE PASS``, both miswired cases
named, no difference on the respin netlist) and the scan shift (``SCAN SHIFT PASS: 8 chains, 5548
flops``) were run on the typical list.
