r07: the flow's A1 budget taken from the r06 what-if
=====================================================

r06 held the fan-out of ``dump_advance`` to 4.2 ns in the flow and missed that by about 1.3 ns at global
route, while its what-if timing of the A1 connection missed by only 0.108 ns. The r06 what-if put the AND2's
output 5.73 ns after the mean clock arrival in A1 and 1.44 ns after it in A0, which gives 4.9 ns once the
clock-path credit of A0 is taken off. This run changed that value alone, on the RTL of 4eb481a, in a build
folder of its own.

The flow's own miss fell to -0.53 ns at global route (the clutter store's A_MEN again), but the what-if on
the routed database, with the flow's SPEF, came out worse than r06::

   TREADY reaches its kept buffer at 7.495 ns and the gate output at 8.199 ns
   clock gate 9, 1 miss, -0.002     A_MEN 9, 3 misses, -0.131 (bank 0 real)
   A_REN 9, 0 misses                register 20, 1 miss, -0.090 (dumping)

With the looser bound, repair left the paths to bank 0 and the dumping register slower than r06 did. Setup
of A0 improved to +0.423 ns at the slow corner before the ECO. The change was not kept: the flow holds 4.2 ns
again, and r06 stays the signed-off database. The ECO and the sign-off were not run on r07.
