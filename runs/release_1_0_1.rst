Release 1.0.1: make signoff from a clean checkout, and the kit's extra DRC rules
===============================================================================

Release 1.0.1 is commit 965e4ae. It keeps the RTL, flow and ECO of release 1.0 and adds one list of
timing libraries per corner for the flow and the project's own scripts (run record r11, timing scripts
on sign-off's libraries), the bench's revision define with its check (``make bench-revision``), and
these runs.

make signoff
------------

``make signoff SIGNOFF_ARGS=--release`` ran on a clean clone of 965e4ae, with an empty build folder
and the locked limits beside the checkout, at 8 flow threads. It rebuilt and judged everything in 1 h 52 min
(6,700 s), while the extra-rule runs below used four more cores:

.. csv-table::
   :header: step, finished after (min)

   synthesis to placement, 4
   clock tree, 7
   global and detailed route, 25
   final database and GDS, 29
   hold ECO (four sessions and the checks), 50
   A1 synthesis and respin, 61
   views of both revisions, 68
   sign-off of A0, 85
   sign-off of A1, 103
   own checks, 112

The ECO repeated r11 to the last digit (``eco after func fast setup 1.1014 hold 0.0248``), and the
respin used the same three spares. The GDS of both revisions are the same layouts as those of a build of
dbe9845, on which the extra-rule runs below ran (``strmcmp`` finds no difference, and does find the
A1 changes when given A0 and A1). The verdicts::

   SIGNOFF PASS lpc: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS lpc_a1: 32 passed; not applicable: levels, faults
   OWN CHECKS PASS: scan clock-slow clock-fast clock-typ floorplan xcheck a1-scan a1-xcheck xor localize
   SIGNOFF PASS: signoff of A0 and A1, and own checks

.. csv-table::
   :header: figure, A0, A1

   "setup, func, slow", +0.28592 ns, +0.28572 ns
   "hold, fast", +0.02484 ns, +0.024809 ns
   power (workload),  116.64 mW, 116.64 mW
   cells (synthesized), "26,161", "26,166"
   "die, aspect", "6,055,200 um2, 2.000", the same
   "pair interval, dump (workload)", "160, 1,036 cycles", the same

Both runs applied the release bars, and the ``record`` check of each found all 17 figures equal to its
row of runs/signoff.csv. The rebuilt LEF and Liberty of both revisions equal the committed copies in views/.
As at any release of over 10,000 cells, the command left the kit's extra DRC rules and the density
rules out.

The kit's extra DRC rules
-------------------------

``signoff run signoff/lpc_extra_rules.toml --only drc -j 6`` ran on A0's ECO database, and the same
with ``-D variant=a1`` on A1's respin database, each with its own output folder, both started at 22:03
on the build of dbe9845. Both GDS files are the same layouts as those of the release run above
(``strmcmp``). The command splits the
extra rules into six decks and runs them beside the main, front-end and well decks.

Each deck runs flat in a KLayout process of its own, four at a time a run. Start and end times, and the
markers in each deck's report:

.. csv-table::
   :header: deck, rules, A0, A1

   main (three decks), "back end, front end, wells", "6 to 10 min each, 0", "6 to 10 min each, 0"
   extra1, , "23 min, 0", "22 min, 0"
   extra2, , "15 min, 0", "15 min, 0"
   extra3, , "14 min, 0", "14 min, 0"
   extra5, , "7 min, 0", "7 min, 0"
   extra0, "front end (NW, Act, Gat, pSD, Cnt and others)", "3 h 43 min, 0", "3 h 42 min, 0"
   extra4, "latch-up (LU.c, LU.c1)", "stopped after 5 h 0 min, no report", "stopped after 5 h 0 min, no report"

Eight of the nine decks finished on each revision and found no marker. The latch-up deck had not
finished after five hours on either revision, so both runs were stopped at 03:10 and the command printed
no verdict. As on r05 and r06, the latch-up rules LU.c and LU.c1 therefore stay unchecked on this die.
The front-end deck, which had not finished on r05 and r06, finished here in 3 h 43 min. No pending row
stands for the latch-up deck, since a row on ``lpc:drc`` would also cover the main rules of every whole
run.
