========================
Olivaceous-LPC interface
========================

The block takes two AXI4-Stream site streams on the west edge, sends a 256-bit AXI4-Stream of
correlation sums on the east edge and has an AXI4-Lite register slave on the north edge. Everything
here is seen at the ports of ``lpc``, and the bench and the reference model are written from it.
How the block is built is in the Olivaceous-LPC specification. Four revisions share these ports.
A0 ignores the dump stream's TREADY, and A1 (a metal-only respin of A0) honours it. The full-layer
stepping B0 and the derivative C0 behave as A1 at every port, with their own value in the ID register
and with the two pairing limits of section Pairing that A0 and A1 lack. Where this document names A1
alone, B0 and C0 do the same.


Ports
=====

The ports appear in the module header in this order. Budgets are the input or output delay that the
outside takes, counted from the mean clock arrival at the block's registers, with a minimum of 0 ns.
In ``shift`` mode every port other than ``clk`` and ``scan_*`` has 40% of the 40 ns period.

.. list-table::
   :header-rows: 1
   :widths: 20 8 7 8 11 46

   * - port
     - dir
     - width
     - edge
     - clock
     - budget and notes
   * - ``clk``
     - in
     - 1
     - north
     - 
     - core clock, 9.433 ns (106 MHz), 40 ns in ``shift``
   * - ``axil_clk_en``
     - in
     - 1
     - north
     - ``clk``
     - 3.77 ns (40%), high in the ``clk`` cycle that ends with an ``axil_clk`` edge
   * - ``rst_n``
     - in
     - 1
     - west
     - ``clk``
     - 3.77 ns (40%), core reset, synchronous, active low
   * - ``s_loc_tdata``
     - in
     - 32
     - west
     - ``clk``
     - 3.8 ns, [15:0] I and [31:16] Q, two's complement
   * - ``s_loc_tuser``
     - in
     - 3
     - west
     - ``clk``
     - 3.8 ns, markers (section Site streams)
   * - ``s_loc_tvalid``
     - in
     - 1
     - west
     - ``clk``
     - 3.8 ns
   * - ``s_loc_tready``
     - out
     - 1
     - west
     - ``clk``
     - 3.8 ns, ready register AND ``rst_n``
   * - ``s_rem_tdata``, ``s_rem_tuser``, ``s_rem_tvalid``, ``s_rem_tready``
     - 
     - 
     - west
     - ``clk``
     - as for the local stream
   * - ``m_dump_tdata``
     - out
     - 256
     - east
     - ``clk``
     - 4.7 ns, four cells per beat (section Dump stream)
   * - ``m_dump_tlast``
     - out
     - 1
     - east
     - ``clk``
     - 4.7 ns, on beat 1,023 of a dump
   * - ``m_dump_tvalid``
     - out
     - 1
     - east
     - ``clk``
     - 4.7 ns
   * - ``m_dump_tready``
     - in
     - 1
     - east
     - ``clk``
     - 4.7 ns, ignored in A0, honoured in A1 and B0
   * - ``s_axil_aresetn``
     - in
     - 1
     - north
     - ``axil_clk``
     - 8.5 ns, register-domain reset, synchronous, active low
   * - ``s_axil_awaddr``
     - in
     - 8
     - north
     - ``axil_clk``
     - 8.5 ns, byte address, bits [1:0] ignored
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - in, out
     - 1
     - north
     - ``axil_clk``
     - 8.5 ns
   * - ``s_axil_wdata``
     - in
     - 32
     - north
     - ``axil_clk``
     - 8.5 ns
   * - ``s_axil_wstrb``
     - in
     - 4
     - north
     - ``axil_clk``
     - 8.5 ns
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - in, out
     - 1
     - north
     - ``axil_clk``
     - 8.5 ns
   * - ``s_axil_bresp``
     - out
     - 2
     - north
     - ``axil_clk``
     - 8.5 ns, OKAY (00) for a mapped address, SLVERR (10) for an unmapped one
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - out, in
     - 1
     - north
     - ``axil_clk``
     - 8.5 ns
   * - ``s_axil_araddr``
     - in
     - 8
     - north
     - ``axil_clk``
     - 8.5 ns, byte address, bits [1:0] ignored
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - in, out
     - 1
     - north
     - ``axil_clk``
     - 8.5 ns
   * - ``s_axil_rdata``
     - out
     - 32
     - north
     - ``axil_clk``
     - 8.5 ns
   * - ``s_axil_rresp``
     - out
     - 2
     - north
     - ``axil_clk``
     - 8.5 ns, as ``s_axil_bresp``
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - out, in
     - 1
     - north
     - ``axil_clk``
     - 8.5 ns
   * - ``scan_en``
     - in
     - 1
     - north
     - ``clk``
     - 10 ns in ``shift``, low in ``func``
   * - ``scan_in``
     - in
     - 8
     - north
     - ``clk``
     - 10 ns in ``shift``, one per chain
   * - ``scan_out``
     - out
     - 8
     - north
     - ``clk``
     - 10 ns in ``shift``, one per chain

There are no AXI PROT signals. No port has a combinational path to another port, except ``rst_n`` to
``s_loc_tready`` and ``s_rem_tready``, and ``s_axil_aresetn`` to ``s_axil_awready``,
``s_axil_wready`` and ``s_axil_arready``. In the RTL ``scan_in`` is unread and ``scan_out`` is
tied low, and the netlist after scan insertion connects them to the chains.


Site streams
============

Both site streams follow AXI4-Stream. A beat is taken at a ``clk`` edge with TVALID and TREADY
high. The local stream (``s_loc_*``) carries x and the remote stream (``s_rem_*``) carries y.

====== ================= ==================================================================
bit    name              meaning
====== ================= ==================================================================
0      pulse start       first sample of a pulse's receive window, ``n = 0``
1      code-cycle end    last pair of a code cycle
2      clutter cycle     with bit 1, the code cycle is a clutter capture
====== ================= ==================================================================

The local TUSER bits decide pulse start, code-cycle end and capture. The remote TUSER[0] takes part
in the alignment, the remote TUSER[1] is only compared with the local one, and the remote TUSER[2]
is not read.

Pairing
-------

Each site has one register slot, and the two slots are paired in an alignment state, which is SEEK
after a core reset.

1. In SEEK a beat without TUSER[0] is dropped from its slot and counted in its
   site's drop counter. A beat with TUSER[0] waits in its slot. When both slots hold such a beat they
   form a pair and the state becomes ALIGNED.
2. A waiting start beat is dropped, and counted, once the other site has dropped 16 beats while it
   waited. A drop of the other site in the cycle in which the start beat begins to wait, such as the
   drop of rule 3, is one of the 16. Its site then drops its beats up to its next start beat, and
   that pulse is skipped. From the timeout the site is 16 beats behind the other, one more for each
   later drop of the other site and one less for each of its own drops other than a timed-out start
   beat, until it has caught up or a pair forms. While it is behind, its drops are not counted
   toward the wait of the other site's start beat, and a later timeout of its own start beat leaves
   the count running. The other site has already dropped as many beats of the pulse as the count
   says, so a start beat of the site that is behind is dropped as at the wait limit once the count
   is 16 or more, two edges after it is taken if it comes at such a count. Two start beats in their
   slots still pair first. With pulses of equal length at the two sites the site catches up at the
   end of the skipped pulse, so the sites pair again at the next pulse start as long as the two
   sources are alike, both holding a backlog or both sending at the sample rate. With a backlog at
   one site only, a start beat lost at the other site can leave the sites up to one pulse apart for
   each 16 samples of its pulse beyond the 17th (three in a pulse of 65 to 80 samples), since each
   start beat of the backlogged site that comes while the other site is still in that pulse times
   out on its drops. A start beat lost at the backlogged site is found as with alike sources. With
   alike sources a second lost start beat at either site in the next pulse is found too when that
   pulse has 18 samples or more, or 19 if it ends the code cycle and lost its start beat at the
   local site, since with 18 the marker beat is dropped before the other site's start beat and that
   skip moves the code index of the next code cycle. In a pulse of 17 samples or fewer a start beat
   pairs with the other site's start beat of the next pulse. Paced sources then meet again, but
   sources that both hold a backlog can leave every later pulse unaccumulated for as long as the
   backlogs last. A skipped pulse still counts in the code index, so the later pulses of the code
   cycle keep their codes.
3. In ALIGNED the two slots pair one for one. If exactly one of them carries TUSER[0], the state
   becomes SEEK and rule 1 applies to both slots, so the beat without the start bit is dropped and
   the start beat waits.
4. If the two beats of a pair disagree on TUSER[1], the mismatch counter counts one, the pair is
   used with the local bits, and the state becomes SEEK after the pair.
5. A dropped local beat that carries TUSER[1] still raises the code-cycle end, with its TUSER[2]. A
   code cycle that ends this way is dumped without that beat's products. TUSER[1] on a dropped remote
   beat has no effect.
6. A local beat with TUSER[1] that waits in its slot waits at most 160 cycles for its remote
   partner. This holds in ALIGNED, and in either state for a beat that also carries TUSER[0], which
   is a pulse of one sample at the end of a code cycle. With the local beat taken at edge M, the
   marker pair forms if the remote beat is taken at or before edge M + 160, so the remote stream may
   lag the local one by up to 160 cycles. Otherwise the local beat is dropped at edge M + 161 as by
   rule 3, which ends the code cycle by rule 5. In SEEK a remote beat without TUSER[0] taken by then
   is dropped in the same cycle. A remote beat that comes later is taken after the dump and meets
   rule 1, and its TUSER[1] has no effect.

A0 and A1 lack the limit of rule 6 and count every drop of the skipping site in rule 2, and so do
the layouts of B0 in release 1.1 and of B0 and C0 in release 1.2, which were built before these
rules. In them a lost remote marker beat keeps the local one waiting until the remote's next beat,
which is normally the start of the next pulse, so the dump runs into the next receive window. After
a lost start beat, sources that keep TVALID high with 16 or more beats queued at each site time each
other out at every pulse start, until a pause of the sources or a core reset lets them meet again.

A pair is accepted at the edge at which its later beat is taken. The site streams are not ready
during a core reset, during the sweep that follows it, and from the end of a code cycle until the
last beat of its dump has been transferred. A code cycle that ends with a pair takes no beat after
the edge at which the pair is accepted. One that ends with a dropped local beat takes no beat after
the edge at which the beat that decides the drop is taken, which is the local beat itself in SEEK
and the other site's next beat in ALIGNED. At the limit of rule 6 no beat is taken after edge
M + 160. Otherwise the timing of TREADY is free. At full fan-out a pair is accepted every 160
cycles when both sources keep TVALID high, and the bench prints the longest interval as
``pair_interval_cycles`` (at most 160).

Accumulation
------------

The block counts the sample index ``n`` from 0 at a pulse-start pair, one more for each pair, and
holds it at 127. After a core reset it is not synced. The first code-cycle end (from a pair or a
dropped local beat) makes it synced and starts no dump. Every code-cycle end sets the code index
to 0. A pulse-start pair while synced starts accumulation with the current code index, which is 0
unless pulses were skipped at the wait limit since the end, and each later pulse-start pair or
skipped pulse moves to the next code, modulo 32. A skip decided in the cycle of a code-cycle end
does not move the index. The code row is taken from the code table when the pulse-start pair is
accepted. A code-cycle end while accumulating stops accumulation and starts a dump. A code-cycle end
while synced but not accumulating starts no dump. Pairs accepted while not accumulating are
discarded.

The products, gates and signs that a pair adds to the cells are defined in the Olivaceous-LPC
specification, section Function.

Lost beats, an example
----------------------

Take a code cycle whose last pulse has 80 samples, and let the remote beat at n = 40 be lost on the
way. The block cannot see the loss, so the pairs from n = 40 on are (x[40], y[41]) up to
(x[78], y[79]), and their cross products are wrong. The remote beat y[79] carries TUSER[1] and
x[78] does not, so the mismatch counter counts one, the pair (x[78], y[79]) is used with the local
bits (no end) and the state becomes SEEK. The local beat x[79] has no start bit, so it is dropped and
counted (LOC_DROPS + 1). It carries TUSER[1], so the code-cycle end is raised and the dump starts
after the last update of (x[78], y[79]). At the next pulse both start beats pair, and the sites are
aligned again.


Dump stream
===========

Beat format
-----------

A dump is 1,024 beats with four cells each, one from each bank. Bank ``b`` occupies
``m_dump_tdata[64b+63:64b]``.

================================ ==============================================
bits                             content
================================ ==============================================
``[64b+31:64b]``                 real sum of bank b's cell, 32-bit two's complement
``[64b+63:64b+32]``              imaginary sum of bank b's cell
================================ ==============================================

Beat order
----------

Beat ``j`` (0 to 1,023) carries the type and lag numbered ``p = 63 - j div 16``, that is type
``t = p div 16`` and lag ``k = p mod 16``. Bank ``b`` carries gate ``4m + b`` with
``m = (j mod 16 + 4b) mod 16``. Each beat holds exactly one cell of gates 0 to 15. TLAST is high on
beat 1,023 only.

===== ==== ==== =================== ======================== ================
beat  type lag  gates, banks 0 to 3 bank words (``{t,k,m}``) gate below 16
===== ==== ==== =================== ======================== ================
0     3    15   0, 17, 34, 51       1008, 1012, 1016, 1020   0 (bank 0)
1     3    15   4, 21, 38, 55       1009, 1013, 1017, 1021   4 (bank 0)
17    3    14   4, 21, 38, 55       993, 997, 1001, 1005     4 (bank 0)
1023  0    0    60, 13, 30, 47      15, 3, 7, 11             13 (bank 1)
===== ==== ==== =================== ======================== ================

For example, beat 17 has ``j div 16 = 1``, so ``p = 62``, type 3 and lag 14. With ``j mod 16 = 1``
the banks read ``m`` = 1, 5, 9 and 13, which are gates 4, 21, 38 and 55.

Dump content
------------

Each cell carries its sum over the pairs accumulated in the code cycle, modulo 2^32 per rail. The
cell of gates 0 to 15 in each beat depends on the clutter store.

* A capture dump (the marker had TUSER[2]) sends raw sums and stores the cells of gates 0 to 15.
  When its last beat has been transferred the store is valid.
* Any other dump subtracts the stored cell, modulo 2^32 per rail, while the store is valid, and
  sends raw sums while it is not.
* Only a core reset makes the store invalid.

For example, if cell (type 3, lag 15, gate 0) sums to real 5 and imaginary -2, and a completed
capture stored real 1 and imaginary 1 for it, beat 0 of a later dump carries 0x00000004 in bits
[31:0] and 0xFFFFFFFD in bits [63:32]. Gates 17, 34 and 51 in the same beat are sent as summed.

With ``LAGS`` below 16 the cells of lags ``LAGS`` to 15 are sent and read zero.

Timing
------

The dump starts after the last update of the pair that ends the code cycle. Its first TVALID comes
at most 6 cycles after its first bank read, and beats then follow on consecutive cycles. The last
beat is transferred at most 1,198 cycles after the acceptance of the marker pair, or of the dropped
local beat that carried the marker (limit 1,200), leaving out cycles in which A1 holds a beat. The
bench prints this count as ``dump_cycles``.

Counted from the edge M at which the local marker beat is taken, a marker pair whose remote beat
is taken L cycles later (rule 6, at most 160) ends its dump by M + L + 1,198, and by M + L + 1,102
with the marker at n >= 78 as in normal radar timing. A local marker beat dropped at the limit of
rule 6 ends its dump 1,196 cycles after M. Both lie inside the 1,272-cycle blanking that follows
the last sample period.

In A0 ``m_dump_tready`` is not read. TVALID is high on 1,024 consecutive cycles, and each of them is a
transfer. The packetizer must accept every beat.

From A1 a beat is transferred at an edge with TVALID and TREADY high. While TVALID is high and TREADY
low, TDATA, TLAST and TVALID hold. TREADY may be low before TVALID rises, and it may wait for TVALID.
Holds of any length are correct, and each held cycle adds one cycle to the dump.

In A1 too, TVALID stays high from the first beat until the last one has been transferred, and the
first TVALID comes as many cycles after the marker as in A0, whatever TREADY does. A dump therefore
takes its A0 time plus its held cycles, and the site streams stay not ready until it ends. With the
holds of up to 64 cycles per dump that the next stepping's packetizer may make, a dump still ends
inside the transmitter's blanking (Olivaceous-LPC specification, section Pipeline and the dump
bound).


Registers
=========

The register slave is AXI4-Lite with 32-bit data and an 8-bit byte address, on ``axil_clk``.

.. list-table::
   :header-rows: 1
   :widths: 12 16 10 62

   * - address
     - name
     - access
     - content
   * - 0x00
     - ID
     - RO
     - 0x4C504300 (``LPC``) plus the revision in [7:0], 0x00 in A0, 0x01 in A1 and 0x02 in B0 and C0
   * - 0x04
     - STATUS
     - RO
     - see below
   * - 0x08
     - CLEAR
     - WO, reads 0
     - write 1 to [0] to clear LOC_DROPS, REM_DROPS and MISMATCHES, write 1 to [1] to clear the
       overflow sticky bit
   * - 0x0C
     - LOC_DROPS
     - RO
     - [15:0] dropped local beats, saturating at 0xFFFF, and [31:16] read 0
   * - 0x10
     - REM_DROPS
     - RO
     - [15:0] dropped remote beats, saturating at 0xFFFF, and [31:16] read 0
   * - 0x14
     - MISMATCHES
     - RO
     - [15:0] pairs that disagreed on TUSER[1], saturating at 0xFFFF, and [31:16] read 0
   * - 0x18
     - DUMPS
     - RO
     - [15:0] completed dumps, wrapping, and [31:16] read 0
   * - 0x80 + 4c
     - CODE[c], c = 0 to 31
     - RW
     - [15:0] baud signs of code c, bit i for baud i, 1 meaning -1, and [31:16] read 0

======= ================= =========================================================================
bit     name              set while
======= ================= =========================================================================
0       sweeping          the banks are swept after a core reset
1       synced            a code-cycle end has been seen since the core reset
2       accumulating      pairs are accumulated (from a pulse start to the code-cycle end)
3       dumping           a dump runs, from its start to the transfer of its last beat
4       clutter_valid     a capture has completed since the core reset
8       overflow          a sum has overflowed since the last clear, but reads 0 in every revision
                          until the flag is approved
======= ================= =========================================================================

All other STATUS bits read 0. Addresses 0x1C to 0x7C are unmapped. An access to an unmapped address
gets SLVERR, a write there has no effect and a read returns 0. A write to a read-only register gets
OKAY and has no effect. A byte lane whose WSTRB bit is 0 is not written, so a CODE row needs
WSTRB[1:0] and a CLEAR needs WSTRB[0].

Counters and status bits live in the core on ``clk``. LOC_DROPS, REM_DROPS and MISMATCHES count at
the ``clk`` edge after the edge at which the beat that decides the drop or the pair is taken. A
start beat dropped at the wait limit (rule 2 of section Pairing) is counted one edge after the
sixteenth drop. When its site is behind, it is counted two edges after it is taken if the site is 16
or more beats behind as it comes, and otherwise one edge after the drop that brings its site's count
to 16 while it waits. A local beat dropped at the limit of rule 6 is counted at edge M + 161. DUMPS
counts up at the transfer of a dump's last beat. The counters, the overflow bit and the
clutter-valid bit are cleared by a core reset.

``synced`` and ``accumulating`` change at the ``clk`` edge after the acceptance of the pair, or the
drop, that changes them. ``dumping`` rises with the dump's first bank read. ``sweeping`` falls three
cycles before the site streams are ready again after a core reset.

Write and read channels
-----------------------

* AW and W are accepted independently, in either order or in the same cycle. AWREADY falls after the
  AW handshake and WREADY after the W handshake, and both stay low until the B handshake, so one
  write is in flight at a time.
* The write takes effect at the ``axil_clk`` edge after the later of the two handshakes, and BVALID
  is high from that edge until BREADY is high.
* ARREADY falls after the AR handshake and stays low until the R handshake. RDATA is the register's
  value in the cycle that ends with the AR handshake edge, and RVALID is high from that edge until
  RREADY is high.
* One write and one read may be in flight together. Outside a reset the ready outputs are high while
  their channel is idle, so a handshake can happen in the cycle in which VALID rises.


Resets
======

Each domain has its own synchronous, active-low reset. Either reset may come alone, and both may
come together in any order. The clock must run during a reset, and ``axil_clk_en`` must keep its
pattern during a register-domain reset.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - 
     - ``rst_n`` (core)
     - ``s_axil_aresetn`` (register domain)
   * - minimum length
     - 4 ``clk`` cycles
     - 2 ``axil_clk`` cycles (4 ``clk`` cycles)
   * - sampled
     - at ``clk`` edges
     - at ``axil_clk`` edges
   * - resets
     - alignment (to SEEK), synced, accumulating, code index, the dump in progress, the counters, the
       overflow sticky bit, the clutter-valid bit, all pipeline state, then sweeps the banks to zero
     - AXI4-Lite channels (transactions in flight are dropped without a response), the code table to
       0 (every baud +1), the clear commands
   * - leaves alone
     - the register domain, its code table and its AXI4-Lite transactions, the clutter store's
       contents (unused until the next capture)
     - the whole core, the streams, the dump, the counters and status
   * - ports during the reset
     - ``s_loc_tready`` and ``s_rem_tready`` low in every cycle of it, ``m_dump_tvalid`` low from the
       second cycle
     - AWREADY, WREADY and ARREADY low in every cycle of it, BVALID and RVALID low from its first
       ``axil_clk`` edge
   * - after the reset
     - the sweep, then the streams are ready again within 1,040 cycles of ``rst_n`` rising, and the
       block waits for a code-cycle end (STATUS.sweeping, then STATUS.synced)
     - the ready outputs are high in the first ``axil_clk`` cycle


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - code-table write during accumulation
     - The row of the running pulse was latched at its pulse start and does not change. A pulse whose
       start pair is accepted after the B handshake uses the new row, and one accepted before the
       later of the AW and W handshakes uses the old row. In between either row is used, whole.
   * - register access during a dump
     - Completes normally and does not affect the dump. STATUS.dumping reads 1. A read of DUMPS whose
       AR handshake is at the edge of the last beat's transfer returns the old count.
   * - a dump and an update on one cell
     - The dump carries every update of the pairs accepted up to and including the pair that ends
       the code cycle, even when that pair updates the cell one, two or three cycles before the dump
       reads it. No update of the next code cycle enters a cell before the dump has cleared it, and
       all cells are zero after the dump.
   * - a beat in the first cycle of a core reset
     - Not taken, because TREADY is ``rst_n`` ANDed with the ready register.
   * - a beat in the first cycle after a core reset
     - Not taken during the sweep. The beat waits and is taken when TREADY rises, then follows the
       SEEK rules.
   * - an AXI4-Lite access in the first cycle of a register reset
     - Not taken, because the ready outputs are ANDed with ``s_axil_aresetn``. A BVALID or RVALID
       still high in that cycle belongs to an access that has already taken effect.
   * - an AXI4-Lite access in the first cycle after a register reset
     - Taken and completed normally.
   * - a write against a register reset
     - A write whose BVALID edge comes before the reset's first ``axil_clk`` edge has taken full
       effect, and a clear acts in the following core cycle even if the reset starts at the next
       edge. Any other write in flight is dropped.
   * - a core reset during a dump
     - The beat on the port in the first reset cycle is still sent (A0) or may still be taken (A1).
       TVALID is low from the second cycle, and the aborted dump has no TLAST. The next dump starts
       again at beat 0, so the packetizer must learn of the reset (for example from the chip's reset)
       to close the aborted packet. In A1 the same holds for a held beat, which is taken in the
       first reset cycle only if TREADY is high there, and no beat of the aborted dump is offered
       after the reset.
   * - a core reset during AXI4-Lite traffic
     - Transactions complete. A read returns the value that the core holds in the cycle that ends
       with the AR handshake edge, which is the reset value from the third cycle of the reset on.
   * - a register reset during accumulation or a dump
     - The core goes on. The running pulse keeps its latched row. A pulse whose start pair is accepted
       before the reset's first ``axil_clk`` edge keeps the old row, and one accepted at or after it
       takes the zero row.
   * - a clear command meeting an event
     - The clear acts in the one core cycle that starts at the ``axil_clk`` edge where BVALID rises
       (``axil_clk_en`` is low in that cycle). Events before it are erased. An event in that cycle
       leaves a counter at 1 and the overflow bit set. Events after it count as usual.
   * - a read and a write together
     - The channels are independent. A read of the written register returns the old value if its AR
       handshake is at or before the write's BVALID edge, and the new value after it.
   * - AW and W order
     - Free. The write takes effect one ``axil_clk`` edge after the later handshake.
   * - back-pressure on the dump stream
     - A0 ignores TREADY and sends on consecutive cycles. A1 and B0 hold the beat on the port while
       TREADY is low, and the site streams stay not ready until the last beat has been transferred.
   * - TUSER[1] mismatch
     - MISMATCHES + 1, the pair is used with the local bits, SEEK after the pair.
   * - TUSER[0] on one beat of an aligned pair
     - SEEK. The beat without the start bit is dropped and counted, the start beat waits.
   * - TUSER[2] mismatch
     - Not seen. The local bit decides whether the dump is a capture.
   * - a lost beat of one site
     - The pairs are shifted by one beat up to the next pulse start, where rule 3 of section Pairing
       realigns them with one beat dropped. A lost start beat makes the other site's start beat wait,
       and rule 2 drops it after 16 dropped beats, so that pulse is skipped. The skipped pulse moves
       the code index on by one (at the drop of the timed-out start beat), so the later pulses of
       that code cycle are decoded with the codes they were sent with. The sites pair again at the
       next pulse start when the two sources are alike, and a pulse long enough that has lost its
       start beat too, at either site, is skipped in the same way (section Pairing, rule 2; A0 and
       A1: only with a backlog below 16 beats).
   * - a lost beat that carried the code-cycle end
     - A lost local marker beat is not seen, and the code cycle runs on into the next pulses until the
       next local TUSER[1]. A dropped local marker beat still ends the code cycle (rule 5). A lost
       remote marker beat leaves the local one alone in its slot, and rule 6 drops it at edge
       M + 161, also when it carries TUSER[0] as a pulse of one sample, so the dump ends inside the
       blanking (A0 and A1: at the remote's next start beat).
