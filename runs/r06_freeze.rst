r06: the frozen RTL and outline, the A1 cluster and the hold ECO
===============================================================

The flow ran from synthesis on the RTL of 4eb481a, with every cause read from r04 and r05 put in:

* The DUMPS counter takes its increment from a register, because synthesis had merged the count enable
  into the 16-bit incrementer and hung the ripple on ``dump_advance`` (3.5 ns from the gate to
  ``dump_count[15]`` on the r05 database).
* The AND2 ``u_dump_advance_gate``, its tie, the kept TREADY buffer, the ``dumping`` register and the
  TVALID register are placed together 30 um west of the clutter store's pin edge, and an ``sg13g2_buf_8``
  drives TREADY from the port to the kept buffer. In r05 the kept buffer stood at the port, 2.4 mm from
  the gate.
* The flow, and only the flow, holds every path through the gate to 4.2 ns, the A1 budget.
* The die is 3,480 um wide, sized from the r05 cell area for 52%.
* Metal5 capacitance at 0.19 fF/um and a hold margin of 0.1 ns, which r05 had set but not routed.

Global routing had no overflow (Metal2 at 24%, Metal3 at 26%), detailed routing ended with no violation,
and the flow took about 35 minutes at 8 threads, 14 of them in detailed routing. The flow could not meet
its own 4.2 ns hold on ``dump_advance`` (-1.3 ns at global route, at the clutter store's A_MEN), which
sign-off does not judge.

``signoff run --only timing,layout`` on the routed database gave setup +0.221 ns, hold -0.0146 ns at the
slow corner on four endpoints (``u_bank2/sum_real_q[2]`` to B_DIN[2], and scan inputs in the dump stage),
and passed everything else, capacitance and IR included. The ECO stage (``make eco``, flow/eco.tcl) then
ran on that database. It extracted as sign-off does, added 47 delay cells, legalized only them, rerouted
93 nets, repaired one antenna that the reroute made, and wrote the variant ``eco`` in 16 minutes::

   eco before func slow  setup 0.2208 hold -0.0145     eco after func slow  setup 0.2207 hold 0.0597
   eco before func fast  setup 1.1273 hold -0.0046     eco after func fast  setup 1.1273 hold 0.0411
   eco before shift slow setup 6.6298 hold -0.0146     eco after shift slow setup 6.6298 hold 0.0597
   eco before shift fast setup 7.2675 hold -0.0046     eco after shift fast setup 7.2675 hold 0.0356

Whole sign-off
--------------

``make signoff SIGNOFF_ARGS=--record`` on 2a29d71, with the flow and the ECO already built by that commit,
ran the command and the project's own checks. Its figures are in ``signoff.csv``::

   SIGNOFF PASS lpc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   setup +0.221 ns (func, slow), hold +0.036 ns (shift, fast), 23,290 endpoints, 2 exceptions
   cell area 718,080 um2, utilization 52.0%, die 3,480 x 1,740 um, 38,397 placed cells
   power 117.2 mW, IR drop 1.32 mV (0.11%) fed at 1,074 VDD and 1,064 VSS TopMetal2 crossings
   lvs 11 of 11, drc 3 of 3 (main rules; extra rules and density not run), routing 0 violations
   mutants 28 of 30, coverage 100% lines and branches
   SCAN SHIFT PASS: 8 chains, 5536 flops
   CLOCK REPORT PASS (slow): clk registers 2.164 to 2.604 ns, mean 2.424, skew 0.440; macros 1.692 mean
   FLOORPLAN CHECK PASS: 52.0%, spares 6.88% of cell area in 259 groups, chains of 692 flops
   XCHECK PASS: 1200 cycles after reset, no control output unknown

``make signoff`` on a clean checkout of 1f51966, after ``make test``, rebuilt the flow from the clock tree
on, the ECO and the sign-off in 58 minutes. It gave SIGNOFF PASS, its ``record`` check found all 17 figures
equal to ``signoff.csv``, and the own checks passed.

The kit's extra DRC rules were left out, as a release of over 10,000 cells leaves them out, and are run on
their own by ``signoff run signoff/lpc_extra_rules.toml --only drc``. On r06 and on r05 the four shorter of
their six decks found no marker, and the latch-up and front-end decks had not finished after about three and
five hours. The density rules were not run, since the block carries no metal fill.

Review runs
-----------

``make dr-timing`` on the ECO variant, with the flow's SPEF, which reads hold 15 to 90 ps lower than sign-off:

* DR8: at the slow corner the macro clocks arrive 0.73 to 0.96 ns before the mean arrival at the
  registers of their unit. Of 525 SRAM input pins, 5 DIN pins miss hold by up to 0.023 ns on this
  estimate (none at the fast corner). Sign-off's extraction meets hold at every pin.
* DR12: the worst read register has +0.904 ns at the slow corner (clutter store), the worst bank +1.029 ns.
* DR13: with the spare OR2 and inverter 19 um from the gate, TREADY reaches the gate output at 8.213 ns.
  Of the 48 endpoints, 2 miss: the A_MEN pins of bank 0, at -0.108 ns (imaginary) and -0.049 ns (real).
  The dump clock gate keeps +0.041 ns, the registers at least +0.599 ns. r04 missed by 3.748 ns.
