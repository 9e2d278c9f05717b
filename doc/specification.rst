============================
Olivaceous-LPC specification
============================

Olivaceous-LPC is the alternating-code lag-profile correlator of a multistatic incoherent-scatter
radar receiver. It takes one complex sample per baud from each of two radar sites, multiplies every
sample pair against the last 16 pairs, signs each product with the alternating code of the current
pulse and adds it into every range gate that its baud positions cover. At the end of a code cycle
the 4,096 complex sums are sent out on a 256-bit stream, less a stored clutter estimate, and
cleared. The block is one flat level (``lpc``) in IHP SG13G2, clocked at 106 MHz, with about 32,000
cells and nine SRAM macros.

What is seen at the ports and registers, with the outcome wherever two requests meet, is specified
in the Olivaceous-LPC interface document. This document describes how the block is built and why.


Function
========

Streams and pairing
-------------------

The local down-converter and the remote site's link receiver each send one 32-bit AXI4-Stream beat
per baud, with I in the low half and Q in the high half. TUSER bit 0 marks the first sample of a
pulse's receive window, bit 1 the last pair of a code cycle and bit 2, together with bit 1, a
clutter cycle. The ingress (``lpc_ingress``) keeps one beat of each site in a register slot and
pairs the two slots. Pairs align on the pulse-start bit, so a reset or a lost beat on one side skews
the pairs up to the next pulse start, within the bounds below. Three rules keep a lost beat from
doing more harm. A start beat that has waited while the other site dropped 16 beats is dropped too,
and its pulse is skipped. The drops with which its site then skips the rest of that pulse are not
counted against the other site's next start beat, and a start beat of its own is dropped as at the
wait limit once its site is 16 beats behind. So sources that are alike meet again at the next pulse,
and a second lost start beat is found in a pulse long enough, within the bounds of the interface
document (section Pairing, rule 2). A dropped local beat that carries TUSER[1] still ends the code
cycle, so that a lost remote beat in the last pulse cannot suppress the dump, and a local marker
beat waits at most 160 cycles for its remote partner (in ALIGNED, and in either state when it is a
pulse of one sample), so that a lost remote marker beat cannot hold the dump past the blanking. A0
and A1 lack the last limit and count the skip drops. The full pairing rules are given in the
interface document, section Site streams.

The ingress accepts a pair only when the sequencer can start on it at most two cycles later, so no
pair waits inside the block. The sample index ``n`` counts pairs from 0 at the pulse-start pair and
stops at 127. Accumulation (``accumulating``) runs from a pulse start to the next code-cycle end,
which starts the dump, and begins again at the following pulse start. After a core reset the block
first waits for one code-cycle end (``synced``), which starts no dump. Pairs outside accumulation
are taken and discarded, so each dump and each clutter capture covers a whole code cycle.

From the pair that ends a code cycle until the last beat of its dump has been transferred, the
streams are not ready and no update is presented to the banks. Waiting for the last read would not
be enough in A1. The banks follow ``dump_advance`` while ``dumping`` is high, so an update presented
in a held cycle after the last read would not be read and would be lost.

History and products
--------------------

``lpc_history`` keeps the last ``LAGS`` samples of each site in flops. For each pair the one
pipelined complex multiplier (``lpc_cmul``) forms four product types at each lag ``k`` from 0 to
``LAGS``-1.

==== ============== ======================
type name           product
==== ============== ======================
0    local auto     x[n] · conj(x[n-k])
1    remote auto    y[n] · conj(y[n-k])
2    local-remote   x[n] · conj(y[n-k])
3    remote-local   y[n] · conj(x[n-k])
==== ============== ======================

For a = ar + j·ai and b = br + j·bi the product a · conj(b) has the real part ar·br + ai·bi and the
imaginary part ai·br - ar·bi. The real part reaches +2^31 when all four operands are -32768, which
does not fit in 32 signed bits, so it is carried in 33 bits as far as the bank adders. The imaginary
part always fits in 32 bits, and so do both parts after negation.

Decode
------

Code ``c`` (0 to 31) is a row of 16 baud signs in the code table, where a bit of 1 stands for a
sign of -1. The row is latched in the core when the pulse-start pair is accepted. The code index is
0 at the first pulse start of a code cycle and counts the later pulse starts modulo 32. A pulse
that the pairing skips at the wait limit counts as well, at the drop of its timed-out start beat, so
one lost start beat costs that pulse's products and no more. This holds for the first pulse of a code cycle
too: the index restarts at 0 at every code-cycle end, so a skipped first pulse leaves the next pulse on code 1.

For lag ``k`` and baud position ``i`` (0 to 15-k) the product is added into gate ``g = n - k - i``
with the sign ``a[c][i] · a[c][i+k]``, where ``a[c][i]`` is +1 or -1 for baud ``i`` of code ``c``.
The product is therefore negated when the two code bits differ. A product
therefore covers the 16-k consecutive gates from n-15 to n-k, and gates outside 0 to 63 are left
out. ``lpc_sequencer`` walks type, lag and gate group and ``lpc_decode`` applies the sign.

Updates are issued in groups of four consecutive gates, lowest first. Group ``q`` (0 to 3) holds
gates n-15+4q to n-12+4q in lanes 0 to 3, a lane is valid when its gate lies in 0 to min(63, n-k),
and a group without a valid lane takes no cycle. The order is type outermost, then lag, then group.

Crossbar
--------

Four consecutive gates fall in four different banks (gate mod 4), so a group never has two lanes
for one bank. ``lpc_crossbar`` routes each lane to the bank of its gate and registers the four bank
inputs (valid, 10-bit address, 33-bit real part and 32-bit imaginary part, with the sign applied).
With a marker pair it also sends the dump start, in the cycle in which the pair's last update group
is on the bank inputs. The start must travel with the last update, because a start sent straight
from the sequencer would let the first dump read meet an update that is still in the crossbar. A
marker without products (a dropped marker beat, or a pair with no gate in range) may send it at any
time after the previous pair's last update.

Banks
-----

Bank ``b`` holds the gates with ``g mod 4 = b`` at the word address ``{t, k, g div 4}`` (2, 4 and 4
bits), so 16 gates, 16 lags and 4 types fill its 1,024 words. The real sums sit in one two-port
1024x32 macro and the imaginary sums in the other. A bank does one read-modify-write per cycle and
forwards back-to-back hits on one cell, as described in section Banks and forwarding. Sums wrap at
32 bits. An overflow is an exact sum outside -2^31 to 2^31-1 on either rail.

Dump and clutter
----------------

At a code-cycle end the dump (``lpc_dump``) reads each cell, sends it and writes back zero. It
starts in the cycle after the marker pair's last update group has entered the banks, because each
bank port serves one access per cycle. The dump runs in the reverse of the sequencer's order. Beat
``j`` covers the type and lag numbered ``p = 63 - j div 16`` (type ``p div 16``, lag ``p mod 16``),
and bank ``b`` reads gate-in-bank ``m = (j mod 16 + 4b) mod 16``, which is gate ``4m + b``. Each
beat then holds one cell of gates 0 to 15, and the single-port clutter store is accessed once per
beat. The 1,024 beats of four cells carry the 4,096 cells. With ``LAGS`` at 16 the reverse order puts
the last update of a marker pair at n = 15, 19 or 23 one, two or three cycles ahead of the dump's
read of the same cell, so ordinary traffic reaches all three forwarding sources.

The clutter store is a single-port 1024x64 macro that holds {imaginary, real} of each cell of gates
0 to 15 at the address ``{t, k, g}``. A dump whose marker carries TUSER[2] is a capture. It writes
the raw cells of gates 0 to 15 into the store, sends the raw sums, and marks the store valid when
its last beat has gone. Later dumps subtract the stored cell from the gate 0 to 15 cell of each
beat, modulo 2^32 per rail. Only a core reset marks the store invalid again, and dumps then send raw
sums until the next capture has completed.

When ``LAGS`` is below 16 the dump keeps its 1,024 beats and the cells of lags ``LAGS`` to 15 read
zero.


Schedule and throughput
=======================

A pair has full fan-out when all 16-k gates of each lag lie in 0 to 63, that is for 15 <= n <= 63.
Lag ``k`` then gives 16-k updates in ceil((16-k)/4) groups for each type.

========= ================ =============== ================
lags      updates per type groups per type cycles, 4 types
========= ================ =============== ================
0 to 3    58               16              64
4 to 7    42               12              48
8 to 11   26               8               32
12 to 15  10               4               16
total     136              40              160
========= ================ =============== ================

One pair therefore takes 160 cycles and makes 4 x 136 = 544 updates. At 106 MHz that is one pair
every 1.509 us, or 662.5 kHz, against the required baud rate of 660 kHz (160.6 cycles). The margin
is 0.4%, so consecutive pairs must follow each other with no idle cycle. The multiplier runs ahead
of the decode by its latency, and the history shifts in the cycle between the last operand read
of one pair and the first operand read of the next. The bench prints the longest interval between
two pair acceptances over the full fan-out part of a saturated run as ``pair_interval_cycles``,
which must be at most 160.

Pairs with n below 15 or above 63 have fewer updates and take fewer cycles, because groups without
a valid gate are skipped. A pair takes one cycle per update group, and two cycles when it has none
(n above 78).


Pipeline and the dump bound
===========================

The pipeline from the ports to the banks is ingress slot, pair register, history and operand select,
multiplier, sign and gate decode, crossbar register and bank port A. Counting the edge at which the
later beat of a pair is accepted as edge 0, the pair's first update is on port A in cycle 8 at the
latest. The front-end may spread its registers over those eight cycles as timing needs.

From a read on port A the dump data reaches the port in at most six cycles, through the read
register, the forward mux, the bank's dump data register, a capture register beside the clutter
store, the clutter subtraction and the output register.

The dump must end within 1,200 cycles of the marker, inside the transmitter's 12 us blanking
(1,272 cycles). With the marker pair at full fan-out the worst case is as follows.

============================================================ ==========
step                                                         cycles
============================================================ ==========
acceptance of the marker pair to its first read on port A    at most 8
the marker pair's update groups                              at most 160
dump reads                                                   1,024
last dump read to the transfer of the last beat              at most 6
total                                                        at most 1,198
============================================================ ==========

In cycle numbers the first update is read in cycle 8, the last in cycle 167, the first dump read
follows in cycle 168 and the last in cycle 1,191. Its beat is on the port by cycle 1,197 and is
transferred at edge 1,198, two cycles inside the limit. Every register that is later added for
timing between the front-end and the banks, or between the banks and the port, has to come out of
the 8 and 6 cycles of the first and last rows.

In normal radar timing the marker sits on the last sample of a receive window of at least 79
samples (n >= 78). That pair has at most 64 updates in 64 cycles, and the dump ends near 1,102
cycles.

The bench prints ``dump_cycles``, counted from the acceptance edge of the marker pair (or of the
dropped local beat that carried the marker) to the transfer edge of the last beat. From revision A1
it leaves out the cycles in which a beat is held by TREADY. A receiver that holds the stream for 64
cycles per dump therefore ends the dump by cycle 1,262, which is still inside the blanking.

The remote beat of the marker pair may come after the local one, and the blanking runs from the
local site's last sample. From B0 on, a local marker beat taken at edge M, a pulse of one sample
included, waits alone in its slot up to edge M + 160, one sample period. If the remote beat is taken by then the pair forms at M + L and
its dump ends by M + L + 1,198, or near M + L + 1,102 in normal radar timing. Otherwise the ingress
drops the local beat at edge M + 161 and the remote stream takes no beat after edge M + 160. The
sequencer is free by then, since the ready register let the local beat in only when it could start a
pair, so the dump reads follow the drop at once and the last beat is transferred at M + 1,196. The
local site's next beat comes at M + 1,432 at the earliest (160 cycles of the last sample period and
1,272 of blanking), so each case ends inside the blanking. The limit is one sample period. It keeps
the dropped case within the bound of 1,198 cycles from M, and a remote stream that lags by up to a
whole sample still forms its marker pair.


Banks and forwarding
====================

Port A of each two-port macro reads and port B writes. Clock-to-DOUT is 7.48 ns at the slow corner
and 7.85 to 7.89 ns with derates, against the 9.433 ns period, so DOUT goes straight into a read
register placed at the pins with no logic in front of it. The same holds for the clutter store. An
operation (an update, a dump read-and-clear or a sweep write) moves through the bank as follows.

===== ==================================================================================
cycle stage
===== ==================================================================================
t     address on port A, read enable
t+1   DOUT in the read register, forwarding hits compared and registered
t+2   forward mux and the 33-bit and 32-bit adders into the sum register (a dump
      operation loads its old value into the dump data register and zero into the sum)
t+3   sum register drives port B, and the write lands at the end of the cycle
===== ==================================================================================

The macro has no read-during-write protection. A later operation on the same cell that reads
before the write has landed, or at the same edge, takes its old value from the sum register or one
of its two delayed copies, newest first. The kit's model returns the old word for a read at the edge
of a write to it, but the design treats that read as undefined and does not use it.

======================== ======================================= ========================
second op, cycles behind read of the second op                   old value taken from
======================== ======================================= ========================
1                        before the write                        sum register
2                        before the write                        delayed copy 1
3                        same edge as the write (undefined)      delayed copy 2
4 or more                after the write                         read register
======================== ======================================= ========================

Three sources cover exactly the operations one, two and three cycles behind, and no fourth is
needed. The one-cycle loop is the sum register, the forward mux and the adder. The adders are 33
bits wide on the real rail and 32 bits on the imaginary rail, and the stored sum keeps the low 32
bits. Each
adder has a registered overflow detect, and the eight detects are ORed into the sticky overflow bit
in the core (see section Revision A1).

The sequencer's order puts at least four cycles between two updates of one cell, so in ordinary
traffic the forwarding paths are reached only where an accumulation turns into a dump. The bank must
still accept any sequence of operations, back-to-back hits on one cell included. It is proved
alone with unconstrained update streams (``formal/lpc_bank.sby``), and the pipeline with its
bypasses is model-checked (section Verification).

Every pipeline register of the bank (stages, read registers, forward selects, sum register, delayed
copies, their addresses and valid bits) and the read enable advance only on
``bank_advance = !dumping | dump_advance | core_reset_q``, and the bank's dump data register only on
``dump_advance``. In A0 both are always true while dumping. In A1 a held dump beat stops the whole
bank. If the sum register and its copies ran on during a hold, a dump operation in the read register
stage would lose the sum that it should forward and take its own clearing zero instead, which loses
the four cells of a beat.

The port-B write enable is not gated, so a held sum register writes the same word again in each held
cycle. Reads are off during a hold, so these writes meet no read. It stays ungated so that the A1
TREADY path stays off the eight WEN pins. A held read keeps its data on DOUT, because the macro keeps
port A's output over a cycle without a port-A read, also while port B writes. The kit's functional
model behaves so, and the design relies on it.


Units and parameters
====================

================== ===================================================================================
module             what it does
================== ===================================================================================
``lpc``            top level, registers ``rst_n`` into ``core_reset_q``, qualifies the clear commands
``lpc_ingress``    one slot per site stream, pairing and alignment, drop and mismatch counters
``lpc_history``    last ``LAGS`` samples of each site in flops, operand select
``lpc_cmul``       pipelined 16x16 complex multiplier, a · conj(b), 33-bit real and 32-bit imaginary
``lpc_sequencer``  walks type, lag and gate group, counts ``n`` and the code index, latches the code row
``lpc_decode``     sign per lane, four update lanes
``lpc_crossbar``   routes each lane to the bank of its gate, sends the dump start
``lpc_bank`` (x4)  read-modify-write pipeline with forwarding, dump read and clear, two 2P macros
``lpc_dump``       dump and sweep sequencer, clutter store and subtraction, 256-bit stream output,
                   overflow sticky bit, dump counter
``lpc_regs``       AXI4-Lite slave on ``axil_clk``, code table, clear commands, read mux
``lpc_sram_2p``    wrapper of RM_IHPSG13_2P_1024x32_c2_bm_bist, port A reads and port B writes
``lpc_sram_1p``    wrapper of RM_IHPSG13_1P_1024x64_c2_bm_bist
``lpc_clock_gate`` wrapper of the latch-based clock gate sg13g2_slgcp_1
``lpc_keep_buf``   kept sg13g2_buf_1 for the respin
``lpc_keep_and2``  kept sg13g2_and2_1 for the respin
``lpc_keep_tie``   kept sg13g2_tiehi or sg13g2_tielo for the respin
================== ===================================================================================

The size parameter is ``LAGS``, 16 as planned, and any value from 12 to 16 is accepted. It sets the
history depth, the operand select and the lag range of the sequencer. The bank words are laid out
for 16 lags whatever ``LAGS`` is, so the memories, the crossbar, the banks and the dump do not
change with it.

====== ============== =============== ======================================
LAGS   cycles a pair  updates a pair  history flops (2 sites x 32 bits each)
====== ============== =============== ======================================
12     144            504             768
13     148            520             832
14     152            532             896
15     156            540             960
16     160            544             1,024
====== ============== =============== ======================================

By estimate a lag costs 64 history flops and a 64-bit input of the operand select, about 150 to
200 cells, so the accepted range moves the count by 600 to 800 cells, about 2 to 3% of the block.
The count is recorded with its ``LAGS`` setting at each synthesis.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 40 8 22 18 12

   * - macro
     - count
     - use
     - size (um)
     - area (um2)
   * - RM_IHPSG13_2P_1024x32_c2_bm_bist
     - 8
     - bank sums, real and imaginary
     - 685.49 x 385.37
     - 8 x 264,167
   * - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - 1
     - clutter store
     - 784.48 x 336.46
     - 263,946
   * - total
     - 9
     -
     -
     - 2,377,284

The macro area is 2.377 mm2. BIST inputs are tied inactive, the bit masks are all ones, and A_DLY
and B_DLY are high. Both clock pins of a 2P macro take the same clock. All signal pins of each macro
lie on one long edge, on Metal2, and the macros block Metal1 to Metal4. The kit gives slow, typical
and fast Liberty views of both macros, and simulation uses its functional models.


Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 12 40 28 20

   * - clock
     - source
     - period
     - sinks
   * - ``clk``
     - port ``clk``
     - 9.433 ns (106 MHz), 40 ns in ``shift``
     - everything but ``lpc_regs``
   * - ``axil_clk``
     - ``clk`` through ``u_axil_clk_gate``, enabled by ``axil_clk_en``
     - 18.867 ns (53 MHz), ``func`` only
     - ``lpc_regs``

The chip's clock controller divides the core clock for the register bus and gives its phase on
``axil_clk_en``, high in the core cycle that ends with a register-clock edge. ``axil_clk`` is a
generated clock (divide by 2) on the output of the register-clock gate. The two clocks are
synchronous and nothing is asynchronous, so no crossing needs a synchronizer. Every AXI4-Lite port
connects only to registers on ``axil_clk``, because a path from a port on the 53 MHz budget into a
core register would have under 1 ns. The code table and the clear commands live in the register
domain. Status events, counters and sticky bits live on ``clk`` in the core, because ``axil_clk``
samples only every other core edge and would miss one-cycle events, and ``lpc_regs`` reads them over
a one-period path.

The clear commands are registers in ``lpc_regs`` that are high for one register-clock cycle, which
is two core cycles. The core acts on a clear only in the core cycle in which ``axil_clk_en`` is low,
the first of the two. Otherwise a clear would act twice and could erase a sticky event that was set
in its first cycle. Set wins over clear for sticky bits, and a counter that is cleared and counts in
the same cycle reads 1 afterwards.

Both resets are synchronous and active low. ``rst_n`` resets the core domain and ``s_axil_aresetn``
the register domain, and each leaves the other domain alone. The interface document, section
Resets, gives what each one does at the ports.

* ``rst_n`` is registered once in the top (``core_reset_q``, a flop without reset), and all core
  state uses ``core_reset_q`` synchronously. The site streams' TREADY outputs are the ready register
  ANDed with ``rst_n`` itself, so no beat is accepted in the first cycle of a reset. ``rst_n`` sits
  on the west edge beside the stream pins for that path.
* The enable of the dump pipeline's clock gate is ``dump_advance | core_reset_q``, and the bank
  pipeline enable includes ``core_reset_q`` as well. A reset then reaches TVALID and the bank valid
  bits even while A1 holds the dump. TVALID is also gated by ``core_reset_q`` and is low from the
  second reset cycle.
* A core reset aborts a dump, clears the counters, the sticky bit, the clutter-valid flag, the
  alignment and all pipeline valid bits. It then sweeps the 1,024 words of each bank to zero,
  using the dump's read-and-clear operations without sending beats. The streams are not ready during
  the reset and the sweep.
* The core clears at the first edge with ``core_reset_q`` high, the registers behind the
  latch-based clock gates included, because the gates' latches pass the enable in the low phase
  before that edge. With the edge that registers ``rst_n`` that takes two cycles, and the minimum
  length of ``rst_n``, 4 core cycles, leaves two cycles of margin.
* ``s_axil_aresetn`` is sampled on ``axil_clk`` edges. It drops any AXI4-Lite transaction in flight,
  sets the code table to zero (every baud +1) and clears the clear commands. AWREADY, WREADY and
  ARREADY are ANDed with it. ``lpc_regs`` clears at the first register-clock edge in reset, and the
  minimum length of 2 register-clock cycles (4 core cycles) leaves one register-clock cycle of
  margin.
* Both clocks must run during a reset, that is ``clk`` must toggle and ``axil_clk_en`` must keep its
  pattern, because the resets are synchronous.

============ ===================== ============================================================
mode         settings              clocks
============ ===================== ============================================================
``func``     ``scan_en`` low       ``clk`` at 9.433 ns, ``axil_clk`` at 18.867 ns
``shift``    ``scan_en`` high      ``clk`` at 40 ns (25 MHz)
============ ===================== ============================================================

Every clock gate takes ``scan_en`` as its test enable, so in ``shift`` all registers, those of
``lpc_regs`` included, shift on ``clk``. The macros are not in the chains. The core reset after a
test sweeps the banks, and the clutter store is not used again until a capture has rewritten it.


Floorplan
=========

Outline
-------

Utilization counts standard cells, spares and macros over the core area, as the sign-off tool does.

============================================== ==================
item                                           mm2
============================================== ==================
standard cells after the tree and repair       about 0.70
spares                                         0.03 to 0.06
macros                                         2.377
total                                          3.11 to 3.14
core at 52% utilization                        5.98 to 6.03
============================================== ==================

The core is therefore close to 6.0 mm2. The die is 2:1 with the long side east-west, and the core is
derived from it with a 10 um margin. A die of width 2H and height H then has a core of
(2H - 20) x (H - 20) um, which is 6.0 mm2 for H = 1,747 um. The outline is fixed at RTL freeze from the
measured cell and spare area, with the die width as the one setting, and the die (not the core) is held
to 2:1. The frozen die is 3,480 x 1,740 um, with a core of 3,459.84 x 1,719.90 um (5.951 mm2) on the
row and site grid, which the routed design fills to 52.0% (run r06 in ``runs/``).

Macros
------

The bank macros form two rows flush with the north and south core edges, pins facing a central
channel. Bank ``b`` has its real macro in the north row and its imaginary macro in the south row at
the same x, banks 0 to 3 from west to east. Each bank's real loop therefore sits on the north pin
edge and its imaginary loop on the south one. The north row is in R0 (pins on the south edge) and
the south row in MX (pins on the north edge). Gaps between macros of a row are 50 um (40 um at
least) and hold only the clock trunk, pins and repair buffers. Both rows start 50 um east of the
keep-out.

The rows span 4 x 685.49 + 3 x 50 = 2,892 um, and the channel between them is about
1,727 - 2 x 385.37 = 956 um high. The front-end (ingress, history, multiplier, sequencer and decode)
fills the west end of the channel, next to the stream pins and above the keep-out. The four update
lanes and the dump bus run east-west in the channel on Metal3 and Metal5. The clutter store lies at
the east end of the channel, east of the rows and turned to R270, so that its pin edge faces west
toward the dump stage at the east end of the channel. The register interface sits in the north-west
corner, west of the north row.

Pins
----

The macros block Metal1 to Metal4, and Metal5 runs east-west, so north-edge pins sit only where no
macro lies. Pins on the north edge are on Metal2, and pins on the west and east edges on Metal3.

.. list-table::
   :header-rows: 1
   :widths: 30 58 12

   * - edge and place
     - ports
     - pins
   * - west, above the keep-out
     - ``rst_n``, ``s_loc_*``, ``s_rem_*``
     - 75
   * - north-west corner
     - ``s_axil_*``, ``s_axil_aresetn``
     - 99
   * - north, gap between banks 0 and 1
     - ``axil_clk_en``, ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - 10
   * - north, gap between banks 1 and 2
     - ``clk``
     - 1
   * - north, gap between banks 2 and 3
     - ``scan_in[7:4]``, ``scan_out[7:4]``
     - 8
   * - east, north of the clutter store
     - ``m_dump_tdata`` real halves, ``m_dump_tlast``, ``m_dump_tvalid``, ``m_dump_tready``
     - 131
   * - east, south of the clutter store
     - ``m_dump_tdata`` imaginary halves
     - 128
   * - south
     - none
     - 0

Keep-out
--------

The chip's process and temperature monitor sits in a 150 x 150 um keep-out at the south-west corner
of the die, from (0, 0) to (150, 150) um, near its pads. It holds no cells, no signal wires and no
grid. It is a placement blockage and a routing obstruction on Metal1 to Metal5, the rows stop at
its edge, and the power grid is cut back from it. The west pins start 10 um above it.

Antenna diodes
--------------

The technology limits the cumulative metal area on a net, from Metal1 up to the layer being etched,
to 200 times the gate area that it joins, and a diode or a driver protects the gate on a layer
only once metal up to that layer joins it to the gate. An SRAM input's own wire inside the macro
already takes up to 41% of that ratio, and the router's antenna check does not see the metal and
gates inside a macro, so a route that reaches a macro pin on Metal2 before it reaches a driver can
break the limit while that check passes. Every signal input of a macro therefore has an
sg13g2_antennanp beside its pin, and every gate that a macro output drives has one beside that gate.
The flow places them after the setup repair at global route (``flow/route_diodes.tcl``), where
pins of one net within 10 um of each other may share a diode, and places more wherever a diode of
the net does not lie within 40 um of the pin or gate (50 um on C0, whose dump stage fills the rows
below the last pins of the clutter store, at the core's east edge). The hold ECO and C0's skew and setup ECO give
the nets that they split their diodes in the same way, and A1, which adds no cell, must find every
pin and gate still served.

A diode beside the pin protects the gate on Metal2 only if the route joins it there. Where the
router reaches the diode by Metal3 and runs the pin's wire on Metal2 into the channel, the gate
still collects that Metal2. The last session of the hold ECO is therefore an antenna pass:
``scripts/diode_join.py`` follows each macro input's wire from the pin over Metal1, Via1 and Metal2
alone, and where that part holds neither a diode nor a driver it estimates the gate's ratio from the
macro's own ratio in its LEF (ANTENNAMAXAREACAR) and that Metal2. A net estimated above 190 is routed
again on Metal4 and Metal5, so that only the pin's access stays on Metal2. On the three nets that
the strict check measured, the estimate came within 2 of its figure. The strict antenna check (``make antenna-a0`` and the like, section
Verification) reads each revision's GDS with the macros' contents.


Power
=====

The standard-cell rails on Metal1 join horizontal Metal5 straps, which run across the full width and
also cross the macros' Metal4 supply stripes. Vertical TopMetal1 straps, VDD and VSS in turn, span
the full height and are the block's supply pins. TopMetal2 is left to the chip, and the grid uses
no other layer.

The hand-off sheet allows a static IR drop of 3% per rail. In the chip the drop of the chip's grid,
from its supply to the block's TopMetal1 pins, adds to the drop inside the block, so the budget is shared
between the two levels. The block takes 2%, measured from the TopMetal1 pins to any cell or
macro pin, and assume that the chip delivers the supply to those pins within 1%. The block is fed
only where the chip's TopMetal2 straps cross its TopMetal1 pins. The block assumes horizontal TopMetal2
straps at a 75.6 um pitch, VDD and VSS in turn, until the chip team confirms its grid, and the
sign-off run feeds the grid at those crossings only. The drop is judged at the typical corner with
the activity of the workload run.


Clock tree
==========

The clock enters at the north edge between banks 1 and 2, runs down the gap into the middle of the
channel and spreads east and west. The register-clock gate ``u_axil_clk_gate`` is a branch of this
tree placed by the register interface, and its gated branch is balanced with the core's leaves,
since the paths between ``lpc_regs`` and the core are one register-clock period long. The clock
gates of the dump pipeline and of the bank pipelines are balanced the same way. The leaf fanout is
at most 8, as IHP's Liberty requires. Registers on port paths stay at the mean clock arrival, within
the sign-off skew window.

The macro clock pins are clocked ahead of the bank registers. This helps the read path and the
macros' input hold at once, and costs the same time on the paths into the macros, which start at
registers placed next to the pins.

================================================================= =============
macro clock advance                                               ns
================================================================= =============
DIN hold at the slow corner, at the expected slew and load        1.00 to 1.20
hold uncertainty                                                  0.05
sum register clock-to-Q and wire to DIN (estimate)                about 0.4
advance needed for DIN hold                                       0.65 to 0.85
advance chosen                                                    about 0.8
================================================================= =============

The advance is sized from DIN, whose hold is longer than that of ADDR, and hold cells are added on
the DIN pins where it still falls short. On the read side the period, less the derated clock-to-DOUT
(7.89 ns), the setup uncertainty (0.28 ns) and the setup of a scan flop (about 0.3 ns), leaves about
0.96 ns for the wire from DOUT to the read register. The advance raises that to about 1.76 ns. The
same figure is the cost on the paths into the macros, among them the A1 ``dump_advance`` path (see
section Revision A1).


Scan and spares
===============

Full scan runs in eight chains of equal length, stitched by placement, from ``scan_in[i]`` to
``scan_out[i]``. The RTL leaves ``scan_in`` unread and ties ``scan_out`` low, and the flow inserts
the scan flops and the chains. The shift clock is 25 MHz.

A spare group is a scan flop and about ten gates (NAND2, NOR2, AND2, OR2, MUX2, INV, XOR2, AO21),
about 165 um2 with sg13g2_sdfrbp_1 and the _1 gates. One group goes into each 100 um square that
holds logic, and the spares are at least 4% of the cell area. By estimate the logic covers 180
to 350 such squares, which gives 0.03 to 0.06 mm2 of spares, above the 0.028 mm2 that 4% of 0.7 mm2
asks for. Spare flops are clocked and chained, and spare inputs are tied. Spares must sit in the crowded
regions too, at the west end of the channel and around the dump stage, because that is where the
respin needs them.


Revision A1
===========

A1 is a metal-only respin, run as a script on the routed A0 database. It freezes all layers below
Metal1, all placement and all pins, and uses spares alone. It is proved equivalent to the patched
RTL, signed off at the same targets, and checked by an XOR of the base layers against A0. Both
revisions ship. An equivalence failure in the patch is localized by intersecting the suspect gates
that each mismatching vector implicates, as in "Diagnostic des fautes de connexions excédentaires",
section 3.2.4 (Génération de vecteurs de test).

Back-pressure
-------------

In A0, ``m_dump_tready`` goes only into a kept input buffer (``u_tready_buf``, ``lpc_keep_buf``),
whose output is open. ``dump_advance`` is the output of the kept AND2 ``u_dump_advance_gate``, with
``dumping`` on input A and the kept tie-high ``u_dump_advance_tie`` on input B. It is the one enable
of all dump stages: the dump pipeline's clock gate, the banks' dump reads, the banks' pipelines
while dumping, and the dump counter.

A1 moves input B of the AND2 from the tie to ``tready_buffered | !tvalid_q``, built from two spare
gates, so that

``dump_advance = dumping & (m_dump_tready | !m_dump_tvalid)``.

The dump pipeline fills while the output is empty and holds only while a beat waits. A receiver that
waits for TVALID before it raises TREADY works, and a hold of one cycle loses no beat and repeats
none. The packetizer of the next stepping may hold TREADY low for up to 64 cycles per dump, and the
dump bound grows by the held cycles (section Pipeline and the dump bound).

A held cycle stops the whole dump at once. The read counter, the bank pipelines with their read
enables, the bank's dump data registers, the clutter store's reads and the output register keep
their contents, so the beat stays on the port and the next one follows in the first cycle with
TREADY high. TVALID therefore stays high from the first beat to the last, as in A0, and a dump takes
its A0 time plus exactly its held cycles. Before the first beat the output is empty, so TREADY has
no effect there and the first TVALID comes as many cycles after the marker as in A0. The site
streams stay not ready until the last beat has been transferred, so a hold on the last beat also
holds back the next code cycle's first pair. A core reset during a hold ends the dump as in A0, and
the held beat is taken in the first reset cycle only if TREADY is high there.

A0 places the AND2, its tie, the kept TREADY buffer, the ``dumping`` register and the TVALID register
together at the clutter store's pin edge, as near the TREADY port as that edge reaches, and the spare
group of that square lies beside them. TREADY runs from its port to the kept buffer through an
``sg13g2_buf_8``, since A1 cannot add a buffer, and the kept buffer and AND2 are sized up in the flow
(``sg13g2_buf_4``, ``sg13g2_and2_2``), since repair may not touch them. TREADY arrives 4.7 ns after the
mean clock arrival, and the path through the kept buffer, the spare gates and the AND2 to the eight
macros' enable pins and the clock gates then has under 3.6 ns at the slow corner (9.433 - 4.7 - 0.28 ns
uncertainty - 0.85 ns enable setup), before the macro clock advance and the derates are taken off. The
net spans all eight macros, and a metal-only change cannot rebuffer it, so the A0 flow builds that
fan-out for A1. It holds every path through the AND2 to 4.2 ns, which is the period less how much later
TREADY reaches the gate in A1 (about 5.6 ns after the clock) than ``dumping`` does in A0 (about 0.6 ns
after its clock), and less the credit for the clock path that A0's paths share with their endpoints. It
also places the logic on the way from the AND2 to the macro pins and clock gates along those paths, and
takes out the buffers that repair strings up there (run records r08 to r11). Sign-off times A0 at its
own period, and a what-if timing of the A1 connection on the routed A0 database (``make dr-timing``)
judges the A1 budget. A1 itself is then signed off at the same targets as A0.

Overflow flag
-------------

The sticky overflow bit waits on the customer's approval of the register map, and STATUS[8] reads 0
until then. A metal-only change could not build it from spares, so A0 already carries all of it: a
registered overflow detect at each of the eight adders, their OR, and the sticky bit on ``clk`` with
its clear. Only the read leg is held off, by the kept AND2 ``u_overflow_read_gate`` in ``lpc_regs``
with the sticky bit on input A and the kept tie-low ``u_overflow_read_tie`` on input B. The first
respin after approval moves input B to a tie-high, which is one connection.

The ID register gives the revision in its low byte, 0x00 in A0 and 0x01 in A1. A0 keeps the tie-low
of that bit (``u_revision_tie``) as a cell of its own, and the respin moves its load to the tie-high of
the nearest spare group.


Stepping B0
===========

B0 is the next full-layer stepping of the block, for the same chip. It keeps A0's outline, pin map,
macro places, supply grid, keep-out and IR feed points, so the chip's top needs no change, and it
carries A1's function as ordinary RTL. Its job is power: B0 must stay at or below 99 mW on the
released workload at the typical corner, with every other target of A0 met. Its RTL is A0's with
``eco/a1.patch`` and the patch series ``eco/b0/`` applied to a copy (``make b0-rtl``), and its flow
settings are in ``flow/b0/``.

Function
--------

The ID register reads 0x4C504302. Bit 1 of the revision is a constant, and bit 0 stays on the kept
tie-low ``u_revision_tie``, so a metal-only respin of B0 can report revision 3 by one connection.

``dump_advance = dumping & (m_dump_tready | !m_dump_tvalid)`` is plain logic in ``lpc_dump``. The kept
TREADY buffer, the kept AND2 and its tie are gone, and so is the placement of the TVALID register beside
them. TREADY arrives 4.7 ns after the mean clock arrival and is timed to the macros' enable pins, the
dump clock gates and the dump counter at the full period, as any other input. Nothing new ends on the
macros' MEN pins, since the Liberty charges no energy for a macro edge without REN or WEN and the MEN
setup is 0.33 to 0.40 ns longer than that of REN.

The overflow detectors, their OR, the sticky bit and the kept tie ``u_overflow_read_tie`` on the read
leg stay as in A0, so that a metal-only change of B0 can still turn the flag on.

The ingress has the two pairing limits that A0 and A1 lack (``eco/b0/07-pairing-limits.patch`` and
``eco/b0/08-pairing-second-pass.patch``). An 8-bit counter drops a waiting local marker beat after
160 cycles, in ALIGNED and, for a beat that also starts a pulse, in SEEK, and the remote ready
register closes one cycle ahead of that drop. An 8-bit count of how far a timed-out site is behind
the other keeps its skip drops out of the other site's wait count until it has caught up, and puts
a start beat of that site at the wait limit once it reaches 16. The interface document, section
Pairing, gives both as rules 2 and 6.

Clock gates
-----------

Each new gate is the ``lpc_clock_gate`` wrapper with ``scan_en`` as its test enable, so every gate is
on in ``shift``. A gate holds data registers only, and each is enabled by the valid of the operation
that its input holds, so a product never stops half-way through the pipeline. Valid, address,
write-enable, state and counter flops, and every flop that the core reset clears, stay on the
free-running clock, and a reset takes effect at its first edge as in A0.

Every group of one type and lag uses the same product, so the multiplier is started only for the first
group of each lag. The sequencer marks that issue with ``issue_product`` (the register ``product_q``),
and three valid bits follow it through the multiplier. The later groups of the lag find the same
product at the multiplier's output three cycles after their issue, because the history does not shift
within a pair, and the decode's delay of three cycles is unchanged. The decode registers the product and
its negation when the product is new.

=============================================== ============================ ======= ===================
gate                                            registers                    flops   enable, duty
=============================================== ============================ ======= ===================
``u_cmul/u_operand_clock_gate``                 operands a and b             64      ``issue_product``, 41%
``u_cmul/u_carry_save_clock_gate``              sum and carry words          126     ``operand_valid``, 41%
``u_cmul/u_product_clock_gate``                 product                      65      ``carry_save_valid``, 41%
``u_decode/u_product_clock_gate``               product and its negation     130     ``product_valid``, 41%
``u_ingress/u_local_slot_clock_gate``           local slot data and user     35      local beat taken, 0.7%
``u_ingress/u_remote_slot_clock_gate``          remote slot data and user    34      remote beat taken, 0.7%
``u_regs/u_code_clock_gate``                    code table                   512     code write or register reset, 0.1%
=============================================== ============================ ======= ===================

Duties are those of the workload run, where 64 products are formed in each pair of 160 cycles. The
ingress enables are the stream's TVALID and the ready register, ANDed with ``rst_n`` as TREADY is, and
come from the ports, so they meet setup at the gate's clock within the stream budget of 3.8 ns. The
code table's gate is clocked by the register clock, and the register reset opens it, so the table
clears at the first register-clock edge in reset and the enable is known from then on.

Clock tree
----------

The leaves drive at most 8 flops within 100 um, and each leaf driver is the smallest buffer that
holds the clock-pin slew to 0.15 ns at the slow corner. The trunk is ``sg13g2_buf_8`` with one every
200 um, and the tree has no dummy loads. The SRAM branches are built as in A0 and keep their advance
of about 0.8 ns. On A0's placed database these rules gave 1,308 tree buffers for A0's 2,212, and an
estimated tree power of 10.0 mW for 27.0 mW (run record b0_tree_a0). B0's own run b0_r01 has 1,352 tree
buffers, and sign-off puts the tree at 8.5 mW of B0's 96.4 mW (run record b0_r01).

Without the large buffers the cells take less area, so utilization at the fixed outline falls. It is
reported as it is, and nothing is added to make up the area. Spares, scan chains, the keep-out, the
layers and the IR limit are as in A0.


Derivative C0
=============

C0 is stepping B0 on a smaller outline, for a chip that has less room for the block. Its RTL,
constraints, clocks, port budgets, keep-out, layers, spares, scan chains and power goal of 99 mW are
B0's, and its ID register reads revision 2, since the function is B0's. The floorplan, pin places,
supply grid, IR feed points and clock tree are its own, so C0 is a full-layer derivative with its
own pin map and views.

A0's outline is set by its macros. With the clutter store lying flat inside the channel, the two
bank rows alone bound a 2:1 die of 3,120 x 1,560 um (4,867,200 um2), 20% less than A0's. The
floorplan script derives it from the macro sizes: the rows keep A0's x places, gaps and orientations,
the north row moves down with the north edge, and the channel between the rows is 767.7 um high.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - A0 and B0
     - C0
   * - die
     - 3,480 x 1,740 um, 6,055,200 um2
     - 3,120 x 1,560 um, 4,867,200 um2
   * - utilization, spares included
     - 51.9% (A0), 50.8% (B0)
     - 62.3%
   * - channel between the rows
     - about 950 um
     - 767.7 um
   * - clutter store
     - turned, pins facing west
     - flat at the east end of the channel, pins facing south

The clutter store lies centred between the rows at the channel's east end (x from 2,325 um), with
about 215 um of channel above and below it. No wire crosses it from north to south, so the dump
stage is split by rail along the two groups of dump pins. The real half (its output registers,
TLAST, TVALID, TREADY and the ``dump_advance`` gate) is placed in the north strip, and the imaginary
half, the clutter read register and the subtraction in the south strip. The flow does this with
placement regions, not by changing the RTL.

Flat, the clutter store's Metal4 supply stripes run north to south, parallel to the TopMetal1 straps,
so it gets a grid of its own: horizontal Metal5 straps at a 30 um pitch across its Metal4 stripes,
joined down to Metal4 and up to TopMetal1, two of each net over the supply band at its pin edge. The
rest of the grid keeps A0's straps and pitches, clipped to the outline, and the IR feed points are
taken again at the 75.6 um crossing pitch. The block's share of the 3% IR budget is 2%.

The pins keep A0's edges, names, layers and order. North pins keep their x. The stream and reset pins
are spread along the shorter west edge above the keep-out, and the dump pins along the east edge
within the channel's height, north and south of the clutter store and never in front of it.

The tree uses B0's rules. After the tree, every leaf is brought to one latency at the slow corner,
0.05 ns after the mean, by its size or by a delay buffer ahead of it, and the clock nets route on
Metal4 and Metal5, where the balance times them on a global route. On the routed database before
the hold ECO, the register skew at the slow corner is 0.344 ns (run record c0_r01), within A0's
0.50 ns, where B0's gated branch means drift 0.63 ns apart after routing. Because the routed tree can
still spread further than the balance saw (0.516 ns on run c0_r02), a skew ECO on the routed database
times every register clock pin on the extraction and brings the leaves outside a 0.44 ns window back
into it, before the hold ECO (``flow/c0/skew_eco.tcl``). A setup pass in the same script then gives
a buffer to any driver on a failing path at the slow corner whose output slew is over 0.6 ns. On run
c0_r03 the skew is 0.456 ns after the hold ECO (run record b0_c0_r03).


Verification
============

The reference model (``model/lpc_model.py``) follows the interface document and gives the expected
dump beats, counts and status for the bench's stimulus. The self-checking top-level bench
(``tb/lpc_tb.sv``) is written from this specification by an engineer other than the RTL's author.
Its runs are listed below.

================= ========================================================================================
run               what it exercises
================= ========================================================================================
``workload``      saturated streams over clutter and ordinary code cycles, ``pair_interval_cycles`` and
                  ``dump_cycles``, activity for power
``resets``        each reset alone and both together at the minimum length, from a random start state, in
                  mid-traffic, mid-dump and in each cycle of a transfer between the clocks, a beat in the
                  first cycle of a reset and an access in the first cycle after
``reset_lag``     core reset in the middle of a flagged code cycle (no dump or capture of the partial
                  cycle), core resets with the remote stream lagging and with a local start beat lost,
                  each followed by full code cycles
``markers``       marker pairs at n = 15, 19 and 23, which reach the three forwarding sources
``mismatch``      TUSER[1] disagreements at both phases of ``axil_clk_en``, counts read back and cleared
``clutter``       capture, then subtracting dumps, and a core reset that invalidates the store
``code_write``    the register map, AXI4-Lite requests that overlap or come ahead of their partner channel,
                  and code-table writes during accumulation, before and after a pulse start
``overflow``      sums driven past 32 bits, wrap-around in the dump, STATUS[8] reads 0 in A0, clears
``lost_beats``    a lost beat of either site in the last pulse (the dropped local marker still raises the
                  end), and a start beat lost in mid-cycle, whose pulse is skipped at the wait limit of 16
                  dropped beats while the later pulses keep their codes, and a skipped first pulse of a code
                  cycle, which leaves the next pulse on code 1
``tready``        TREADY low until the first TVALID, a one-cycle stall, a 64-cycle hold and random stalls,
                  which A0 ignores
================= ========================================================================================

The bench is told the revision under test by the define ``LPC_REVISION``, which each design
description sets among its bench defines (``LPC_REVISION=0`` for A0, ``LPC_REVISION=1`` for A1). The
bench expects that number in the low byte of ID, and from revision 1 on it honours TREADY and its dump
receiver holds beats by plan. Without the define the bench does not compile, and
``make bench-revision`` checks that the A0 RTL under revision 1 or 2 fails at the first ID read. The
design description of A1 (``eco/a1/design.json``) names the patched RTL that ``make a1-rtl`` builds.
A1 runs the nine runs above other than ``tready``, and the three below in its place.

================= ========================================================================================
run               what it exercises
================= ========================================================================================
``tready_holds``  an unheld dump, TREADY low until TVALID, one-cycle stalls at beats 1 to 4 and in
                  mid-dump, 64-cycle holds in mid-dump of a capture and on a first beat, a hold on the
                  last beat while the next code cycle's first pair waits, and the twelve forwarding
                  markers of ``markers`` with their first eight beats held
``tready_random`` TREADY random before TVALID and up to 64 held cycles per dump in random bursts, over
                  code cycles of random length with source gaps
``tready_reset``  core resets during a hold in mid-dump, on the first beat and on the last beat with
                  TREADY low in the first reset cycle, and one in mid-dump with TREADY high there, each
                  followed by a held dump from beat 0
================= ========================================================================================

In every run the bench compares each transferred beat with the reference, checks that a held beat
and TLAST do not change, that TVALID does not fall before the last beat and is never high with no
dump due, and that ``dump_cycles`` less the marker pair's update groups is the same for every dump
with products. That last check holds the first TVALID of a held dump to its unheld time. In
simulation of the patched RTL the first TVALID comes five cycles after the first dump read, so no
hold can meet a forwarded sum in the bank, which has reached the dump data register by then. The
first held beats of the forwarding markers are the nearest case, and they hold dump operations that
follow a forwarded one in the pipeline.

B0's design description (``eco/b0/design.json``) sets ``LPC_REVISION=2`` and runs A1's twelve runs.
Its sign-off configuration adds two benches of its own, which the released bench does not hold. The
first runs ``workload``, ``resets``, ``reset_lag`` and ``tready_reset`` with a checker bound into the
sequencer (``tb/lpc_b0_product_check.sv``). For every group issued without a new product, it checks
that the held product is of the same type and lag and of the operands that the group itself would
read, that ``product_valid`` comes three cycles after ``issue_product``, and that the decode's product
is a · conj(b) of the group's own operands. The second (``tb/lpc_b0_tb.sv``) has eight runs.

========================== ===================================================================================
run                        what it exercises
========================== ===================================================================================
``remote_reset``           the remote stream 20 cycles ahead, and a core reset while its beat waits in the
                           gated slot, once with a mid-pulse beat and once with a pulse-start beat
``saturation``             LOC_DROPS, REM_DROPS and MISMATCHES driven to 0xFFFF, where they must hold
``lost_remote_marker``     sources at the sample rate with the blanking between code cycles, and the remote
                           marker beat lost, sent 300 cycles late, sent at edge M + 160 and offered for M +
                           161, and a remote stream 100 cycles behind, each with its dump bound counted from
                           the local marker beat
``backlog_lost_start``     sources that keep TVALID high with every beat queued, and the start beat of pulse 1
                           lost at either site, the remote start beat of pulse 1 and the local one of pulse 2
                           lost, and the remote start beats of pulses 1 and 2 lost, each followed by a whole
                           code cycle
``paced_lost_starts``      the two double losses of ``backlog_lost_start`` with sources at the sample rate
``lost_one_sample_marker`` sources at the sample rate, and a last pulse of one sample whose remote beat is lost,
                           in ALIGNED and in SEEK (after a TUSER[1] mismatch), taken at edge M + 160 or
                           offered for M + 161, and a remote beat without TUSER[0] at M + 100 in SEEK, with
                           every pair checked against the pulse and sample that the rules give
``backlog_lost_twice``     sources that keep TVALID high, and the start beats of pulses 1 and 2 lost at the
                           local and at the remote site, for a pulse 2 of 20 to 32 samples, and again with
                           pulse 2 as the last pulse of its code cycle, with every pair checked as above
``mixed_lost_twice``       the same losses of 40-sample pulses with the losing site sending pulses 1 to 3 every
                           80 or 120 cycles and the other site at the sample rate, so that the second
                           timeout comes at a count of 39, or after a start beat that came at 13 and waited
========================== ===================================================================================

The last six runs check the pairing limits of B0 (interface document, section Pairing, rules 2 and
6). The released reference model pairs by A0's rules, in its functions ``settle`` (lines 162 to 190
of ``tb/lpc_reference.sv``, no limit on a lone local marker beat) and ``drop`` (lines 209 to 222,
every drop counts toward a waiting start beat), and it times a dump that a dropped local marker beat
starts from the drop rather than from that beat's acceptance (line 214). The B0 bench therefore
derives a reference that adds the two limits after each cycle and counts ``dump_cycles`` from the
local marker beat. ``make b0-pairing-case`` builds B0 three times, without
``eco/b0/07-pairing-limits.patch`` and ``eco/b0/08-pairing-second-pass.patch``, without the second,
and with both. It passes only if ``lost_remote_marker`` and ``backlog_lost_start`` fail on the first
build, ``lost_one_sample_marker``, ``backlog_lost_twice``, ``mixed_lost_twice`` and
``backlog_lost_start`` fail on the second, and all six runs pass on the third. ``paced_lost_starts`` also passes without the patches, since
sources at the sample rate drain their backlog before the next start beat.

Model checking
--------------

The bank's operation order and its pipeline are model-checked with Rumur, at the smallest size at
which requests collide. ``make model`` runs both models outside CI, compiled with
``-O2 -mcx16`` on 4 threads and with a 300 s limit each.

* The message model (``model/lpc_bank_protocol.m``) has the front-end and a crossbar lane, the bank
  cells, the dump sequencer with its output pipe, a stream receiver of each kind (always ready,
  waiting for TVALID, holding) and core resets with the sweep. A message that a state does not expect
  is an error. It checks that each dump read returns exactly the updates since the cell's last clear,
  that each dump carries all updates of its code cycle and no other, the beat order and TLAST, and
  that the block does not deadlock and returns to accumulating.
* The pipeline model (``model/lpc_bank_pipeline.m``) steps one bank cycle by cycle with the read
  register, the forward mux, the sum register, both delayed copies, the port-B write, the dump data
  register, TVALID, the A1 hold and the sweep. A read at the edge of a write to the same word returns
  any value. It checks that memory and pipeline hold the sum of all updates since the last clear,
  that the dump data register and each beat carry the right old value in order, and that each dump
  ends.

=================================== ============================================== ============ ========
run                                 result                                         states       time
=================================== ============================================== ============ ========
message model                       no error, no deadlock, liveness holds          14,759       < 1 s
pipeline model                      no error, no deadlock, liveness holds          4,184,886    141 s
pipeline model, sum runs on in hold dump data register loses its old value         2,493,930    22 s
message model, TREADY alone in A1   deadlock against a receiver that waits         2,094        < 1 s
message model, dump start direct    update meets a dump operation at port A        few          < 1 s
=================================== ============================================== ============ ========

The states of a failing variant are those explored up to the error. The failing variants are the
cases DR1 and DR14 of the design review and the reason for the in-band
dump start, and each is a bench case. The models found two more points, which are decided above. The
port-B write enable may stay ungated (both choices pass), and updates must wait for the end of the
dump rather than its last read. A core reset aborts a dump without TLAST, and the next dump starts
again at beat 0, so the packetizer must learn of the reset (the interface document, section Where
requests meet).

The models use values modulo 3, three cells in the pipeline model and two in the message model (two
updates per code cycle, two resets). They leave out the data path widths, the other banks and their
lock-step, the clutter store and the subtraction, the overflow detect, the reset's length and the
sweep's 1,024 cycles, and the three registers of the dump path after the bank, which only move which
beat a fault hits. An A1 hold lasts at most two cycles per dump in the models.

Bank proof
----------

``formal/lpc_bank.sby`` proves ``lpc_bank`` alone with SBY. Its inputs are free: any update sequence
with back-to-back hits on one cell, dump reads at any address and time, a core reset at any cycle and
A1 holds. Updates are not presented while dumping. The memory stands in for one tracked word. The
property is that each dump read of the tracked cell returns the 32-bit wrapped sum, per rail, of its
updates since the previous clear. Because the property covers 32-bit sums it runs on smtbmc with z3,
and it closes by k-induction with a 24-step base case. The cover task reaches a dump read that takes
each of the three forwarding sources and one after a hold. A copy of the bank with delayed copy 2
removed, and one with the priority of the sum register and copy 1 swapped, both fail the proof.

Antenna check
-------------

The sign-off tool and the router's check judge antennas without the metal and gates inside the
macros, and the kit's antenna deck counts a diode or a driver for every layer once any metal joins it
to the gate. ``make antenna-a0``, ``antenna-a1``, ``antenna-b0`` and ``antenna-c0`` (own check
``antenna`` of each revision) therefore run a stricter copy of the kit's deck on the GDS, made from
it at run time, in which a diode or driver counts for a layer only once the metal up to that layer
joins it to the gate, and ``scripts/antenna_check.py`` judges the report. A gate whose cumulative
metal ratio is above 200 and at most 220 is listed and may stand, since this reading counts a little
more than the kit's rule; a higher ratio, or a marker of any other antenna rule, fails. So do a
missing or unreadable report, a deck that stops before its last rule and a report without the rule
categories. ``make antenna-case`` (in ``make test``) draws a gate under a Metal2 plate at a ratio of
308: alone, and with a diode that joins the plate only through Metal3, the check must fail, and with
the diode on the gate's own Metal1 it must pass. The deck takes over half an hour on this die.


Sign-off names
==============

================================ ======================================================================
item                             name
================================ ======================================================================
level, top module                ``lpc`` (flat)
configurations                   ``signoff/lpc.toml`` (A0), ``signoff/lpc_a1.toml`` (A1, with
                                 ``[frozen]``), ``signoff/lpc_b0.toml`` (B0, with the power goal)
limits                           ``signoff/lpc.limits.toml``
modes                            ``func``, ``shift``
clocks                           ``clk``, ``axil_clk`` (``func`` only)
register-clock gate              ``u_axil_clk_gate``
kept cells                       ``u_tready_buf``, ``u_dump_advance_gate``, ``u_dump_advance_tie``,
                                 ``u_overflow_read_gate``, ``u_overflow_read_tie``, ``u_revision_tie``
                                 (B0: the last three)
bench figures                    ``FIGURE pair_interval_cycles N`` (at most 160),
                                 ``FIGURE dump_cycles N`` (at most 1,200)
================================ ======================================================================
