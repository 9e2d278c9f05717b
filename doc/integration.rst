================================
Olivaceous-LPC integration notes
================================

Olivaceous-LPC is delivered as one flat hard block (``lpc``) of 3.48 x 1.74 mm with nine SRAM
macros inside. These notes give the chip team what it needs to place, power, clock and reset the
block. The ports and their behaviour are in the Olivaceous-LPC interface document, and the design
itself in the Olivaceous-LPC specification.


Clocks
======

The block has one clock pin, ``clk``, at 106 MHz (9.433 ns) in functional mode and 25 MHz in scan
shift. It enters on the north edge between banks 1 and 2, and the block's own tree takes it from
there.

The register interface runs on ``axil_clk`` at 53 MHz, which the block makes from ``clk`` with its
own clock gate. The chip's clock controller gives the phase on ``axil_clk_en``. It must be high in
exactly the ``clk`` cycles that end with an edge of the chip's register-bus clock, so it alternates
low and high on every core cycle, and the chip's 53 MHz register clock must be derived from the same
``clk`` so that its edges fall on those core edges. The AXI4-Lite ports are timed against
``axil_clk`` with 8.5 ns on each side, and ``axil_clk_en`` against ``clk`` with 40% of the period.
Nothing in the block is asynchronous, and no synchronizer is needed between the chip and the block.

In scan shift (``scan_en`` high) the clock gates pass every edge, ``axil_clk_en`` has no effect and
every register shifts on ``clk``.


Resets
======

``rst_n`` resets the core and is synchronous to ``clk``. ``s_axil_aresetn`` resets the register
interface and is synchronous to the register clock. Both are active low. The minimum lengths are
4 ``clk`` cycles for ``rst_n`` and 2 register-clock cycles (4 ``clk`` cycles) for
``s_axil_aresetn``. ``clk`` must run, and ``axil_clk_en`` must keep toggling, while either reset is
low.

The two resets are independent and may be applied and released in any order. At power-up we
suggest asserting both together and releasing ``s_axil_aresetn`` first, so that the code table can
be written while the core sweeps its banks. After ``rst_n`` rises the block sweeps its banks for
about 1,030 cycles with both site streams not ready, and then drops stream data until it has seen
one code-cycle end. A register-interface reset leaves the core running, and resets the code table
to all codes +1.

``rst_n`` reaches the site streams' TREADY outputs through one AND gate, and ``s_axil_aresetn``
reaches AWREADY, WREADY and ARREADY the same way. These are the only paths from an input to an
output. Each has about 1.6 ns of the period inside the block with the budgets above, so the chip
should drive ``rst_n`` from a register near the west edge.


Pins and placement
==================

====== =======================================================================================
edge   pins
====== =======================================================================================
west   ``rst_n``, both site streams (``s_loc_*``, ``s_rem_*``), from 10 um above the keep-out
north  ``s_axil_*`` at the north-west corner, ``clk``, ``axil_clk_en`` and the scan pins in the
       gaps between the north row of macros
east   ``m_dump_*``, split north and south of the clutter store
south  none
====== =======================================================================================

North pins are on Metal2 and west and east pins on Metal3. The two site sources are expected to abut
the west edge (3.8 ns budget). The dump stream's packetizer is across the die, and the 4.7 ns budget
leaves the chip the rest of the period to buffer the 259 dump wires to it. In A0 ``m_dump_tready``
is not used but must still be driven, and the packetizer must accept every beat, because a beat that
it holds off is lost. A core reset aborts a dump without TLAST, and the next dump starts again at
beat 0, so the packetizer should be reset with ``rst_n`` or be told of the reset.

The chip's process and temperature monitor goes into the keep-out at the block's south-west corner,
150 x 150 um from the die corner, near the chip's pads. The block has no cells, signal wires or grid
inside it, and no pins on the south edge. Signal routing of the block stays on Metal1 to Metal5.


Power
=====

The block's supply pins are vertical TopMetal1 straps, VDD and VSS in turn, over the full height
of the block and cut back from the keep-out. The chip feeds them where its own TopMetal2 straps cross
them. TopMetal2 is left entirely to the chip over the whole block, and the block's grid below it uses
Metal1 rails and Metal5 straps only.

The IR budget of 3% per rail is shared between the levels, because their drops add. The block keeps
its own drop within 2%, measured from the TopMetal1 pins, and assumes that the chip's grid brings the
supply to those pins within 1%.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - assumption, to be confirmed by the chip team
     - used for
   * - horizontal TopMetal2 straps at a 75.6 um pitch, VDD and VSS in turn, over the whole block
     - the feed points of the block's IR drop analysis
   * - a drop of at most 1% per rail from the chip's supply to the block's TopMetal1 pins
     - the 2% share that the block is signed off with

A coarser TopMetal2 pitch feeds the straps at fewer points and raises the drop inside the block, so
the block's analysis must then be run again with the real crossings.


Views
=====

The Makefile builds the hand-off views of each revision from its routed database.

============ ========================================================================================
view         content
============ ========================================================================================
GDS          full layout with the macros, for the chip's merge, DRC and LVS
LEF          abstract with size, pins and TopMetal1 supply pins, obstructed on Metal1 to TopMetal1 but
             open over the keep-out, where the chip places its monitor
Liberty      timing model at the slow, typical and fast corners, written from the routed block
netlist      Verilog netlist after scan insertion, with the kept cells, for chip LVS and simulation
SPEF         parasitics of the routed block at each corner, for flat chip timing
SDC          the block's constraints for ``func`` and ``shift``, clocks and port budgets
============ ========================================================================================


Respin
======

Revision A1 is a metal-only respin of A0. Every layer below Metal1, all placement and all pins stay
as they are, so the LEF, the pin positions and the footprint are the same, and the chip can take
either GDS. An XOR of the base layers against A0 shows no difference. Both revisions ship.

A0 suits today's packetizer, which always accepts. A1 honours ``m_dump_tready`` for the next
stepping's packetizer, which may hold it low for up to 64 cycles per dump. Each held cycle makes the
dump one cycle longer, and a 64-cycle hold still ends the dump inside the transmitter's 12 us
blanking. The ID register reads 0x4C504300 in A0 and 0x4C504301 in A1.

The overflow status bit (STATUS[8]) reads 0 in both revisions until the register map is approved.
The logic behind it is already in A0, and a later metal-only respin enables it by moving one
connection.
