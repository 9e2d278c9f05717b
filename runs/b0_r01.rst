B0, run b0_r01: the first full run of stepping B0
================================================

Run b0_r01 builds stepping B0 from its RTL (A0's with ``eco/a1.patch`` and the six patches of
``eco/b0/``) through the flow of ``flow/b0/`` and the hold ECO, with the scripts of commit 81779f7
(``make b0-eco``, then ``make views-b0``). A0's outline, pin map, macro places, supply grid, keep-out
and IR feed points are kept, and B0's abstract matches A0's 454 pins and 550 pin shapes exactly
(own check ``b0-pins``). Sign-off of ``signoff/lpc_b0.toml`` with the release bars passes at
96.42 mW, under B0's goal of 99 mW.

Flow
----

Synthesis gives 25,982 cells with 18 clock gates, against A0's 26,161 cells and 11 gates. At
placement the first trial let the pin placer choose B0's pins from its own placement, which moved
TREADY 55 um from its A0 place, so the floorplan now fixes every signal pin at A0's abstract
(flow/b0/floorplan_pins.tcl). Before the tree the flow's constraints give the SRAM clock pins their
planned advance of 0.8 ns as a latency (flow/constraints/lpc_b0_func.sdc, left out under sign-off),
so that repair at placement sees the real budget from TREADY to the read enables. The placer put
the TREADY port buffer 2.3 mm from its port (1.07 ns of wire), and flow/b0/place_dft.tcl moves it
back to the port. The tree moved the dump clock gate 950 um from its enable logic, and setup repair
does not rebuffer a net of one load, so flow/b0/cts.tcl puts a buffer beside the driver of every
gate enable more than 300 um long (4 buffers). It also merges leaves that a gated branch left over
the fanout limit (8 merges).

.. csv-table::
   :header: stage, "setup WNS, slow", "hold WNS, fast", other
   :widths: 20, 15, 15, 50

   placement (ideal clocks),     +0.063 ns, +0.114 ns, "utilization 50.1%, spares 7.75%"
   clock tree,                   +0.124 ns, +0.099 ns, "1,352 tree buffers, 853 hold buffers, estimate 98.0 mW"
   global route,                 , , "0 overflow, Metal2 23.8%, Metal3 26.6%"
   detailed route,               , , "0 violations, 0 antenna nets, 24 diodes, 25 min 43 s to GDS"
   "hold ECO (func, fast)",      +1.126 ns (fast), +0.044 ns, "100 cells, the three other sessions had nothing to repair"

Timing before the ECO comes from the flow's own one-corner sessions with placement parasitics. The
estimate at the clock tree (``make power-estimate`` on ``4_cts.odb``) read 98.0 mW, and sign-off
then found 96.4 mW, as the estimate's logic is about 1 mW high. The hold ECO added or resized 100
cells on ``u_bank2/u_real_sram`` B_DIN, so B0 carries 953 hold cells against A0's 1,061 (both
counted as the class table below counts them).

Sign-off
--------

``signoff run signoff/lpc_b0.toml --release`` on the ECO's database::

   SIGNOFF PASS lpc_b0: 31 passed; not applicable: frozen, levels, faults

The first run with the release bars failed only its ``record`` check, since runs/signoff.csv had no
row for B0. A run with ``--record`` wrote B0's figures, and the release run was repeated on the same
database.

.. csv-table::
   :header: figure, A0 (r11), B0 (b0_r01)

   "setup, func, slow", +0.286 ns, +0.485 ns
   "hold, fast (shift)", +0.025 ns, +0.040 ns
   "TREADY, worst path (func, slow)", +0.358 ns in A1, +0.840 ns to u_bank3/u_imag_sram A_MEN
   power (workload),  116.64 mW, 96.42 mW
   cells (synthesized), "26,161", "25,982"
   placed cells, , "36,665"
   "utilization, spares included", 51.9%, 50.8%
   "spares, groups", "7.24%, 271", "7.24%, 245"
   scan chains, "8 of 693 to 694", "8 of 690 to 691"
   static IR drop, "0.105%", "0.066%"
   coverage, "100%, 100%", "100%, 100%"
   "mutants, all and control", "28 of 30, 20 of 20", "28 of 30, 19 of 20"
   "pair interval, dump (workload)", "160, 1,036 cycles", "160, 1,036 cycles"

Power by class
--------------

``make power-classes`` on each sign-off power folder (power/instances.tsv at the typical corner, with
the activity of the workload run):

.. csv-table::
   :header: class, A0 (r11) cells, A0 mW, B0 (b0_r01) cells, B0 mW
   :widths: 20, 15, 12, 15, 12

   macros,         9,     63.261,     9,  63.260
   clock tree, "2,223",   26.359, "1,370",   8.535
   flops,      "5,548",   21.380, "5,526",  18.952
   hold cells, "1,061",    0.743,   953,     0.733
   other buffers, "4,333", 1.416, "4,346",   1.441
   logic,      "802,521",  3.477, "820,840", 3.501
   total,           ,    116.636,     ,     96.421

The clock tree holds the tree buffers, the macro clock chains and the clock gates, and logic holds
every other cell, the filler cells included. The tree gives 17.8 mW of the 20.2 mW saved and the
gated flops 2.4 mW. The macros draw what their accesses cost in both.

Clock tree
----------

The own check ``b0-clock-slow`` on B0's extraction gives the register insertion delay at the slow
corner as 2.082 to 3.058 ns (mean 2.577 ns) and the SRAM clock pins at a mean of 1.784 ns, which is an
advance of 0.793 ns. A0's tree spans 2.131 to 2.633 ns. B0's register skew of 0.976 ns is about twice
A0's 0.502 ns. Setup, hold and the port budgets still pass at sign-off, and the hold ECO needed fewer
cells than A0's. The worst clock-pin slew is 0.179 ns at the slow corner, and sign-off's
typical-corner bar of 0.15 ns passes.

Register skew
-------------

The branch report (``make b0-tree-branches``, scripts/clock_branches.tcl) times every register by the
clock gate above it, on the tree's placement estimate and on the routed database before the ECO with
its extraction (``BRANCH_ODB_b0=.../base/6_final.odb BRANCH_SPEF=.../eco/eco/source``), from a rebuild
of B0 at commit 101ad6a whose ECO ends at the figures above. At the slow corner, in ns:

.. csv-table::
   :header: branch, flops, "gate input, estimate", "gate input, routed", gate delay, "mean, estimate", "mean, routed", "routed, against ungated"

   u_bank3 pipeline, 439, 1.588, 1.237, 0.170, 2.802, 2.335, -0.210
   u_dump dump, 636, 1.349, 0.998, 0.173, 2.793, 2.349, -0.196
   u_bank3 dump, 64, 1.957, 1.579, 0.180, 2.855, 2.405, -0.140
   u_regs code, 512, 2.010, 1.618, 0.164, 2.855, 2.485, -0.060
   u_bank2 pipeline, 439, 1.803, 1.517, 0.196, 2.878, 2.518, -0.027
   ungated (clk), 840, , , , 2.852, 2.545, 0
   u_history, 1024, 1.869, 1.703, 0.179, 2.777, 2.620, +0.075
   u_bank1 pipeline, 439, 1.959, 1.827, 0.169, 2.954, 2.786, +0.241
   u_decode product, 128, 2.196, 2.065, 0.171, 3.008, 2.832, +0.287
   u_bank0 dump, 64, 2.314, 2.185, 0.169, 3.126, 2.962, +0.417
   "all 5,526 registers", , , , , "2.517 to 3.256", "2.075 to 3.053", "skew 0.979"

Nine smaller branches lie between these. The gates themselves take 0.16 to 0.21 ns (0.38 ns for the
register-interface gate) and do not set the skew. The tree builder gives each gated net a tree of its
own (2 to 12 buffers deep) and treats the gate's clock pin as a sink of the tree above it, and on its
estimate it brought the branch means to within 0.35 ns of each other, with the deep west and east
branches fed early (gate input 1.35 to 1.6 ns against 2.2 to 2.3 ns near the root). Routing then made
the tree 0.13 to 0.45 ns faster than that estimate, and most where the trunk to the gate is long: the
platform's clock wire (2.49 kohm and 0.145 pF per mm) has about twice the resistance that extraction
gives B0's long tree nets, so the branches on long trunks (u_bank3, u_dump, u_regs) were built for
delay that routing removed, and came out 0.2 ns early, while the short ones near the root (u_bank0 dump,
u_decode, the ingress slots) came out 0.2 to 0.4 ns late. The branch means spread 0.63 ns after routing.
Inside a branch the last stage adds 0.11 to 0.29 ns, because cts.tcl sizes each leaf driver for its
clock-pin slew alone, and the arrival at the leaf inputs spreads by up to 0.3 ns in the ungated tree.

B0 stays as released. C0 balances its leaves after the tree on an estimate with clock wires at the
resistance of Metal4 and Metal5, which put B0's branch means within 0.03 ns of their routed latency on
average (largest differences about 0.1 ns each way, skew 0.845 ns on that estimate against 0.979 ns
routed).

Own checks
----------

``make b0-own-checks`` on a copy of the ECO's database:

.. csv-table::
   :header: check, result

   b0-scan, "8 chains of 690 and 691 flops traced and shifted, 0 mismatches"
   "b0-clock-slow, -fast, -typ", "0 tree pins over a slew limit"
   b0-floorplan, "utilization 50.8%, spares 7.24% in 245 groups, every cell within 100 um of a spare flop"
   b0-xcheck, "RTL and routed netlist, 1,200 cycles after reset, no control output unknown"
   b0-tie, "u_overflow_read_tie holds u_overflow_read_gate off, 8 detects and 4 bank flags feed the sticky bit"
   b0-pins, "454 pins with 550 shapes and the outline 3,480 x 1,740 um equal A0's abstract"
   b0-ir, "the grid gives A0's 2,138 IR feed points"

The latch-up deck (``make latchup`` with B0's GDS) found no LU.c or LU.c1 marker on B0, as on A0.

Rebuilt from a clean checkout
-----------------------------

A clean clone of commit ba28a6a, with an empty build folder, rebuilt A0's flow (27 min 50 s), its
hold ECO (17 min), the A1 respin (8 min 28 s) and B0's flow and ECO (33 min 37 s) at 8 flow threads.
A0's ECO ended at ``eco after func fast setup 1.1014 hold 0.0248`` as in release 1.0.1, the respin used
the same three spares, and B0's ECO ended at ``eco after func fast setup 1.1262 hold 0.0440`` as in this
run. ``strmcmp`` finds the A0 and A1 GDS equal to those of the release 1.0.1 run and B0's equal to this
run's, and it does find the A1 changes when given A1 and A0. Sign-off was not repeated on the rebuilt
databases.

Not run or unchecked
--------------------

The kit's extra DRC rules were not run on B0's GDS in this run. B0's own benches run under the
coverage and mutants checks of sign-off, and not under its ``bench`` check. The skew above was not
reduced on B0.
