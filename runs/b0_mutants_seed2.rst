B0: survivors of the second mutant draw
=======================================

Sign-off draws its mutants of B0's RTL from the text of each expression, and ``--seed 2`` gives a
second draw beside the default one. We ran that draw on B0's RTL as ``make b0-rtl`` builds it (the
patches of 48682f2) with the benches of commit 6195fc3, and looked at every survivor for a way to
see it at a port. None has one, so no bench was changed, and the reasons are written down below.
Line numbers are those of the patched copy in ``build/b0/rtl``.

The draw
--------

``signoff run signoff/lpc_b0.toml --only mutants --seed 2 -j 2`` took 6 min 3 s (362 s in the
check)::

   FAIL  mutants      1 of 2 items passed, 362 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
           pass control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent, 1 set aside)

Sign-off runs the default draw, so this result does not enter B0's verdict. The two mutants set
aside by the command's rule were the write enable of bank 2's imaginary macro stuck at 1 and a
code-table write of row 28 that shows only through its clock gate's test pin, and each was replaced
by a new draw. The eight survivors are these.

.. csv-table::
   :header: no., draw, place, change, what it changes
   :widths: 5, 8, 22, 30, 35

   8, all, lpc_keep_and2.sv:9, "``u_overflow_read_gate`` pin B stuck at 0", "nothing, pin B is the kept tie-low"
   15, all, lpc_bank.sv:199, "bank 3 real overflow compare inverted", "the sticky overflow bit only"
   16, all, lpc_bank.sv:200, "bank 2 ``total_imag[32]`` stuck at 1 in the imaginary overflow detect", "the sticky overflow bit only"
   19, all, lpc_bank.sv:138, "bank 0 ``fetch_addr_q[4]`` stuck at 1 in ``hit_add``", "forwarding from the sum register"
   20, all, lpc_sequencer.sv:206, "``group_q == group_high`` stuck at 1 in ``product_q``", "a new product for every group"
   99, control, lpc_regs.sv:136, "register reset inverted for ``clear_overflow``", "the sticky bit is never cleared"
   101, control, lpc_sequencer.sv:183, "``~last_op`` stuck at 1 in the walk enable", "one step of the walk after a pair's last op"
   110, control, lpc_ingress.sv:123, "``~dump_wait_q`` stuck at 1 in ``decide``", "slots judged before ``dump_busy`` is seen"

Why no port sees them
---------------------

Overflow (8, 15, 16, 99). The bank's overflow detects feed only their OR into the sticky bit in
``lpc_dump``, and the clear command feeds only that bit's clear. The bit's one reader is
``u_overflow_read_gate``, whose pin B is the kept tie-low ``u_overflow_read_tie``, so STATUS[8] reads
0 whatever the bit holds. Mutant 8 forces pin B to the value that the tie already drives. It survives
the command's proof only because that proof cuts out instances, the tie among them.

Idle walk (101). The mutant lets the type, lag, group and remaining-op registers step in the cycle of
a pair's last op as well. ``busy_q`` is not mutated and falls after that op, so the walk takes exactly
one step and then holds, with ``remaining_q`` at 255. Nothing reads these registers while the
sequencer is idle. ``pair_ready`` and ``pair_ready_ahead`` are 1 through ``~busy_q``, and
``issue_valid``, ``issue_end`` and ``product_q`` are 0 through ``busy_q``. The next start loads every
walk register, and a start in the same cycle as the last op takes priority over the step. The
stepped type, lag and group still reach the operand select, whose registers load only on
``issue_product``, and the decode, where every lane is invalid without ``issue_valid``. From there
they set the address of an invalid op in the crossbar and in each bank's fetch, add and sum
registers, and on the macros' read address while the read enable is low. Every forwarding compare,
write enable, overflow detect and dump data register is qualified by a valid or dump bit of its own
stage, so an invalid op's address and data never reach a valid op.

Slot judgement (110). Without ``~dump_wait_q``, the ingress judges its slots from the code-cycle end
until ``dump_busy`` is seen, and in the cycle after it falls. In those cycles no beat lands, because
both ready registers are low from the end's own cycle on. In that cycle the slot that ends the code
cycle is full, and the other one is full as well or closed by ``local_marker_taken`` or by the
wait-limit look-ahead. A marker pair leaves both slots empty. A dropped local marker leaves the
local slot empty and the remote slot empty or holding a start beat, since a non-start remote beat
would have been dropped in the same cycle. A lone remote start beat neither
pairs nor is dropped by a judgement, and its wait-limit drop does not depend on ``decide``. So the
extra judgements find nothing to do.

Forwarding compare (19). With bit 4 forced to 1 the compare differs only when the fetch op's bit 4,
the low bit of its lag, is 0. It then misses two ops in adjacent cycles on one cell of an even lag,
and it takes a false hit for ops on lags 2i+1 and then 2i of one type and gate. The top level issues
neither. A pair's updates walk the lags upwards within a type and end on type 3, while the next pair
starts on type 0. Consecutive dump or sweep reads change the gate in every bank. The first dump read
after the marker pair's last update is at lag 15, which is odd, two updates of one cell are at least
four cycles apart, and the next code cycle's first update waits for the last beat of the dump. The
bank proof of ``make b0-formal``, run on a copy of ``lpc_bank.sv`` with this change, fails at step 9
after 2 s, with two back-to-back dump reads of word 0x040::

   summary:   failed assertion lpc_bank_check._witness_.check_311 at lpc_bank_check.sv:211.7-211.44 step 9
   DONE (FAIL, rc=2)

The same proof on the unchanged bank passed by k-induction in 3 min 33 s.

Product reload (20). The mutant starts the multiplier for every group instead of only the first group
of each lag. The history shifts only after a pair's last op has read its operands, so each reload
reads the same operands and the decode gets the same product in the same cycle. Only the multiplier's
activity changes. The held-product checker fails on it at the first reload::

   %Error: lpc_b0_product_check.sv:135: Assertion failed in lpc_tb.dut.u_sequencer.u_product_check.unnamedblk1:
   product check at 10307000: type 0 lag 0 took a new product a second time

That checker is bound into ``lpc_sequencer``, and the command's mutant netlist is flat, so it cannot
take part in the draw.

Simulation
----------

For this record mutants 19, 20, 101 and 110 were also written by hand into copies of B0's RTL and run
through all 18 runs of B0's three benches (Verilator 5.046, seed 1), with a hash of every output port
at every falling edge bound into ``lpc``. This harness lives in the build folder and is not kept. Every
run gave the same hash and cycle count as the unchanged RTL (for example ``PORTHASH e941332fff117f44
after 66946 cycles`` in ``workload``), except the six runs of mutant 20 with the checker bound in,
which stopped at the checker. The 90 runs took 3 min 28 s on two threads, builds included.

Before and after
----------------

.. csv-table::
   :header: item, before (README), after (this record)

   "seed 2, all", 25 of 30, "25 of 30, 1 set aside"
   "seed 2, control", not given, "17 of 20, 1 set aside"
   "seed 2 survivors with a written reason", "5 of 8 (101 named without analysis, 99 and 110 not named)", 8 of 8
   "default draw, all", 28 of 30, 28 of 30
   "default draw, control", 19 of 20, 19 of 20
   bench files changed, , none

``signoff run signoff/lpc_b0.toml --only lock,design,bench,coverage,mutants -j 2`` after ``make b0-rtl``
passed its five checks in 4 min 55 s, with bench 15 of 15, coverage 100% of lines and branches and
mutants of 28 of 30 and 19 of 20. Its survivors are 3, 10 and 95, those the README already lists.

Not checked
-----------

Mutants 101 and 110 are argued from the RTL and the simulation above, not proved at the top level,
and the command's own proof stopped at its conflict limit on both. The seed-2 draw was run once. An
earlier seed-2 run on B0's RTL before the code-table gate of the sixth patch caught the code-table
write that is set aside here, and did not draw mutant 110. B0's own benches still run under the
coverage and mutants checks of sign-off only, not under its ``bench`` check.
