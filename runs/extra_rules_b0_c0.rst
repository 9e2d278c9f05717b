The kit's extra DRC rules on B0 and C0, side by side
====================================================

``signoff run signoff/lpc_extra_rules.toml --only drc -j 4`` ran twice, started together at 22:55 as
the first runs of the session: with ``-D flow=build/b0/flow`` on B0's GDS and with ``-D
flow=build/c0/flow`` on C0's GDS, each with its own ``--out``. B0's GDS is the rebuild of commit
101ad6a, which ``strmcmp`` finds equal to the B0 GDS of release 1.2's first part (run record
release_1_2); C0's is that of run c0_r01, equal by ``strmcmp`` to the C0 GDS of the same release
run. The command's KLayout decks started at 23:01 (C0) and 23:02 (B0).

Beside them ran one 8-thread flow run at a time: release 1.2's first part (B0 and C0 from a clean
checkout, 22:56 to 02:04), then B0 (02:21 to 03:03) and A0 and A1 (03:12 to 04:10) of a clean
checkout of 50bce47 (run record release_1_2), with the landing check from 03:12 to 03:25 and a few
one-thread report scripts. The machine has 15 cores and 47 GB; memory in use
peaked at 29.6 GB (00:55, sampled every 30 s).

Each deck's time runs from the command's start of the deck (its command file) to the last write of its
report; the peak memory is KLayout's own figure in the deck's log, or for a deck that did not finish,
the resident size of its process when it was stopped.

.. csv-table::
   :header: deck, "B0: time, peak memory, markers", "C0: time, peak memory, markers"

   back end (main), "5 min, 2.18 GB, 0", "6 min, 1.86 GB, 0"
   front end (main), "7 min, 2.71 GB, 0", "5 min, 2.28 GB, 0"
   wells (main), "10 min, 2.53 GB, 0", "6 min, 1.72 GB, 0"
   extra1, "21 min, 1.55 GB, 0", "14 min, 1.13 GB, 0"
   extra2, "14 min, 1.46 GB, 0", "11 min, 1.17 GB, 0"
   extra3, "13 min, 1.88 GB, 0", "10 min, 1.51 GB, 0"
   extra5, "5 min, 2.58 GB, 0", "5 min, 2.02 GB, 0"
   "extra0 (front end)", "3 h 57 min (14,202 s in KLayout), 5.71 GB, 0", "2 h 11 min (7,871 s in KLayout), 3.94 GB, 0"
   "extra4 (latch-up, LU.c and LU.c1)", "not finished after 5 h 12 min (stopped at 04:14), 2.21 GB, flat", no report, "not finished after 5 h 13 min (stopped at 04:14), 1.79 GB, flat", no report

Both runs were stopped at 04:14, with only the latch-up decks left, to end the session's runs, and
the command printed no verdict. No deck that finished found a marker on either GDS, so there is
nothing to fix. C0's front-end extra
deck took 2 h 11 min against B0's 3 h 57 min (3 h 42 min in the earlier run, run record extra_rules_b0), on a die 20% smaller with about the same cells. The
latch-up deck ran on one core at 100% with its memory flat, as in every earlier try, and stays under
the ``tool:`` row ``lpc_extra_rules:drc``. The project's deck signoff/lpc_latchup.drc ran inside the
``drc`` check of both sign-off runs of release 1.2's first part and passed there (run record
release_1_2).

The main decks here are the kit's, run by the same command as inside sign-off; they found no marker
on either GDS, as sign-off's ``drc`` check did.
