Release 1.2: make signoff of B0 and C0, then of A0 and A1, from clean checkouts of one commit
==============================================================================================

Release 1.2 adds derivative C0 (run c0_r01) to the A0, A1 and B0 of release 1.1. A whole ``make
signoff`` of the four revisions takes longer than a session here, so the release is made of two
clean-checkout runs of the same commit, 394f08b, each naming its revisions with
``SIGNOFF_REVISIONS``: first B0 and C0, then A0 and A1 (A1 is a respin of A0's database, so the two go
together). Release 1.2 is declared on both having passed and on A0, A1 and B0 having been shown to
rebuild to release 1.1's GDS by ``strmcmp``.

Part one: B0 and C0
-------------------

``make signoff SIGNOFF_REVISIONS="b0 c0" SIGNOFF_ARGS="--release -j 8"`` ran on a clean clone of
394f08b, with an empty build folder and the locked limits beside the checkout, at 8 flow threads, from
22:56 to 02:04 (3 h 8 min, under ``/usr/bin/time``: exit status 0, largest process 7.7 GB). Beside it
ran the kit's extra DRC rules on B0's and C0's GDS of the working build (run record
extra_rules_b0_c0), and nothing else of size. Each step finished after:

.. csv-table::
   :header: step, finished after (min)

   "B0 synthesis to placement, clock tree", "4, 7"
   "B0 route, GDS", "27, 31"
   B0 hold ECO, 45
   "C0 synthesis to placement", 48
   "C0 clock tree with its balance", 73
   "C0 route, GDS", "89, 93"
   "C0 hold ECO, IR feed points", 108
   "views of B0 and C0", "112, 115"
   sign-off of B0, 153
   sign-off of C0, 180
   "own checks of B0, then of C0", "184, 187"

B0's ECO repeated run b0_r01 and release 1.1 to the last digit (``eco after func fast setup 1.1262
hold 0.0440``), and C0's repeated run c0_r01 (``eco after func fast setup 1.2219 hold 0.0253``,
``eco after shift fast setup 7.3992 hold 0.0213``). ``strmcmp`` finds C0's GDS equal to that of run
c0_r01, and B0's equal to the rebuild of commit 101ad6a (section B0's GDS below); given B0's and C0's
GDS it reports their differences and fails. The IR feed points that the run wrote for C0 equal the
committed signoff/lpc_c0.power.toml, and the clone had no changed file afterwards. The verdicts::

   SIGNOFF PASS lpc_b0: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS lpc_c0: 31 passed; not applicable: frozen, levels, faults
   B0 OWN CHECKS PASS: b0-scan b0-clock-slow b0-clock-fast b0-clock-typ b0-floorplan b0-xcheck b0-tie b0-pins b0-ir
   C0 OWN CHECKS PASS: c0-scan c0-clock-slow c0-clock-fast c0-clock-typ c0-floorplan c0-xcheck c0-tie c0-pins c0-ir
   SIGNOFF PASS: signoff of b0 c0, and own checks

Both sign-off runs applied the release bars (``"release": true`` in each report, no check left
unrun), and the ``record`` check of each found its figures equal to its rows of runs/signoff.csv (17
of 17 for B0 and for C0). The rebuilt LEF and Liberty of both revisions equal the committed copies in
views/ (``rebuilt``). As at any release of over 10,000 cells, the command left the kit's extra DRC
rules and the density rules out; they ran on their own (run record extra_rules_b0_c0).

.. csv-table::
   :header: "figure (sign-off report)", B0, C0

   "setup, worst of modes and corners", +0.485 ns, +0.144 ns
   "hold, worst of modes and corners", +0.040 ns, +0.021 ns
   "register clock skew, slow (clocks check)", 0.976 ns, 0.342 ns
   "power (workload, typical)", 96.42 mW, 97.34 mW
   "clock power (workload, typical)", 8.53 mW, 9.45 mW
   static IR drop, "0.066% (0.79 mV)", "0.084% (1.01 mV)"
   die area, "6,055,200 um2", "4,867,200 um2"
   "cells (synthesized), placed cells", "25,982, 36,665", "25,982, 36,355"
   "utilization (sign-off's count)", 50.8%, 63.4%
   wire length, "2,678,323 um", "2,568,530 um"
   "coverage, lines and branches", "100%, 100%", "100%, 100%"
   "mutants, all and control", "93.3%, 95.0%", "93.3%, 95.0%"
   "dump, workload and worst", "1,036, 1,195 cycles", "1,036, 1,195 cycles"
   "drc check (own deck inside)", "2,248 s", "1,662 s"

The utilization row is the command's own figure. The project's floorplan check, which counts the
spares as it does for A0, gives C0 62.3% (run c0_r01); the two counts were not reconciled.

B0's GDS
--------

flow/b0/cts.tcl and flow/b0/route_layers.tcl gained two hooks for C0 after release 1.1
(``LPC_CLOCK_BALANCE_TCL`` and the clock-layer setting), both unset for B0. To compare with release
1.1, ``make b0-eco`` ran on a clean clone of 50bce47 at 8 flow threads, from 02:21 to 03:03 (42 min),
beside the kit's extra rules. Its ECO ended at release 1.1's figures (``eco after func fast setup
1.1262 hold 0.0440``), and ``strmcmp`` finds its GDS equal to the B0 GDS of part one, and to the B0
GDS rebuilt from commit 101ad6a in the working build. The GDS files of the release 1.1 run itself are not
kept on this machine, so the rebuild of its commit stands for them; the flow repeats exactly at a
fixed thread count, as the ECO figures above show. B0 therefore rebuilds to release 1.1's layout with
the hooks in place.

Part two: A0 and A1
-------------------

``make signoff SIGNOFF_REVISIONS="a0 a1" SIGNOFF_ARGS="--release -j 8"`` ran on a clean clone of
394f08b, with an empty build folder and the locked limits beside the checkout, at 8 flow threads, from
10:52 to 13:25 (2 h 33 min, under ``/usr/bin/time``: exit status 0, largest process 9.6 GB). Beside it
ran the rebuild of 50bce47 below for 74 minutes and then the flows of runs b0_r02 and c0_r02 in the
working build, so the machine was shared throughout. Each step finished after:

.. csv-table::
   :header: step, finished after (min)

   "A0 synthesis to placement, clock tree", "4, 7"
   "A0 route, GDS", "32, 37"
   "A0 hold ECO, IR feed points", "62, 62"
   A1 respin, 73
   "views of A0 and A1", "76, 80"
   sign-off of A0, 119
   sign-off of A1, 141
   own checks of A0 and A1, 153

A0's ECO repeated releases 1.0.1 and 1.1 to the last digit (``eco after func slow setup 0.2859 hold
0.0554``, ``eco after func fast setup 1.1014 hold 0.0248``), and the A1 respin used the same three
spares (``a1 spares used: spare_30_12_or2 (sg13g2_or2_1), spare_30_12_inv (sg13g2_inv_1),
spare_1_10_tiehi (sg13g2_tiehi)``). The IR feed points that the run wrote equal the committed
signoff/lpc.power.toml, and the clone had no changed file afterwards. The verdicts::

   SIGNOFF PASS lpc: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS lpc_a1: 32 passed; not applicable: levels, faults
   OWN CHECKS PASS: scan clock-slow clock-fast clock-typ floorplan xcheck a1-scan a1-xcheck xor localize
   SIGNOFF PASS: signoff of a0 a1, and own checks

Both reports carry ``"release": true`` with no check left unrun, and the ``record`` check of each
found all 15 of its figures equal to its rows of runs/signoff.csv (setup +0.2859 and +0.2857 ns, hold
+0.0248 ns, 116.64 mW in both).

For the comparison with release 1.1, ``make final``, ``make eco`` and ``make a1-synth a1`` ran again on a
clean clone of 50bce47, from 10:52 to 12:05 (74 min, 8 flow threads, beside part two). Its ECO and
respin gave the same lines as above. ``strmcmp`` finds the A0 GDS after the ECO
(``results/ihp-sg13g2/lpc/eco/6_final.gds``) and the A1 GDS (``results/ihp-sg13g2/lpc/a1/6_final.gds``)
of part two equal to those of the 50bce47 rebuild, in 11 s and 8 s, and given A0's and A1's GDS of part
two it fails with their differences (``Instances differ in cell lpc``, vias of the A1 connections). A0
and A1 of release 1.2 are therefore the layouts of release 1.1, as B0 is (section B0's GDS above).

Release 1.2 is declared on commit 394f08b with these two parts.
