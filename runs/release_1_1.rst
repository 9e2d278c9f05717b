Release 1.1: make signoff of A0, A1 and B0 from a clean checkout
=================================================================

Release 1.1 is commit 50bce47. It adds stepping B0 (its RTL patches, flow, constraints, sign-off
configuration, own checks and views) to the A0 and A1 of release 1.0.1, and the project's latch-up
deck in the sign-off of A0 and B0. A0 and A1 are built by the same RTL, scripts and flow settings as
in release 1.0.1.

make signoff
------------

``make signoff SIGNOFF_ARGS=--release`` ran on a clean clone of 50bce47, with an empty build folder
and the locked limits beside the checkout, at 8 flow threads, from 09:34 to 13:53 (4 h 19 min). Beside
it ran the kit's extra DRC rules on A0 and on B0 (four cores each at most, section below), and one
sign-off ``--only drc`` of B0 from 09:34 to 10:38. Each step finished after:

.. csv-table::
   :header: step, finished after (min)

   A0 synthesis to placement, 4
   A0 clock tree, 8
   A0 global and detailed route, 34
   A0 final database and GDS, 39
   "A0 hold ECO (four sessions and the checks), IR feed points", 65
   A1 synthesis and respin, 78
   "B0 synthesis to placement, clock tree", "82, 85"
   B0 route and GDS, 112
   B0 hold ECO, 130
   "views of A0, A1 and B0", "135, 141, 146"
   sign-off of A0, 193
   sign-off of A1, 212
   sign-off of B0, 247
   own checks of A0 and A1, then of B0, 256, 259

The A0 ECO repeated release 1.0.1 to the last digit (``eco after func fast setup 1.1014 hold
0.0248``), the A1 respin used the same three spares (``spare_30_12_or2``, ``spare_30_12_inv``,
``spare_1_10_tiehi``), and B0's ECO repeated run b0_r01 (``eco after func fast setup 1.1262 hold
0.0440``). ``strmcmp`` finds the A0 and A1 GDS equal to those of the release 1.0.1 run, and B0's equal
to that of run b0_r01; given A0 and A1 it finds their differences. The IR feed points written by the
run equal the committed signoff/lpc.power.toml, and the clone had no changed file afterwards. The
verdicts::

   SIGNOFF PASS lpc: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS lpc_a1: 32 passed; not applicable: levels, faults
   SIGNOFF PASS lpc_b0: 31 passed; not applicable: frozen, levels, faults
   OWN CHECKS PASS: scan clock-slow clock-fast clock-typ floorplan xcheck a1-scan a1-xcheck xor localize
   B0 OWN CHECKS PASS: b0-scan b0-clock-slow b0-clock-fast b0-clock-typ b0-floorplan b0-xcheck b0-tie b0-pins b0-ir
   SIGNOFF PASS: signoff of A0, A1 and B0, and own checks

Every sign-off run applied the release bars, and the ``record`` check of each found its figures equal
to its row of runs/signoff.csv (17 of 17 for A0, 17 of 17 for A1, 17 of 17 for B0). The rebuilt LEF and
Liberty of the three revisions equal the committed copies in views/ (``rebuilt``). As at any release
of over 10,000 cells, the command left the kit's extra DRC rules and the density rules out.

.. csv-table::
   :header: figure, A0, A1, B0

   "setup, func, slow", +0.285921 ns, +0.285718 ns, +0.485302 ns
   "hold, fast", +0.02484 ns, +0.024809 ns, +0.039957 ns
   "power (workload, typical)", 116.64 mW, 116.64 mW, 96.42 mW
   "clock power (workload, typical)", 26.36 mW, 26.36 mW, 8.53 mW
   "register clock skew, slow", 0.500 ns, 0.500 ns, 0.976 ns
   cells (synthesized), "26,161", "26,166", "25,982"
   placed cells, "38,204", "38,204", "36,665"
   utilization, 51.9%, 51.9%, 50.8%
   static IR drop, 0.105%, 0.105%, 0.066%
   "coverage, lines and branches", "100%, 100%", "100%, 100%", "100%, 100%"
   "mutants, all and control", "28 of 30, 20 of 20", "28 of 30, 20 of 20", "28 of 30, 19 of 20"
   "pair interval, dump (workload), dump (worst)", "160, 1,036, 1,195 cycles", the same, the same
   "scan shift (own check)", "8 chains, 5,548 flops", "8 chains, 5,548 flops", "8 chains, 5,526 flops"
   "views, clk to m_dump_tdata[0], slow and fast (model)", "2.9085, 1.2719 ns", "2.9085, 1.2719 ns", "2.9106, 1.1905 ns"
   "drc check (own deck inside)", "2,858 s", "1,122 s (no own deck)", "2,075 s"


The latch-up deck in sign-off
-----------------------------

signoff/lpc_latchup.drc runs inside the ``drc`` check of A0 and B0 through ``[decks] own``. The
command starts it with one thread, before the GDS check and the kit's decks, so it sets the length of
``drc``:

.. csv-table::
   :header: run, own deck, "drc check, all items", "items of the own deck"

   "A0, this release", "35 min", "2,858 s", "own/lpc_latchup passed, 3 rules ran"
   "B0, this release", "25 min", "2,075 s", "own/lpc_latchup passed, 3 rules ran"
   "B0, ``--only drc -j 2``, b0_r01's GDS", "34 min 26 s", "3,825 s", "own/lpc_latchup passed, 3 rules ran"

The three rules are LU.c, LU.c1 and the ``tie_undecided`` output (runs/latchup_r11.rst). A1 has the
base layers of A0 (``make xor``), and its sign-off runs the kit's main decks only.

The kit's extra DRC rules, second attempt
-----------------------------------------

The sign-off command is version 1.6d, as in the first attempt (runs/latchup_r11.rst).
``signoff run signoff/lpc_extra_rules.toml --only drc -j 4`` ran on a copy of A0's GDS (``-D flow=``,
the layout of release 1.0.1 and 1.1 by ``strmcmp``), started at 09:34. The same configuration ran on a
copy of B0's GDS (run b0_r01, equal to this release's by ``strmcmp``). The B0 run was first started at
09:39 with ``-j 2``: at two cores the command ran the extra rules as one flat deck
(sg13g2_maximal.drc) instead of six, which had not finished after 1 h 56 min and was stopped at 11:45.
It was started again at 11:45 with ``-j 4``, which splits them.

Neither was the only DRC run on the machine: each ran beside the other, beside the release run's
flow and its three sign-off runs, and A0's beside the ``--only drc`` run of B0 named above. The
machine has 15 cores and 47 GB; its memory in use peaked at 35.6 GB (13:03, sampled every minute, while
the release run signed off A1).

.. csv-table::
   :header: deck, A0, B0

   "main (back end, front end, wells)", "6 to 10 min each, 0 markers", "6 to 11 min each, 0 markers"
   extra1, "27 min, 0", "27 min, 0"
   extra2, "19 min, 0", "17 min, 0"
   extra3, "16 min, 0", "17 min, 0"
   extra5, "7 min, 0", "8 min, 0"
   "extra0 (front end)", "4 h 18 min, 0", "not finished after 3 h 5 min (stopped)"
   "extra4 (latch-up, LU.c and LU.c1)", "not finished after 5 h 18 min (stopped), 2.34 GB", "not finished after 3 h 5 min (stopped), 2.21 GB"

Both runs were stopped at 14:59 to end the session's runs, and the command printed no verdict. The
latch-up deck ran on one core at 100% with its memory flat, as in the first attempt. On A0 it has now
run 5 h 30 min and 5 h 18 min without finishing, with the same command version, so the row
``lpc_extra_rules:drc`` of signoff/pending stands, and the project's deck, which passed inside the
sign-off of A0 and B0 above, stands in. On B0 the main decks and four extra decks found no marker;
its front-end and latch-up decks have no result. The front-end deck of A0 took 4 h 18 min here
against 3 h 37 min in the first attempt, most likely because the machine carried more work beside
it; the cause was not measured.
