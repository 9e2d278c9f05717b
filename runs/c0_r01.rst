C0, run c0_r01: derivative C0 on the compact outline
=====================================================

Run c0_r01 builds derivative C0, B0's RTL and constraints on a 3,120 x 1,560 um outline (4,867,200
um2), through B0's flow with C0's settings and scripts (flow/c0/), the hold ECO and the views. The
outline comes from the two bank rows, the clutter store lies flat at the channel's east end, and the
pins keep A0's map, re-spaced on the shorter edges (own check ``c0-pins``). The run went through five
clock trees. The figures below are those of the fifth, built with the scripts of commit 692d1ae,
unless a line names another, and its hold ECO those of the commit that lets the antenna repair pass
congested guides (section Route and hold ECO).

Placement
---------

Synthesis gives B0's 25,982 cells. The floorplan check on the placed database (``make
ci-floorplan-c0``) passes:

.. code-block:: text

   PASS outline: die 3120.00 x 1560.00 um, aspect 2.000, core (10.08, 11.34, 3109.92, 1549.8)
   PASS utilization: 62.3% of the core (cells and macros), target band (58.0, 64.0)
   PASS clutter store: pins south, at 2325.1 608.6 to 3109.6 945.0 um, channel 396.7 to 1164.4
   PASS scan chains: lengths [687, 687, 687, 687, 687, 687, 687, 686], 0 flops outside a chain, []
   PASS spare area: 3210 spare cells, 6.86% of the cell area
   PASS spare groups: 214 groups, 0 cells farther than 100 um from a spare flop []

The 64 clutter read registers and the 258 dump output registers are held in the strip of their rail
(130 north, 128 south) through global placement by flow/c0/place_split.tcl and then released to
detailed placement. Setup at placement, with ideal clocks, is +0.04 ns at the slow corner. A global
route of the placed database gave no overflow, with Metal2 at 21.7% and Metal3 at 32.0%.

.. image:: images/c0_r01_place.png
   :width: 600

.. image:: images/c0_r01_place_congestion.png
   :width: 600

The congestion map shows two hot bands, along the north and the south edge of the channel from
x of about 1,200 um to the clutter store, where the dump bus runs to the east pins beside the bank
rows. Neither overflows. The east end around the clutter store's west face, where both strips meet
the bus to bank 3, is warm but not hot, and the west mouth of the south strip is no worse than the
channel west of it. The front-end spreads east to about x = 1,300 um in the narrower channel, with
its densest cells in the west 500 um, and the middle of the channel is left to the crossbar and the
update lanes, with room to spare.

Clock tree
----------

B0's tree rules built the first tree. On the flow's placement estimate its register skew at the slow
corner was 0.589 ns (``make c0-tree-branches``), and the last stage of each leaf, sized by B0's
cts.tcl for its clock-pin slew alone, took 0.11 to 0.37 ns. The SRAM chains first failed with B0's
300 um spacing (``no tree buffer early enough for u_bank3/u_imag_sram``), since C0's registers sit
nearer the root, and at 450 um every SRAM gets its advance (0.75 to 0.93 ns).

C0 then balances the leaves after the tree (flow/c0/cts_balance.tcl). A leaf driver hung on the net
of another leaf moves up beside it, registers on trunk nets that arrive early get a leaf of their own,
and each leaf takes the size, or a small delay buffer ahead of it, that brings its registers to 0.05
ns after the mean latency. Five trees were built and four routed:

.. csv-table::
   :header: tree, balance estimate, "skew, estimate", "skew, routed (slow)", cause of the difference
   :widths: 10, 30, 12, 12, 36

   1, "placement, clock wires at Metal4 and Metal5 RC", 0.380 ns, 0.538 ns, "bank 3's dump leaves 0.3 ns late"
   2, "the same, clock nets routed on Metal4 and Metal5", 0.380 ns, 0.541 ns, "the same leaves"
   3, "global route, clock nets on Metal4 and Metal5", 0.367 ns, 0.430 ns, "five clock nets over the fanout limit of 8"
   4, "the same, leaves moved up only onto nets with room", 0.517 ns, "not routed", "nine leaves left two stages deep"
   5, "the same, leaves moved up to the nearest net with room", 0.364 ns, 0.344 ns,

The late registers of the first two trees hang on bank 3's dump gate, which sits at the south face
of the clutter store while half its registers lie north of it. Their 465 um feed crosses the macro
in the placement estimate (0.02 ns) and goes round its west end when routed (0.13 ns), and the slower
edge at its end made the next buffer 0.09 ns slower too. On that estimate the balance had put two
delay buffers on this path. The third tree times the clock on a global route of the placed database,
whose latencies differ from the routed ones by a near-constant 0.43 ns (standard deviation 0.05 ns
over the registers of tree 2, against 0.06 ns and extremes of -0.13 and +0.31 ns for the placement
estimate).

The third tree met the skew, but moving second-stage leaves up had put 9 to 12 loads on five clock
nets (the kit's default fanout limit is 8), which B0's tree never has. The fourth tree moved a leaf
up only onto a net with room and left nine leaves two stages deep, 0.15 ns late on the estimate, so
it was stopped before routing. The fifth moves each such leaf to the nearest net up its branch that
has room, and delays it there if it lands early.

The fifth tree's balance, on the global-route estimate at the slow corner (from the CTS log):

.. code-block:: text

   Clock balance before: 5495 registers, 2.266 to 2.970 ns, mean 2.596 ns, skew 0.704 ns
   Clock balance: 44 second-stage leaf drivers moved up beside their first leaf
   Clock balance round 0, 360 resized, 194 delayed: 5495 registers, 2.351 to 2.875 ns, mean 2.630 ns, skew 0.524 ns
   Clock balance round 3, 103 resized, 1 delayed: 5495 registers, 2.548 to 2.911 ns, mean 2.652 ns, skew 0.364 ns
   Clock balance buffers: 304
   Clock balance: 0 clock nets over the fanout limit of 8

On the routed database before the ECO, with its extraction, the branch report gives the register
latency at the slow corner as 2.118 to 2.462 ns (mean 2.282 ns, skew 0.344 ns), and at the fast
corner 0.867 to 1.046 ns (skew 0.179 ns). No clock net drives more than 8 loads (1,623 clock nets
counted on the routed database). The SRAM clock pins keep an advance of 0.744 to 0.930 ns on the
tree's estimate, and after legalization no register clock pin is over the 0.15 ns slew limit at the
slow corner on that estimate. The leaf drivers end as 322 ``sg13g2_buf_2``, 350 ``sg13g2_buf_4``,
79 ``sg13g2_buf_8`` and 139 ``sg13g2_buf_16``, where B0 has 673 and 196 of the first two and no larger
ones. Hold repair after the tree added 838 buffers at the fast corner and 16 at the slow one, against
782 and 14 for the first tree. The skew after the hold ECO and at sign-off's extraction is not known
yet.

The power estimate after the tree (``make power-estimate`` on ``4_cts.odb``, typical corner, workload
activity) is 98.85 mW for the fifth tree, 98.68 mW for the third, 99.09 mW for the first and 97.32 mW
for C0's tree before any balance, against 98.01 mW for B0's tree at the same stage, which sign-off
put at 96.42 mW. The balance costs about 1.3 to 1.8 mW, mostly in the internal power of the larger
leaves, so C0 is expected near 97 to 98 mW at sign-off, close under its goal of 99 mW.

.. csv-table::
   :header: "estimate after the tree, mW", B0 (b0_r01 rebuilt), "C0, no balance", "C0, tree 1", "C0, tree 3", "C0, tree 5"

   clock tree, 8.994, 8.489, 10.075, 9.641, 9.790
   total, 98.009, 97.319, 99.093, 98.684, 98.85


Route and hold ECO
------------------

Global route of the fifth tree ended with no overflow (Metal2 32.55%, Metal3 37.31%, Metal4 9.31%,
Metal5 12.94%) in 3 min 52 s, and detailed route with no violation and no antenna violation in 9 min
47 s, at 8 threads. Before the ECO, the flow's extraction gives:

.. code-block:: text

   eco before func slow setup 0.1441 hold 0.0479
   eco before func fast setup 1.2219 hold -0.0134
   eco before shift slow setup 6.9756 hold 0.0479
   eco before shift fast setup 7.3992 hold -0.0133

The first hold ECO of the fifth tree did not finish. Its repair in ``func`` at the fast corner added
89 cells, after which the incremental global route stopped with overflow (GRT-0116). With overflow
allowed for C0 (``LPC_ECO_ALLOW_CONGESTION``), the detailed route cleared every violation, but 17
nets then broke the antenna rules, and the detailed route after the diodes refused the guides that
the antenna repair had marked congested (DRT-0352). The antenna repair takes the same allowance
since (``repair_antennas -allow_congestion``), and the ECO then ended with no router or antenna
violation after four more detailed-route passes:

.. code-block:: text

   eco func cells added or resized: 89, nets rerouted: 178
   eco func router violations: 0, antenna violations: 0
   eco after func slow setup 0.1438 hold 0.0883
   eco after func fast setup 1.2219 hold 0.0253
   eco after shift slow setup 6.9756 hold 0.0746
   eco after shift fast setup 7.3992 hold 0.0213

The other three sessions had nothing to repair. After the ECO the branch report gives the register
skew at the slow corner as 0.342 ns (2.122 to 2.464 ns) and at the fast corner as 0.180 ns, on the
ECO's extraction. C0 carries 943 hold cells, against B0's 953 counted the same way.

The views (``make views-update-c0``) were built from the ECO's database and committed under views/c0.
The model's clock to ``m_dump_tdata[0]`` is 3.114 ns at the slow corner, 1.267 ns at the fast and
1.932 ns at the typical corner. The IR feed points from C0's routed grid (``make c0-ir-sources``) are
890 for VDD and 879 for VSS.

Own checks
----------

``make c0-own-checks`` on a copy of the ECO's database passed every step:

.. csv-table::
   :header: check, result

   c0-scan, "8 chains, 5,495 flops shifted, 0 flops without scan"
   "c0-clock-slow, -fast, -typ", "register skew 0.342 ns slow (2.122 to 2.464 ns), 0.180 ns fast; worst register clock-pin slew 0.161 ns slow, 0.067 ns fast"
   c0-floorplan, "the floorplan check on the routed database, compact outline"
   c0-xcheck, "1,200 cycles after reset, no control output unknown"
   c0-tie, "u_overflow_read_tie holds u_overflow_read_gate off"
   c0-pins, "452 signal pins (north 118, east 259, west 75) keep the map of views/a0/lpc.lef"
   c0-ir, "C0's IR feed points from its routed grid"

Sign-off
--------

``signoff run signoff/lpc_c0.toml --record -j 10`` on the ECO's database took 27 min 20 s::

   SIGNOFF PASS lpc_c0: 30 passed; not applicable: frozen, levels, faults, record

It wrote C0's 15 figures to runs/signoff.csv. The command does not take ``--record`` and
``--release`` in one run, and the run with the release bars, which compares the figures with that
record, was not started, since it would not have ended within the session. C0 is therefore not
signed off for a release yet.

.. csv-table::
   :header: figure, B0 (b0_r01), C0 (c0_r01)

   "setup, slow", +0.485 ns, +0.144 ns
   "hold, fast", +0.040 ns, +0.021 ns
   register clock skew (sign-off's clocks check), 0.976 ns, 0.342 ns
   port skew, , 0.161 ns
   power (workload), 96.42 mW, 97.34 mW
   static IR drop, "0.066% (0.79 mV)", "0.084% (1.01 mV), within the 2% share"
   die area, "6,055,200 um2", "4,867,200 um2"
   wire length, , "2,568,500 um"
   "coverage, lines and branches", "100%, 100%", "100%, 100%"
   "mutants, all and control", "28 of 30, 19 of 20", "93.3%, 95.0%"

DRC found no marker with the kit's main decks and LVS passed with the SRAM macros as black boxes.
The mutant survivors are those of B0's own draw: the bank's double forwarding hit, the overflow clear
behind the kept tie, and ``carry_save_valid`` held at 1 in reset (README, section Open).

Clutter-store grid and power by class
-------------------------------------

``make c0-clutter-grid`` (scripts/clutter_grid.py) reads the ECO's routed database and the IR folder
of the sign-off run above, both of this run:

.. code-block:: text

   Metal4-Metal5 vias per Metal4 stripe
   terminal   net  stripes fewest  most  total
   VDD!       VDD       68      2    12    176
   VDDARRAY!  VDD       64     10    10    640
   VSS!       VSS       68     12    12    816
   stripes by via count: VDD! 2 vias x64, VDD! 12 vias x4, VDDARRAY! 10 vias x64, VSS! 12 vias x68

   Metal5 straps over the VDD! band at the pin edge (y 608.58 to 647.40 um), and Metal5-TopMetal1 vias over the macro
   VDD: 2 straps over the band (centres y 613.58, 643.58), 120 Metal5-TopMetal1 vias over the macro
   VSS: 2 straps over the band (centres y 609.58, 639.58), 120 Metal5-TopMetal1 vias over the macro

   static IR drop at the supply terminals, from build/signoff/lpc_c0/ir
   VDD!       VDD: 1.199998 V at (2717.3600, 636.7460) on Metal1, drop 0.002 mV (0.0002% of 1.2 V)
   VDDARRAY!  VDD: 1.199999 V at (2717.3600, 799.5420) on Metal1, drop 0.001 mV (0.0001% of 1.2 V)
   VSS!       VSS: 0.000001 V at (2717.3600, 776.8100) on Metal1, drop 0.001 mV (0.0001% of 1.2 V)

   CLUTTER GRID PASS

Every Metal4 stripe of the macro has Metal5 vias: the 64 short VDD! stripes of the pin-edge band
(38.8 um tall) two each, one per VDD strap over the band, and the full-height stripes 10 to 12 each.
The IR analysis of sign-off gives one node voltage per supply terminal of an instance, so the drops
above are those of the three terminals, not a map over the stripes; the block's worst drop is
1.01 mV. ``make c0-clutter-grid-case`` shows the report failing on two copies of the database, one
without the VSS straps over the band and one without the vias of a VSS! stripe, and passing on the
routed one.

Power by class of the sign-off run (``make power-classes DIR=build/signoff/lpc_c0/power``), typical
corner, workload activity:

.. csv-table::
   :header: "class (mW)", B0 (b0_r01), C0 (c0_r01)

   macros, 63.26, 63.27
   "clock tree (buffers, macro chains, gates)", 8.54, 9.45
   flops, 18.95, 18.83
   hold cells, 0.73, 0.68
   other buffers, 1.44, 1.54
   logic, 3.50, 3.58
   total, 96.42, 97.34

The clock tree draws 0.91 mW more than B0's, which is the balance's delay buffers and larger leaves.

Not run or unchecked
--------------------

The kit's extra DRC rules have not run on C0's GDS, and B0's GDS, rebuilt at 101ad6a and since with the
two hooks that C0 sets, has not been compared with release 1.1's by ``strmcmp``. The first four trees'
routed databases are not kept. The global-route estimate of the balance was checked against the
routed extraction of the second tree only (per-register differences with a standard deviation of
0.05 ns).
