B0 and C0, runs b0_r03 and c0_r03: the pairing limits' second pass and C0's skew ECO
=====================================================================================

Runs b0_r03 and c0_r03 lay out B0 and C0 again from RTL with both B0 pairing patches,
``eco/b0/07-pairing-limits.patch`` and ``eco/b0/08-pairing-second-pass.patch`` (commit 608b56b). Both
were built in the working build by ``make b0-eco`` and ``make c0-eco`` at 8 flow threads, and signed
off with the release bars by ``signoff run ... --release`` on that build. C0's IR feed points from its routed grid equal the
committed signoff/lpc_c0.power.toml. C0's flow gains a skew and
setup ECO on its routed database ahead of the hold ECO (``flow/c0/skew_eco.tcl``). A0 and A1 keep
their RTL and layouts.

Faults
------

Two cases of the pairing faults of review items DR28 and DR29 were left by the seventh patch, both
shown at the ports of B0's RTL with legal input (review items DR31 and DR32).

* A last pulse of one sample, whose local beat carries TUSER[0] and TUSER[1], lost its remote beat.
  The 160-cycle limit left out a beat with TUSER[0], so in ALIGNED and in SEEK the local beat waited
  as a start beat until the remote start beat of the next pulse, and the dump ran into the next
  receive window.
* With backlogged sources and the local start beats of pulses 1 and 2 lost, the remote site was 16
  beats behind after pulse 1, so its start beat of pulse 2 began to wait only after the local site
  had dropped 16 beats of pulse 2. For a pulse 2 of 20 to 32 samples the rest did not reach the
  limit, and local pulse k paired with remote pulse k - 1 from then on.

Mend
----

The limit of rule 6 now covers a waiting local marker beat that also carries TUSER[0], in either
state, and a remote beat without TUSER[0] taken up to the limit is dropped in the same cycle in
SEEK, so the drop is always at edge M + 161. A start beat of the site that is behind is at the wait
limit once the count of rule 2 reaches 16, since the other site has already dropped that many beats
of its pulse (the interface document, section Pairing, rules 2 and 6). Two start beats in their
slots still pair first, so a second lost start beat is found in a pulse of 18 samples or more, 19
when that pulse ends the code cycle and lost its start beat at the local site (before the patch,
33).

Tests
-----

``make b0-pairing-case`` builds B0 without patches 07 and 08, without 08, and with both. Its verdicts
on commit 608b56b (55 s, three bench builds at 4 jobs):

.. code-block:: text

   lost_remote_marker without 07: FAIL, expected FAIL. ERROR cycle 18705: a site TREADY is high while a dump is due
   backlog_lost_start without 07: FAIL, expected FAIL. ERROR cycle 6224: the reference holds two remote beats, more than the slot
   lost_one_sample_marker without 08: FAIL, expected FAIL. ERROR cycle 20138: a site TREADY is high while a dump is due
   backlog_lost_twice without 08: FAIL, expected FAIL. ERROR cycle 6226: case local_20: remote drops read 40 at edge 6225 after a start beat of the site behind taken at edge 6222, expected 41
   mixed_lost_twice without 08: FAIL, expected FAIL. ERROR cycle 14024: the reference holds two local beats, more than the slot
   backlog_lost_start without 08: FAIL, expected FAIL. ERROR cycle 98524: case backlog_remote_twice: local drops read 198 at edge 98523 after a start beat of the site behind taken at edge 98520, expected 199
   lost_one_sample_marker with all patches: PASS, expected PASS. FIGURE dump_cycles_aligned_lost 1196 FIGURE dump_cycles_seek_lost 1196 ...
   backlog_lost_twice with all patches: PASS, expected PASS. FIGURE dump_cycles 1195
   mixed_lost_twice with all patches: PASS, expected PASS. FIGURE behind_count_first_local_80 16 FIGURE behind_count_second_local_80 39 ...
   b0-pairing-case: PASS

``lost_one_sample_marker`` runs the one-sample pulse in ALIGNED and in SEEK with its remote beat lost,
taken at edge M + 160 (it pairs, 1,199 cycles from M to the last dump beat) or offered for M + 161,
and with a remote beat without TUSER[0] at M + 100 in SEEK. Every case that drops the local beat
ends its dump 1,196 cycles after M, and a register read pins the count of the drop at edge M + 161.
``backlog_lost_twice`` loses the start beats of pulses 1 and 2 at the local and at the remote site for
every pulse 2 of 20 to 32 samples, and again with pulse 2 as the last pulse of its code cycle, 52
cases. ``mixed_lost_twice`` sends the losing site's pulses faster than the other site's, so that the
second timeout comes at a count of 39, or after a start beat that came at 13 and waited for 3 more
drops. Every pair of these runs is checked against the pulse and sample that the rules give.

The first mutant draw of sign-off on the patched RTL (``make ci-signoff-b0``) left survivor 107, a
reload of the count to 16 at a timeout of the site that is already behind, which every run then
reached at a count of 16 or 17. ``mixed_lost_twice`` catches it and its local mirror (each applied by
hand to a copy of B0's RTL), and ``make ci-signoff-b0`` after it leaves only survivors 3, 10 and 96.
With the released bench alone, as a release counts, 95, 101 and 107 survive as before (16 of 20
control mutants, bar 14).

A probe with pulse 2 of 14 to 19 samples, not committed as a run, found the shortest pulse that
realigns to be 18 samples at either site, and 19 with pulse 2 ending the code cycle and its start
beat lost at the local site. With 17 samples the two start beats come at the same edge and pair, and
the backlogged sources then lose pulses 3 and 4 and the next code cycle. A second probe, with the
losing site's source backlogged and the other at the sample rate, found the losing site's start beat
of pulse 3 already waiting when the other site's start beat of pulse 2 came at a count of 39, so
the two paired one pulse apart, on the RTL and in the derived reference alike. This is why
``mixed_lost_twice`` paces the losing site at 80 or 120 cycles instead.

C0's skew and setup ECO
-----------------------

On c0_r02 the register skew at the slow corner ended at 0.516 ns against C0's target of 0.50 ns,
after the clock balance had given 0.437 ns on its global-route estimate. The balance cannot see the
routed tree, so ``make c0-eco`` now runs ``flow/c0/skew_eco.tcl`` on the routed database first. Each
pass times every register clock pin on the extraction at the slow corner, picks the 0.44 ns window
that leaves the fewest registers outside, and moves the leaves outside it: a late leaf skips a buffer
that drives it alone, or takes a larger size, and early registers get a delay buffer ahead of their
leaf or a leaf of their own. The changed clock nets are routed again and extracted for the next pass.
On c0_r03:

.. code-block:: text

   skew pass1: 5505 registers, 2.116 to 2.602 ns, mean 2.265 ns, skew 0.486 ns
   skew pass1: window 2.150 to 2.590 ns, 64 registers outside
   skew pass1: 0 feed buffers skipped, 0 leaves sized up, 8 leaves delayed, 0 early groups on leaves of their own
   skew pass2: 5505 registers, 2.147 to 2.602 ns, mean 2.269 ns, skew 0.455 ns
   skew pass2: 0 feed buffers skipped, 0 leaves sized up, 1 leaves delayed, 0 early groups on leaves of their own
   skew pass3: 5505 registers, 2.151 to 2.602 ns, mean 2.268 ns, skew 0.451 ns
   skew pass3: no move left, database kept

The late registers are those of the multiplier's carry-save branch, on sg13g2_buf_16 leaves with no
single-load buffer ahead of them, so the window moved only early leaves. The hold ECO's extraction
then showed a setup miss of -0.174 ns at the slow corner, from ``m_dump_tready`` to the read enable
of bank 3's imaginary SRAM (and -0.13 ns to bank 0's). An ``sg13g2_o21ai_1``, the kit's only size of
that gate, drove a long wire at a slew of 1.28 ns, where the flow's own timing at the finish had
given a worst slack of +0.01 ns. The resizer's setup repair made one change and left -0.169 ns
(RSZ-0062), so the script's setup pass gives each driver on a failing path whose output slew is
over 0.6 ns a buffer beside it that takes its loads:

.. code-block:: text

   setup setup: worst slack -0.1736 ns at the slow corner
   setup setup: u_dump/_3189_/Y at a slew of 1.281 ns gets setup_buffer_0 for its 1 loads
   setup setup router violations: 0, antenna violations: 0
   eco before func slow setup 0.3105 hold -0.0822

The passes of c0_r03 were made by the script before its setup pass was added, and were not run again
after it; the two versions differ only in the setup pass and in two faults that stopped the second
pass (the buffer names of an earlier pass, and a tree net looked up by its escaped name). The clean
run of fc93709 with the committed script gives the same GDS (run record release_1_3).

Layout
------

.. csv-table::
   :header: "figure (sign-off report unless named)", "B0, b0_r02", "B0, b0_r03", "C0, c0_r02", "C0, c0_r03"

   "synthesized cells", "26,018", "26,150", "26,018", "26,150"
   "ECO func, slow: setup, hold (ns)", "+0.2743, +0.0874", "+0.6342, +0.0961", "+0.2333, +0.0893", "+0.3106, +0.1330"
   "ECO func, fast: hold (ns)", "+0.0027", "+0.0176", "+0.0131", "+0.0300"
   "cells added or resized by the func fast ECO", 150, 135, 119, 126
   "setup, worst (ns)", +0.274, +0.634, +0.233, +0.311
   "hold, worst (ns)", +0.002, +0.018, +0.011, +0.030
   "power, workload, typical (mW)", 96.41, 96.48, 97.51, 97.53
   "clock power (mW)", 8.45, 8.57, 9.59, 9.59
   "static IR drop", "0.068% (0.81 mV)", "0.069% (0.83 mV)", "0.083% (0.99 mV)", "0.081% (0.97 mV)"
   "register skew, slow (clocks check, and make c0-tree-branches for C0)", "0.690 ns", "1.085 ns", "0.516 ns", "0.456 ns"
   "wire length (um)", "2,664,615", "2,672,584", "2,572,618", "2,570,045"

C0's branch report on the ECO's database and extraction:

.. code-block:: text

   all registers: 5505, latency 2.150 to 2.606 ns, mean 2.268 ns, skew 0.456 ns
       2.150  u_bank0/u_pipeline_clock_gate/u_cell     u_bank0/add_real_q\[28\]$_DFF_P_/CLK         clkbuf_leaf_27_u_bank0\/pipeline_clk (sg13g2_buf_2)
       2.604  u_cmul/u_carry_save_clock_gate/u_cell    u_cmul/carry_word\[51\]$_DFF_P_/CLK          clkbuf_5_5__f_u_cmul\/carry_save_clk (sg13g2_buf_16)

.. code-block:: text

   SIGNOFF PASS lpc_b0: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS lpc_c0: 31 passed; not applicable: frozen, levels, faults
   B0 OWN CHECKS PASS: b0-scan b0-clock-slow b0-clock-fast b0-clock-typ b0-floorplan b0-xcheck b0-tie b0-pins b0-ir
   C0 OWN CHECKS PASS: c0-scan c0-clock-slow c0-clock-fast c0-clock-typ c0-floorplan c0-xcheck c0-tie c0-pins c0-ir

B0's sign-off took 41 min at ``-j 4`` and C0's 32 min, beside other runs. The ``record`` figures of
both were written first by ``signoff run --record --only
lock,design,bench,size,placement,routing,power,slack,constrained,exceptions``, since the command does
not record in a release run. At a release the released bench alone counts: 98.4% of lines and
98.3% of branches (the wait-limit branch of rule 2 is covered only by the B0 bench), and 28 of 30
and 16 of 20 control mutants, with 95, 101 and 107 surviving as on b0_r02.

B0's register skew at the slow corner grew to 1.085 ns (registers 2.065 to 3.150 ns, from the own
clock check), against 0.690 ns on b0_r02. B0 has no skew target, its setup, hold and port skew (0.345
ns) pass, and the skew ECO was not tried on it.

Not run or unchecked
--------------------

* The clean-checkout ``make signoff`` of B0 and of C0 on fc93709 (part one of release 1.3, run record
  release_1_3) passed, but A0 and A1 have not run on that commit, so no release is declared.
* The kit's extra DRC rules were not run on the new GDS files.
* The skew ECO has only met early leaves on c0_r03. Its moves for late leaves (skipping a single-load
  buffer, a larger size) and for early registers on trunk nets have run only in a trial on c0_r02's
  database, whose routing was stopped unfinished, so their effect after routing is unmeasured.
* No run has a pair that clears a non-zero behind-count (pulses of unequal length at the two sites)
  or takes it to its limit of 255.
* B0 and C0 read revision 2 in ID, as before the patches.
