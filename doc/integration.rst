================================
Olivaceous-LPC integration notes
================================

Olivaceous-LPC is delivered as one flat hard block (``lpc``) of 3.48 x 1.74 mm with nine SRAM
macros inside, whose cells and macros fill 51.9% of the core (run r11) in A0 and A1 and 50.8% in
stepping B0 (runs b0_r01 to b0_r03). The three revisions share the outline, the pin map and the supply pins. These notes give the chip
team what it needs to place, power, clock, reset and test the block. The ports and their behaviour
are in the Olivaceous-LPC interface document, and the design itself in the Olivaceous-LPC
specification.


Clocks
======

The block has one clock pin, ``clk``, at 106 MHz (9.433 ns) in functional mode and 25 MHz in scan
shift. It enters on the north edge between banks 1 and 2, and the block's own tree takes it from
there. At the slow corner of run r11, in functional mode, the tree reaches the registers 2.179 to
2.679 ns after the pin (mean 2.493 ns) and the macro clock pins earlier by design (mean 1.738 ns), as
the clock report gives it on sign-off's libraries and extraction.
In B0 (run b0_r03, the same report) the registers are reached 2.065 to 3.150 ns after the pin (mean
2.606 ns) and the macro clock pins at a mean of 1.815 ns. The port budgets count from the mean register
arrival, so the chip must allow for this insertion delay when it balances ``clk``.

The register interface runs on ``axil_clk`` at 53 MHz, which the block makes from ``clk`` with its
own clock gate (``u_axil_clk_gate``). The chip's clock controller gives the phase on
``axil_clk_en``. It must be high in exactly the ``clk`` cycles that end with an edge of the chip's
register-bus clock, so it alternates low and high on every core cycle, and the chip's 53 MHz
register clock must be derived from the same ``clk`` so that its edges fall on those core edges. The
AXI4-Lite ports are timed against ``axil_clk`` with 8.5 ns on each side, and ``axil_clk_en`` against
``clk`` with 40% of the period. Nothing in the block is asynchronous, and no synchronizer is needed
between the chip and the block.


Resets
======

``rst_n`` resets the core and is synchronous to ``clk``. ``s_axil_aresetn`` resets the register
interface and is synchronous to the register clock. Both are active low. The minimum lengths are
4 ``clk`` cycles for ``rst_n`` and 2 register-clock cycles (4 ``clk`` cycles) for
``s_axil_aresetn``. ``clk`` must run, and ``axil_clk_en`` must keep toggling, while either reset is
low.

The two resets are independent and may be applied and released in any order. At power-up, assert
both together and release ``s_axil_aresetn`` first, so that the code table can
be written while the core sweeps its banks. After ``rst_n`` rises the block sweeps its banks for
about 1,030 cycles with both site streams not ready, and then drops stream data until it has seen
one code-cycle end. A register-interface reset leaves the core running, and resets the code table
to all codes +1.

``rst_n`` reaches the site streams' TREADY outputs through one AND gate, and ``s_axil_aresetn``
reaches AWREADY, WREADY and ARREADY the same way. These are the only paths from an input to an
output. Each has about 1.6 ns of the period inside the block with the budgets above, so the chip
should drive ``rst_n`` from a register near the west edge.

A core reset aborts a dump without TLAST, and the next dump starts again at beat 0, so the
packetizer should be reset with ``rst_n`` or be told of the reset.


Scan
====

Full scan runs in eight chains, from ``scan_in[i]`` to ``scan_out[i]``, and ``scan_en`` high
selects shift. The scan pins are on the north edge, chains 0 to 3 in the gap between banks 0 and 1
and chains 4 to 7 in the gap between banks 2 and 3. Shift runs on ``clk`` at 25 MHz (40 ns). In
``shift`` the scan ports have 10 ns of the period on each side and every other port 40%. On run r11
each chain holds 693 or 694 flops (5,548 in all, spare flops included), and the shift simulation
passes through every chain.

In shift every clock gate passes every edge, because each takes ``scan_en`` as its test enable.
``axil_clk_en`` then has no effect, and every register, those of the register interface included,
shifts on ``clk``. The chains are stitched after placement, so their order is taken from the
netlist view.

The nine macros are not in the chains, and their BIST inputs are tied inactive inside the block, so
scan does not test them and the chip has no BIST access to them. After a scan test the chip must
apply ``rst_n``. The core reset sweeps the banks to zero, and the clutter store is not used again
until a capture has rewritten it.


Pins and placement
==================

====== =======================================================================================
edge   pins
====== =======================================================================================
west   ``rst_n``, both site streams (``s_loc_*``, ``s_rem_*``), above the keep-out
north  ``s_axil_*`` at the north-west corner, ``clk``, ``axil_clk_en`` and the scan pins in the
       gaps between the north row of macros
east   ``m_dump_*``, split north and south of the clutter store
south  none
====== =======================================================================================

North pins are on Metal2 and west and east pins on Metal3. The pin placer may put the west pins
anywhere from 10 um above the keep-out up to the foot of the north row of macros, and on the A0
abstract of run r11 they lie between 659 and 1,345 um. The two site sources are expected to abut the
west edge (3.8 ns budget). The dump stream's packetizer is across the die, and the 4.7 ns budget
leaves the chip the rest of the period to buffer the 259 dump wires to it.

The chip's process and temperature monitor goes into the keep-out at the block's south-west corner,
150 x 150 um from the die corner, near the chip's pads. The block has no cells, signal wires or grid
inside it, and no pins on the south edge. Signal routing of the block stays on Metal1 to Metal5.

Pin map
-------

The table below lists the signal pins of each edge as the A0 abstract of run r11 places them.
Positions are pin centres in um from the block's south-west corner, along x on the north edge and
along y on the west and east edges. The pin placer spreads the bits of a bus over the range given,
in no order of bit index, so the position of a single bit is taken from the LEF. The table is
written from the LEF by ``make views-pins``.

.. pin map, generated by scripts/views_pins.py from the A0 abstract; edit the generator, not the table

.. list-table::
   :header-rows: 1
   :widths: 10 40 10 14 13 13

   * - edge
     - port
     - pins
     - layer
     - from (um)
     - to (um)
   * - north
     - ``s_axil_araddr[7:0]``
     - 8
     - Metal2
     - 95.52
     - 183.84
   * - north
     - ``s_axil_wdata[31:0]``
     - 32
     - Metal2
     - 96.48
     - 188.64
   * - north
     - ``s_axil_wstrb[3:0]``
     - 4
     - Metal2
     - 103.20
     - 187.68
   * - north
     - ``s_axil_awaddr[7:0]``
     - 8
     - Metal2
     - 113.76
     - 184.80
   * - north
     - ``s_axil_rresp[1:0]``
     - 2
     - Metal2
     - 117.60
     - 135.84
   * - north
     - ``s_axil_bresp[1:0]``
     - 2
     - Metal2
     - 118.56
     - 142.56
   * - north
     - ``s_axil_rdata[31:0]``
     - 32
     - Metal2
     - 119.52
     - 189.60
   * - north
     - ``s_axil_bready``
     - 1
     - Metal2
     - 121.44
     - 121.44
   * - north
     - ``s_axil_arvalid``
     - 1
     - Metal2
     - 129.12
     - 129.12
   * - north
     - ``s_axil_aresetn``
     - 1
     - Metal2
     - 130.08
     - 130.08
   * - north
     - ``s_axil_wvalid``
     - 1
     - Metal2
     - 155.04
     - 155.04
   * - north
     - ``s_axil_rvalid``
     - 1
     - Metal2
     - 161.76
     - 161.76
   * - north
     - ``s_axil_awready``
     - 1
     - Metal2
     - 164.64
     - 164.64
   * - north
     - ``s_axil_rready``
     - 1
     - Metal2
     - 165.60
     - 165.60
   * - north
     - ``s_axil_wready``
     - 1
     - Metal2
     - 171.36
     - 171.36
   * - north
     - ``s_axil_arready``
     - 1
     - Metal2
     - 177.12
     - 177.12
   * - north
     - ``s_axil_bvalid``
     - 1
     - Metal2
     - 180.96
     - 180.96
   * - north
     - ``s_axil_awvalid``
     - 1
     - Metal2
     - 186.72
     - 186.72
   * - north
     - ``scan_out[7:0]``
     - 8
     - Metal2
     - 896.16
     - 2370.72
   * - north
     - ``scan_in[7:0]``
     - 8
     - Metal2
     - 921.12
     - 2397.60
   * - north
     - ``axil_clk_en``
     - 1
     - Metal2
     - 924.96
     - 924.96
   * - north
     - ``scan_en``
     - 1
     - Metal2
     - 925.92
     - 925.92
   * - north
     - ``clk``
     - 1
     - Metal2
     - 1646.40
     - 1646.40
   * - east
     - ``m_dump_tdata[255:0]``
     - 256
     - Metal3
     - 359.10
     - 1380.54
   * - east
     - ``m_dump_tlast``
     - 1
     - Metal3
     - 1326.78
     - 1326.78
   * - east
     - ``m_dump_tready``
     - 1
     - Metal3
     - 1359.54
     - 1359.54
   * - east
     - ``m_dump_tvalid``
     - 1
     - Metal3
     - 1372.14
     - 1372.14
   * - west
     - ``s_loc_tdata[31:0]``
     - 32
     - Metal3
     - 658.98
     - 1086.54
   * - west
     - ``s_rem_tdata[31:0]``
     - 32
     - Metal3
     - 670.74
     - 1078.98
   * - west
     - ``s_loc_tuser[2:0]``
     - 3
     - Metal3
     - 694.26
     - 740.46
   * - west
     - ``s_loc_tready``
     - 1
     - Metal3
     - 695.10
     - 695.10
   * - west
     - ``s_loc_tvalid``
     - 1
     - Metal3
     - 696.78
     - 696.78
   * - west
     - ``s_rem_tvalid``
     - 1
     - Metal3
     - 699.30
     - 699.30
   * - west
     - ``rst_n``
     - 1
     - Metal3
     - 701.82
     - 701.82
   * - west
     - ``s_rem_tready``
     - 1
     - Metal3
     - 704.34
     - 704.34
   * - west
     - ``s_rem_tuser[2:0]``
     - 3
     - Metal3
     - 751.38
     - 1345.26

.. end of pin map


Power
=====

The block's supply pins are vertical TopMetal1 straps, 2.2 um wide, VDD and VSS in turn at a
75.6 um pitch for each net, over the full height of the block and cut back from the keep-out. The
chip feeds them where its own TopMetal2 straps cross them. TopMetal2 is left entirely to the chip
over the whole block, and the block's grid below it uses Metal1 rails and Metal5 straps only.

The specification allows a static IR drop of 3% per rail and shares it between the levels, because
their drops add. The block takes 2%, measured from the TopMetal1 pins, and assumes that the chip's grid
brings the supply to those pins within 1%. Sign-off of A0, A1 and B0 applies the 3% bar of the released
limits. The drops that the release 1.1 sign-off measured, 0.105% on A0 and A1 and 0.066% on B0
(release 1.1 run record), are well within the block's 2% share.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - assumption, to be confirmed by the chip team
     - used for
   * - horizontal TopMetal2 straps at a 75.6 um pitch for each net, 2.2 um wide, VDD and VSS in
       turn with each VSS strap 6.2 um above its VDD strap, over the whole block
     - the feed points of the block's IR drop analysis
   * - a drop of at most 1% per rail from the chip's supply to the block's TopMetal1 pins
     - the block's 2% share of the 3% per rail

Sign-off on run r11 fed the grid only at the crossings that this pitch gives (1,074 for VDD and
1,064 for VSS) and found a static drop of 1.26 mV (0.105%) on VDD and 1.13 mV on VSS at the typical
corner, with the activity of the workload run at 116.6 mW. B0 has the same grid and the same feed
points, and its sign-off (run b0_r03) found 0.83 mV (0.069%) at 96.5 mW. These figures rest on the
assumed pitch.
A coarser TopMetal2 pitch feeds the straps at fewer points and raises the drop inside the block, so
the block's analysis must then be run again with the real crossings.


Revisions A0, A1 and B0
=======================

Revision A1 is a metal-only respin of A0. Every layer below Metal1, all placement and all pins stay
as they are, so the LEF, the pin positions and the footprint are the same, and the chip can take
either GDS. The hand-off includes an XOR of the base layers of A1 against A0, which must show no
difference. Both revisions ship.

Stepping B0 is a full-layer stepping for the same chip, with A1's behaviour at every port. Every layer
differs from A0's, but its outline, pins, supply pins and IR feed points are A0's, and its LEF has the
same 454 pins and 550 pin shapes (own check ``b0-pins``), so the chip's top takes it without change.
It draws 96.4 mW on the workload at the typical corner, against 116.6 mW for A0 and A1, because its
clock tree is about a third as costly and its data registers are clock-gated.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * -
     - A0
     - A1
     - B0
   * - ``m_dump_tready``
     - not used, but must still be driven
     - holds the dump while TREADY is low and TVALID is high
     - as A1
   * - packetizer
     - must accept every beat, because a beat that it holds off is lost
     - may hold TREADY low, for up to 64 cycles per dump in the next stepping
     - as A1
   * - dump length from the marker pair
     - at most 1,198 cycles
     - at most 1,198 cycles plus the held cycles
     - as A1
   * - ID register
     - 0x4C504300 (revision 0x00 in the low byte)
     - 0x4C504301 (revision 0x01 in the low byte)
     - 0x4C504302 (revision 0x02 in the low byte)
   * - power, workload, typical corner
     - 116.6 mW
     - 116.6 mW
     - 96.4 mW
   * - pairing limits (interface, section Pairing, rules 2 and 6)
     - none
     - none
     - from run b0_r03 (none in the B0 layouts of releases 1.1 and 1.2)

A0 suits today's packetizer, which always accepts. A1 honours ``m_dump_tready`` for the next
stepping's packetizer. While TREADY is low and TVALID high, A1 holds TDATA, TLAST and TVALID, and
the beat is taken at the first edge with TREADY high. Each held cycle makes the dump one cycle
longer, so a 64-cycle hold ends the dump at most 1,262 cycles after the marker pair, inside the
transmitter's 12 us blanking (1,272 cycles). Without holds the sign-off bench of run r11 measured
1,195 cycles at most.

Without the pairing limits, a lost remote marker beat holds the local one until the remote's next
beat, so the dump runs into the next receive window, and after a lost start beat two sources that
both hold a backlog of 16 beats or more time each other out at every pulse start. With A0 or A1 the
chip should keep the sources paced at the sample rate, since paced sources realign at the next pulse,
and must allow for a dump that ends in the next receive window after a lost remote marker beat. B0
from run b0_r03 and C0 from run c0_r03 drop a waiting local marker beat after 160 cycles and realign
at the next pulse after a lost start beat while the two sources are alike, both holding a backlog or
both paced, so with them too the chip should not let one source alone build a backlog (interface
document, section Pairing, rule 2).

Both revisions are signed off on run r11. A1 gave SIGNOFF PASS with its frozen check against A0,
and its release run passed too. The XOR of the two GDS files shows no difference below Metal1, and
only the metal and via layers from Metal1 to Via3 differ. The respin uses the spare cells
``spare_30_12_or2``, ``spare_30_12_inv`` and ``spare_1_10_tiehi``.

The overflow status bit (STATUS[8]) reads 0 in both revisions. Its detection is already in A0, with
a registered detect at each of the eight bank adders, their OR and the sticky bit, and only the read
is held off by a kept tie (``u_overflow_read_tie`` on input B of the kept AND2
``u_overflow_read_gate``). The bit waits on the customer's approval of the register map, and
nothing more is built. Once the map is approved, a later metal-only respin can enable it by moving
that one connection to a tie-high. B0 keeps the same detection, AND2 and tie.


Derivative C0
=============

C0 has B0's function, ports, clocks, resets, scan chains, supplies and port budgets on a smaller
outline of 3,120 x 1,560 um (4,867,200 um2, 2:1), for a chip with less room for the block. Its cells
and macros fill 62.3% of the core. C0 is a full-layer derivative with its own abstract, pin places,
supply grid and IR feed points, so the chip's top must take its own views. Its ID register reads
0x4C504302, as B0's does, and the chip's own ID tells the dies apart.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * -
     - A0, A1 and B0
     - C0
   * - outline
     - 3,480 x 1,740 um
     - 3,120 x 1,560 um
   * - keep-out, south-west corner
     - 150 x 150 um
     - 150 x 150 um
   * - north pins
     - between the macros of the north row
     - at A0's x, on the lower north edge
   * - west pins
     - 659 to 1,345 um (run r11)
     - spread from 160 to 1,164 um
   * - east pins
     - north and south of the turned clutter store
     - 397 to 599 um and 955 to 1,164 um, the flat clutter store between them
   * - TopMetal1 supply straps
     - 75.6 um pitch per net, full height
     - the same pitch and places, clipped to the outline
   * - IR feed points at the assumed TopMetal2 crossings
     - 2,138
     - 1,769 (890 VDD, 879 VSS), C0's own

Every pin keeps A0's name, edge and layer, and the order of the pins along each edge is A0's, which
the own check ``c0-pins`` holds by comparing C0's abstract with A0's. The table below lists C0's
signal pins as its abstract of run c0_r01 places them, in the form of A0's table above.

.. pin map, generated by scripts/views_pins.py from the C0 abstract; edit the generator, not the table

.. list-table::
   :header-rows: 1
   :widths: 10 40 10 14 13 13

   * - edge
     - port
     - pins
     - layer
     - from (um)
     - to (um)
   * - north
     - ``s_axil_araddr[7:0]``
     - 8
     - Metal2
     - 95.52
     - 183.84
   * - north
     - ``s_axil_wdata[31:0]``
     - 32
     - Metal2
     - 96.48
     - 188.64
   * - north
     - ``s_axil_wstrb[3:0]``
     - 4
     - Metal2
     - 103.20
     - 187.68
   * - north
     - ``s_axil_awaddr[7:0]``
     - 8
     - Metal2
     - 113.76
     - 184.80
   * - north
     - ``s_axil_rresp[1:0]``
     - 2
     - Metal2
     - 117.60
     - 135.84
   * - north
     - ``s_axil_bresp[1:0]``
     - 2
     - Metal2
     - 118.56
     - 142.56
   * - north
     - ``s_axil_rdata[31:0]``
     - 32
     - Metal2
     - 119.52
     - 189.60
   * - north
     - ``s_axil_bready``
     - 1
     - Metal2
     - 121.44
     - 121.44
   * - north
     - ``s_axil_arvalid``
     - 1
     - Metal2
     - 129.12
     - 129.12
   * - north
     - ``s_axil_aresetn``
     - 1
     - Metal2
     - 130.08
     - 130.08
   * - north
     - ``s_axil_wvalid``
     - 1
     - Metal2
     - 155.04
     - 155.04
   * - north
     - ``s_axil_rvalid``
     - 1
     - Metal2
     - 161.76
     - 161.76
   * - north
     - ``s_axil_awready``
     - 1
     - Metal2
     - 164.64
     - 164.64
   * - north
     - ``s_axil_rready``
     - 1
     - Metal2
     - 165.60
     - 165.60
   * - north
     - ``s_axil_wready``
     - 1
     - Metal2
     - 171.36
     - 171.36
   * - north
     - ``s_axil_arready``
     - 1
     - Metal2
     - 177.12
     - 177.12
   * - north
     - ``s_axil_bvalid``
     - 1
     - Metal2
     - 180.96
     - 180.96
   * - north
     - ``s_axil_awvalid``
     - 1
     - Metal2
     - 186.72
     - 186.72
   * - north
     - ``scan_out[7:0]``
     - 8
     - Metal2
     - 896.16
     - 2370.72
   * - north
     - ``scan_in[7:0]``
     - 8
     - Metal2
     - 921.12
     - 2397.60
   * - north
     - ``axil_clk_en``
     - 1
     - Metal2
     - 924.96
     - 924.96
   * - north
     - ``scan_en``
     - 1
     - Metal2
     - 925.92
     - 925.92
   * - north
     - ``clk``
     - 1
     - Metal2
     - 1646.40
     - 1646.40
   * - east
     - ``m_dump_tdata[255:0]``
     - 256
     - Metal3
     - 397.32
     - 1163.82
   * - east
     - ``m_dump_tlast``
     - 1
     - Metal3
     - 1061.34
     - 1061.34
   * - east
     - ``m_dump_tready``
     - 1
     - Metal3
     - 1123.92
     - 1123.92
   * - east
     - ``m_dump_tvalid``
     - 1
     - Metal3
     - 1147.86
     - 1147.86
   * - west
     - ``s_loc_tdata[31:0]``
     - 32
     - Metal3
     - 160.44
     - 1150.38
   * - west
     - ``s_rem_tdata[31:0]``
     - 32
     - Metal3
     - 214.62
     - 1123.08
   * - west
     - ``s_loc_tuser[2:0]``
     - 3
     - Metal3
     - 309.54
     - 472.50
   * - west
     - ``s_loc_tready``
     - 1
     - Metal3
     - 322.98
     - 322.98
   * - west
     - ``s_loc_tvalid``
     - 1
     - Metal3
     - 350.28
     - 350.28
   * - west
     - ``s_rem_tvalid``
     - 1
     - Metal3
     - 363.72
     - 363.72
   * - west
     - ``rst_n``
     - 1
     - Metal3
     - 391.02
     - 391.02
   * - west
     - ``s_rem_tready``
     - 1
     - Metal3
     - 404.46
     - 404.46
   * - west
     - ``s_rem_tuser[2:0]``
     - 3
     - Metal3
     - 526.68
     - 1163.82

.. end of pin map

The supply grid over C0's flat clutter store has horizontal Metal5 straps at a 30 um pitch, two of
each net over the supply band along its pin edge, joined down to the macro's Metal4 stripes and up
to TopMetal1. In run c0_r01 (``make c0-clutter-grid``) each of the 64 short VDD! stripes of that
band has two Metal4-Metal5 vias, each VDDARRAY! stripe 10 and each VSS! stripe 12, with 120
Metal5-TopMetal1 vias of each net over the macro. The block's share of the 3% IR budget is 2%, as
for A0 and B0, and rests on the same assumed TopMetal2 pitch of 75.6 um. C0's sign-off measured a
worst static drop of 0.081% (0.97 mV) on run c0_r03, within the 2% share, and 0.002 mV at the
clutter store's supply terminals on run c0_r01.


Fill and DRC
============

The block carries no metal fill, and the kit's density rules were not run on it. Fill and density
are left to the chip, which must fill the block's area and run the density rules on the merged
layout.

Sign-off ran the kit's main DRC rules on the GDS of A0, A1 and B0 in the release 1.1 run, and on
the GDS of B0 and C0 in the first part of the release 1.2 run, and found no marker. The whole sign-off run leaves the kit's extra rules out, as a release of a design of over
10,000 cells does, and they run on their own with
``signoff run signoff/lpc_extra_rules.toml --only drc``.

============================= ================================= ================================= =============================
extra decks                   A0 and A1 (release 1.0.1 and 1.1) B0 (releases 1.1 and 1.2)         C0 (release 1.2)
============================= ================================= ================================= =============================
four of the six               no marker                         no marker                         no marker
front end                     no marker                         no marker (3 h 42 and 3 h 57 min) no marker (2 h 11 min)
latch-up rules LU.c and LU.c1 not finished after five hours     not finished after 5 h 12 min     not finished after 5 h 13 min
============================= ================================= ================================= =============================

The kit's latch-up deck runs flat on one core, and runs on A0 alone had not finished after 5 h 30 min,
nor after 5 h 18 min in a second run. The block's own deck of the same two rules
(signoff/lpc_latchup.drc, written from the kit's layout rules and run in tiles) runs inside the
sign-off of A0, B0 and C0, and found no marker on A0 and B0 in the release 1.1 run, nor on B0 and C0
in the release 1.2 run.

The kit's antenna deck counts a diode or driver for every layer once any metal joins it to the gate,
and sign-off leaves antennas to the router's check, which sees nothing inside the SRAM macros. The
GDS files of releases 1.2 and earlier break the antenna limit on 7 to 14 SRAM inputs each (up to 277
on Metal2 against 200) in the stricter reading, in which a diode or driver counts for a layer only
once the metal up to that layer joins it. The layouts with a diode at every macro input (runs r12,
b0_r04 and c0_r04, not yet released) show no gate at or above 200 in that reading (own check
``antenna``, ``make antenna-a0`` and the like). A chip that runs an antenna check on the merged
layout should use the stricter reading at the block's macros.


Fast corner
===========

The kit characterizes the SRAM macros' fast Liberty at -55 C and 1.32 V, while the standard cells'
fast corner is at -40 C and 1.32 V. The kit has no fast view of the macros at -40 C, so the block's
fast-corner timing mixes the two as the kit provides them. This is a known difference, and a chip
that times its fast corner with the same files makes it too.

The table gives the kit's two-port macro files at 0.1 ns clock and data slew and a 10 fF load.

================================== ============= ============== =============
arc of RM_IHPSG13_2P_1024x32       fast, -55 C   typical, 25 C  slow, 125 C
================================== ============= ============== =============
A_CLK to A_DOUT, rising (ns)       2.751         4.469          7.477
B_DIN hold to B_CLK, rising (ns)   0.337         0.562          0.980
================================== ============= ============== =============

The fast file is the faster one and has the smaller hold requirement. No file covers -40 C, and the
fast and typical files differ in voltage as well as temperature, so the step from -55 C to -40 C was
not measured. If a view at -40 C fell between the fast and typical files, the fast view would put
A_DOUT earlier than at -40 C, which errs on the pessimistic side for hold out of the macros (A_DOUT
into the read registers). It would also ask for less hold at the macro inputs than at -40 C, which
errs on the optimistic side for hold into the macros (address, data, mask and enables). The macro
inputs need the most hold at the slow corner. On run r06 the flow's own estimate missed hold at 5
DIN pins there and at none at the fast corner. Sign-off met hold at every macro pin at both corners
on r06, and again on r11.


Views
=====

The Makefile builds the hand-off views of each revision from its routed database.

============ ========================================================================================
view         content
============ ========================================================================================
GDS          full layout with the macros, for the chip's merge, DRC and LVS
LEF          abstract with size, pins and TopMetal1 supply pins, obstructed on Metal1 to TopMetal1 but
             open over the keep-out, where the chip places its monitor
Liberty      timing model of the ``func`` mode at the slow, typical and fast corners, written from the
             routed block
netlist      Verilog netlist of the routed block with its scan chains and kept cells, for simulation
             and flat timing, without supply connections or filler cells
SPEF         parasitics of the routed block at each corner, for flat chip timing, with the slow and
             fast corners at 1.12 and 0.88 times the nominal capacitance
SDC          the block's constraints for ``func`` and ``shift``, clocks and port budgets, with the mean
             clock arrival written as a reference pin
============ ========================================================================================

The views of A0 and A1 were built from the databases of run r11 (A0 after its hold ECO, and the A1
respin of it), and those of B0 and C0 from their databases of runs b0_r03 and c0_r03 after their hold
ECOs, by ``make views``. Only the LEF and the three Liberty models of each revision
are committed, and ``make signoff`` builds them again and compares them with the committed ones. The
GDS, netlist, SPEF and SDC are built, not committed. Each model is read back in a small top, where
the clock-to-output of ``m_dump_tdata[0]`` must match the block's own timing within 0.5% (2.909 ns
in both at the slow corner of r11 in A0 and A1, 2.852 ns in B0 and 3.089 ns in C0).

The views have these limits, and a chip that uses them must allow for them.

* The Liberty models cover the functional mode only, and there is no model of scan shift. The chip
  must time shift flat, with the netlist and SPEF, or hold the scan ports to the budgets that the
  block was signed off with (section Scan).
* ``write_timing_model`` makes no arcs on a clock that starts inside the block, so the models leave
  out the register clock and give the ``s_axil_*`` arcs relative to ``clk``. A top that reads a
  model must time those ports with the two-cycle relation of the 53 MHz register clock (a setup
  multicycle of 2 and a hold multicycle of 1 from and to ``clk``), which the block's SDC gives with
  ``axil_clk``.
* Each output pin of a model carries the capacitance of the block's own net at that pin, which a
  top's timer adds to the load outside. Most pins carry under 0.02 pF, but ``m_dump_tvalid``
  carries 0.290 pF and ``m_dump_tlast`` 0.277 pF in the slow model of r11. The arcs are tabled
  against that whole load, so the delay comes out as the block's. On run r06, with 10 fF outside,
  the slow model gave ``m_dump_tvalid`` 5.436 ns after ``clk`` and the block itself 5.442 ns. The
  slew that the model gave there (0.634 ns) was that of the block's output buffer, less than the
  0.796 ns that the block had at the pin after its own wire.
* The models carry no capacitance or slew limit on their pins, so a top's electrical checks do not
  reach the block's output buffers, which were signed off with 10 fF outside. The chip should buffer
  each output near its pin.
