The kit's extra DRC rules on B0
================================

``signoff run signoff/lpc_extra_rules.toml --only drc -j 4 -D flow=build/b0/flow --out
build/signoff/extra_b0`` ran on B0's GDS from a rebuild of commit 101ad6a, whose hold ECO ends at the
figures of run b0_r01 (``eco after func fast setup 1.1262 hold 0.0440``). It was the first run on a
freshly set-up machine (15 cores, 47 GB) and started at 17:37, with the KLayout decks starting at
17:44. Beside it ran at most one 8-thread flow run of C0, the C0 clock-balance trials on two threads,
and from 21:24 the landing check. Memory in use on the machine peaked at 17.7 GB (sampled every 30 s).

.. csv-table::
   :header: deck, finished after, "peak memory (KLayout's own report)", markers

   back end (main), 38 min, 2.09 GB, 0
   front end (main), 33 min, 2.82 GB, 0
   wells (main), 35 min, 2.66 GB, 0
   extra1, 18 min, 1.73 GB, 0
   extra2, 12 min, 1.54 GB, 0
   extra3, 25 min, 1.97 GB, 0
   extra5, 25 min, 2.71 GB, 0
   "extra0 (front end)", "3 h 42 min (13,321 s)", 5.99 GB, 0
   "extra4 (latch-up, LU.c and LU.c1)", "not finished after 4 h 42 min (stopped at 22:26)", "2.21 GB, flat from its first hour", no report

Times are from the start of the decks to the last write of each deck's report. Every deck that
finished found no marker, so B0's front-end extra deck, which had no result in release 1.1, is now
clean as A0's is. The latch-up deck stays under the ``tool:`` row ``lpc_extra_rules:drc``, and the
project's deck signoff/lpc_latchup.drc found no marker on B0 in run b0_r01.

The same run on C0's GDS was not started, since C0's hold ECO ended only late in the session, and the
kit's front-end deck takes about as long as the rest of a session.
