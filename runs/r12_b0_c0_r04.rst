Runs r12, b0_r04 and c0_r04: antenna diodes at the macros
==========================================================

Runs r12 (A0, and A1 respun on it), b0_r04 and c0_r04 lay out every revision again with an antenna
diode beside each macro input and each gate that a macro output drives, and with an antenna pass at
the end of the hold ECO (review item DR34; specification, section Antenna diodes). The RTL of every
revision is that of r11 (A0, A1) and of b0_r03 (B0, C0). All were built in the working build at 8
flow threads from commits 2456fef, 3d27c17 and 99e367b: ``make eco``, ``a1-synth`` and ``a1`` for
A0 and A1, ``make b0-eco`` and ``make c0-eco``. Each was signed off with the release bars by
``signoff run ... --release -j 4`` on that build, and the own checks of each ran after it. The IR
feed points from the routed grids equal the committed signoff/lpc.power.toml and
signoff/lpc_c0.power.toml, and A0's abstract equals the committed views/a0/lpc.lef, which B0's and
C0's floorplans read.

Fault
-----

The GDS files of r11 (A0 and A1), b0_r03 and c0_r03 break the technology's antenna limit on SRAM
inputs: 7 to 14 nets each, up to 277 on Metal2 against 200, as metal area summed up the layers over
gate area, with a driver or diode counted only from the metal that joins it. The worst nets are
address inputs, such as A_ADDR[7] of bank 0's imaginary SRAM on A0 (277). Sign-off's antenna check
(check_antennas on the routed wires) sees neither the metal nor the gates inside a macro, its drc
leaves antennas aside, and the kit's antenna deck counts a driver that only a higher metal joins, so
every check passed. The SRAM's own wire on an input takes up to 41% of the limit
(ANTENNAMAXAREACAR up to 82 in its LEF). Those figures are of the strict reading of the earlier GDS
files; they were not rebuilt for this record, so the own check ``antenna`` has not run on them.

Mend
----

After the setup repair at global route, ``flow/route_diodes.tcl`` puts an sg13g2_antennanp beside
each signal input of a macro, 1 um outside the macro's edge nearest the pin, and beside each gate
that a macro output drives, wherever no diode of the net lies within 10 um, legalizes them and routes
their nets incrementally. A pin or gate whose diode legalization moved more than 40 um away (50 um on
C0) gets another, and the stage stops if any is still without one. The hold ECO gives a net that a
hold buffer splits its diode in the same way, C0's skew and setup ECO likewise, and A1's respin,
which adds no cell, stops unless every pin and gate is still served.

============================ ========= ========= =========
diodes                       A0, A1    B0        C0
============================ ========= ========= =========
beside macro inputs, route   1,604     1,604     1,607
beside macro-driven gates    320       320       320
added by the hold ECO        4         32        46
from the router's repair     116       100       87
total sg13g2_antennanp       2,044     2,056     2,060
============================ ========= ========= =========

The first C0 route stopped on three pins of the clutter store without a diode within 40 um: the
store ends at the core's east edge and the dump stage fills the rows below its last pins, where the
nearest free sites lay 43 to 46 um away after the tree. C0 therefore accepts 50 um
(``LPC_DIODE_REACH``). A0 and B0 were routed before that setting existed; the script reads it only
where C0's configuration sets it, and the route stages' fingerprints were brought to the new script
without a new route.

First check, and the antenna pass
---------------------------------

The strict antenna check (``make antenna-a0`` and the like) on the first layouts with the diodes
found no gate above the limit on B0, two nets on A0 at 218.0 and 214.3 (B_ADDR[9] of bank 1's real
SRAM, A_REN of bank 3's imaginary SRAM), and one net on C0 at 267.0 (B_ADDR[8] of bank 0's
imaginary SRAM). The same two on A0 stood at 218.0 and 214.3 on A1. In all three the router had
reached the diode by Metal3 and run the pin's wire on Metal2 into the channel: a clip of C0's GDS
around the pin, run through the deck in 3 s, kept 267 with the diode's Activ removed, and the
Metal2 joined to the gate below Metal3 was 53.4 um2, 39.2 of it the route's. ``scripts/diode_join.py``
follows each macro input's wire over Metal1, Via1 and Metal2 alone and estimates the gate's ratio
from that Metal2 and the SRAM's ANTENNAMAXAREACAR: it gave 219.7, 214.2 and 267.7 on those nets,
and 180.9 at most elsewhere (A_ADDR[1] of bank 2's real SRAM on B0). The hold ECO's last session now
routes each net estimated above 190 again on Metal4 and Metal5, so that only the pin's access stays
on Metal2. It rerouted the two nets on A0 and the one on C0, and found none on B0, whose GDS then
equalled that of the first layout by KLayout's layout comparison, so B0's sign-off and own checks
of that layout stand for b0_r04. After the pass the script lists no net on any revision.

Sign-off's drc on the first C0 layout found one Metal2 notch of 5 nm (M2.b) at (1263.84, 715.09) um,
in the router's wiring of ``u_cmul/net9606``, where the detailed router had counted no violation.
C0's configuration names that net to the antenna pass (``LPC_REROUTE_NETS``), which routes it again
on Metal4 and Metal5.

Results
-------

Sign-off with the release bars on the working build, and the own checks:

.. code-block:: text

   SIGNOFF PASS lpc: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS lpc_a1: 32 passed; not applicable: levels, faults
   SIGNOFF PASS lpc_b0: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS lpc_c0: 31 passed; not applicable: frozen, levels, faults
   OWN CHECKS PASS: scan clock-slow clock-fast clock-typ floorplan xcheck antenna a1-scan a1-xcheck a1-antenna xor localize
   B0 OWN CHECKS PASS: b0-scan b0-clock-slow b0-clock-fast b0-clock-typ b0-floorplan b0-xcheck b0-tie b0-pins b0-ir b0-antenna
   C0 OWN CHECKS PASS: c0-scan c0-clock-slow c0-clock-fast c0-clock-typ c0-floorplan c0-xcheck c0-tie c0-pins c0-ir c0-antenna

=============================== ================ ================ ================ ================
figure                          A0 (r12)         A1 (r12)         B0 (b0_r04)      C0 (c0_r04)
=============================== ================ ================ ================ ================
setup slack, func, slow         +0.266 ns        +0.265 ns        +0.649 ns        +0.267 ns
hold slack, worst scene         +0.028 ns        +0.028 ns        +0.012 ns        +0.008 ns
                                (shift, fast)    (shift, fast)    (func, fast)     (func, fast)
power, typical                  116.68 mW        116.68 mW        96.50 mW         97.56 mW
static IR drop                  0.105%           0.105%           0.069%           0.082%
register skew, slow (sign-off)  0.495 ns         0.495 ns         1.030 ns         0.458 ns
utilization (floorplan check)   51.9%            the same         50.8%            63.4%
spares (floorplan check)        7.25%, 271       3 used           7.37%, 250       6.11%, 207
design area (OpenROAD)          3,100,971 um2    3,100,971 um2    3,034,386 um2    3,033,821 um2
strict antenna check            none at 200      none at 200      none at 200      none at 200
=============================== ================ ================ ================ ================

A0's TREADY what-if of review item DR13 (``make dr-timing``) gives +0.390 ns at 48 endpoints, and
sign-off of the routed A1 reads +0.364 ns at the worst of them, A_MEN of bank 0's imaginary SRAM.
A1's respin used the same three spare cells and rerouted 14 nets, and found every macro pin and
macro-driven gate still served by a diode. The XOR of A1's GDS against A0's shows no difference
below Metal1 (Metal1 to Via3 differ, 245 s).

Sign-off's cell area grows by about 10,500 um2 with the diodes (B0: 646,857 um2 on b0_r03, 657,101
on b0_r04). The floorplan check counts no antenna cell, so its utilization and spare share are those
of the earlier layouts.

Checks of the checks
--------------------

``make antenna-case`` draws a gate under a Metal2 plate at a ratio of 308: alone, and with a diode
joined to the plate only through Metal3, the strict check fails (the kit's deck passes the second),
and with the diode on the gate's own Metal1 it passes. ``scripts/diode_join.py`` listed the three
nets above on the databases before the antenna pass. The strict deck took 12 to 21 minutes a GDS at
2 to 4 threads, beside the other runs.
