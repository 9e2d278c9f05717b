B0 and C0, runs b0_r02 and c0_r02: the pairing limits
=====================================================

Runs b0_r02 and c0_r02 lay out B0 and C0 again from RTL that has the two pairing limits of the
interface document (section Pairing, rules 2 and 6), as the seventh B0 patch
``eco/b0/07-pairing-limits.patch``. Both were built in the working build by ``make b0-eco`` and ``make
c0-eco`` at 8 flow threads, with the flow scripts of release 1.2 and the RTL of commit 70cb647, and
signed off with the release bars by ``signoff run ... --release`` on that build. A0 and A1 keep their
RTL and layouts.

Faults
------

Two faults of the ingress were shown at the ports with legal input, in every revision up to release
1.2 (review items DR28 and DR29).

* With both sources at the sample rate, a lost remote marker beat left the local marker beat waiting
  alone in ALIGNED through the 1,272-cycle blanking. It was dropped only when the remote start beat of
  the next pulse came, and the last dump beat was transferred 2,468 cycles after the local marker beat,
  1,037 cycles into the next receive window.
* With both sources backlogged, a lost remote start beat timed out the local one, and the local drops
  of the rest of that pulse then timed out the remote's next start beat. The sites timed each other
  out at every later pulse start, the first dump carried pulse 0 alone and the next code cycle gave
  no dump.

Mend
----

A lone local marker beat in ALIGNED now waits at most 160 cycles (an 8-bit counter) and is then
dropped as by rule 3. The remote ready register closes one cycle ahead of the drop, so no beat is
taken after edge M + 160. A site whose start beat times out is counted 16 beats behind the other
(an 8-bit count, one more for each drop of the other site and one less for each of its own plain
drops), and while it is behind its drops do not count toward the other site's start-beat wait.

The first form of the skip rule held the count until the timed-out site took its next start beat.
The double-loss case of review item DR30 (the remote start beat of pulse 1 and the local one of pulse
2 lost) then paired local pulse 3 with remote pulse 2 for good, so the rule became the running count
above. A second version loaded 16 plus the other site's drop in the timeout cycle. That drop cannot
occur, because both ready registers close one cycle ahead of a timeout, which an SBY proof (abc pdr,
on a copy of the ingress with the slot clock gates replaced by enables) showed, so the term was left
out. The version that keeps the count through a second timeout of the same site came from the case of
two lost remote start beats in a row with backlogged sources, which the first running count still
locked.

Tests
-----

``make b0-pairing-case`` builds B0 without the patch and with it and runs the three new runs of the
B0 bench (tb/lpc_b0_tb_pkg.sv). Its verdicts on commit e529fd5:

.. code-block:: text

   lost_remote_marker before 07: FAIL, expected FAIL. ERROR cycle 18705: a site TREADY is high while a dump is due
   backlog_lost_start before 07: FAIL, expected FAIL. ERROR cycle 6224: the reference holds two remote beats, more than the slot
   lost_remote_marker after 07: PASS, expected PASS. FIGURE dump_cycles_lost 1196 FIGURE dump_cycles_late 1196 FIGURE dump_cycles_lagging 1132 FIGURE dump_cycles_at_limit 1196 FIGURE dump_cycles_past_limit 1196 FIGURE dump_cycles 1196
   backlog_lost_start after 07: PASS, expected PASS. FIGURE dump_cycles 1195
   paced_lost_starts after 07: PASS, expected PASS. FIGURE dump_cycles 1195
   b0-pairing-case: PASS

.. csv-table::
   :header: "case (lost_remote_marker)", "remote marker taken", "dump over, cycles after M", "LOC / REM drops"

   lost, never, "1,196", "+1 / 0"
   sent 300 cycles late, "M + 1,199, after the dump", "1,196", "+1 / +1"
   remote stream 100 cycles behind, M + 96, "1,132", "0 / 0"
   sent for edge M + 160, M + 160, "1,196", "0 / 0"
   offered for edge M + 161, "M + 1,199, after the dump", "1,196", "+1 / +1"

``backlog_lost_start`` loses the start beat of pulse 1 at either site, and then the start beats of
pulses 1 and 2 at both sites in turn and at one site twice, each time with backlogged sources, and
``paced_lost_starts`` repeats the double losses with sources at the sample rate. In every case pulse 1
(and pulse 2 where its start beat is lost too) is skipped with its code, the sites pair again at the
next pulse with its code, every dump beat equals the derived reference, and the next code cycle is
paired and dumped whole. ``paced_lost_starts`` passes without the patch too.

Sign-off's mutant draw on B0 left three survivors in the remote side of the skip count (95, 101 and
107). The cases that lose the local start beat of pulse 1 first catch all three, each applied by hand to
a copy of B0's RTL, and ``make ci-signoff-b0`` after them leaves only the survivors of release 1.2
(3, 10 and 96). With the released bench alone, as a release counts, the three stay survivors, and the
control figure is 80.0% against the bar of 70%.

The twelve released runs and B0's own runs pass on the mended RTL. The released reference keeps A0's
rules, so the B0 bench derives a reference with the two limits (the Olivaceous-LPC specification,
section Verification, names the lines of the released reference that would change).

Layout
------

.. csv-table::
   :header: "figure (sign-off report unless named)", "B0, b0_r01", "B0, b0_r02", "C0, c0_r01", "C0, c0_r02"

   "synthesized cells", "25,982", "26,018", "25,982", "26,018"
   "ECO func, slow: setup, hold (ns)", not recorded, "+0.2743, +0.0874", "+0.1438, +0.0883", "+0.2333, +0.0893"
   "ECO func, fast: hold (ns)", "+0.0440", "+0.0027", "+0.0253", "+0.0131"
   "cells added or resized by the func fast ECO", not recorded, 150, 89, 119
   "setup, worst (ns)", +0.485, +0.274, +0.144, +0.233
   "hold, worst (ns)", +0.040, +0.002, +0.021, +0.011
   "power, workload, typical (mW)", 96.42, 96.41, 97.34, 97.51
   "clock power (mW)", 8.53, 8.45, 9.45, 9.59
   "static IR drop", "0.066%", "0.068% (0.81 mV)", "0.084%", "0.083% (0.99 mV)"
   "register skew, slow (clocks check, and make c0-tree-branches for C0)", "0.976 ns", "0.690 ns", "0.342 ns", "0.516 ns"
   "wire length (um)", "2,678,323", "2,664,615", "2,568,530", "2,572,618"

Both flows routed with no overflow and no router violation, and both hold ECOs ended with no router
or antenna violation. The repair of B0 reached its margin of +0.050 ns at the fast corner, and after
legalization, routing and extraction the worst hold is +0.002 ns, which sign-off repeats. B0's
sign-off took 44 min at ``-j 4`` (largest process 7.8 GB) and C0's 30 min, beside other runs. C0's IR feed
points from its routed grid equal the committed signoff/lpc_c0.power.toml. The views of both were
built again (``make views-update-b0``, ``views-update-c0``). The LEF files are unchanged and the
Liberty models are committed.

.. code-block:: text

   SIGNOFF PASS lpc_b0: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS lpc_c0: 31 passed; not applicable: frozen, levels, faults
   B0 OWN CHECKS PASS: b0-scan b0-clock-slow b0-clock-fast b0-clock-typ b0-floorplan b0-xcheck b0-tie b0-pins b0-ir
   C0 OWN CHECKS PASS: c0-scan c0-clock-slow c0-clock-fast c0-clock-typ c0-floorplan c0-xcheck c0-tie c0-pins c0-ir

The ``record`` figures of both were written first by ``signoff run --record --only
lock,design,bench,size,placement,routing,power,slack,constrained,exceptions``, since the command does
not record in a release run.

C0's register skew
------------------

C0's register skew at the slow corner is 0.516 ns on c0_r02, over its target of 0.50 ns (A0's 0.502
ns), where c0_r01 had 0.342 ns. The branch report gives the extremes:

.. code-block:: text

   all registers: 5508, latency 2.116 to 2.632 ns, mean 2.327 ns, skew 0.516 ns
       2.116  clk                                      spare_15_6_flop/CLK                          clkbuf_5_19_0_clk_regs (sg13g2_buf_2)
       2.632  u_bank3/u_dump_clock_gate/u_cell         u_bank3/dump_real\[27\]$_DFF_P_/CLK          far_clock_buffer_12 (sg13g2_buf_16)

Ten ``dump_real`` registers of bank 3 hang on far_clock_buffer_11 and _12, each a buffer of its own
behind a single-load buffer of bank 3's dump branch, and arrive at 2.626 to 2.632 ns. The earliest
registers are spare flops on trunk nets of the free clock. A what-if on the ECO's database and slow
extraction that resizes the two far buffers to sg13g2_buf_8, buf_4 or buf_2 gives 0.520, 0.583 and
0.587 ns, so resizing them does not help. No other change was tried. The miss stands in
signoff/pending as ``c0_register_skew``; setup, hold, the port skew of the ``clocks`` check and every
other target of C0 pass.

Not run or unchecked
--------------------

* Neither revision has had a clean-checkout ``make signoff`` with the mend, so no release is declared
  with it.
* No run has a pair that clears a non-zero skip count (pulses of unequal length at the two sites) or
  takes the count to its limit of 255.
* A beat that carries both TUSER[0] and TUSER[1] (a one-sample pulse) is under neither limit.
* The kit's extra DRC rules were not run on the new GDS files.
* The released bench counts a dropped local marker's dump from the drop, so its ``dump_cycles`` of
  1,036 hid the first fault. The B0 bench counts from the local marker beat.
* B0 and C0 with the mend read revision 2 in ID, as before it.
