============================
Olivaceous-LPC design review
============================

The plan was reviewed before design work by reviewers who had only the hand-off sheet and the plan.
They worked concrete cases through it (ordinary operation, limits, errors and mode changes, and the
budgets) and reported the faults that they could show, DR1 to DR13. A second reading of the plan
against the hand-off sheet, with nothing run, gave five more cases, DR14 to DR18. The plan for stepping B0 was reviewed in the same way, which gave
DR19 to DR23, and the plan for derivative C0 in one round, which gave DR24 to DR27. DR28 and DR29
are gaps in the fixes of DR16 and DR15 that were shown at the ports with legal input after release 1.2's
layouts, and DR30 is a case worked through the first form of the DR29 fix. DR31 and DR32 are the
cases of the same two causes that the first fixes left, and DR33 is a target that the layout with
those fixes missed. DR34 is a rule of the technology that the GDS of every revision broke
while sign-off passed. Every fix below is in the Olivaceous-LPC
specification. Bench runs are named as in its section Verification, and layout items are covered by
run records in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR1
     - A1 as first planned put TREADY alone into ``dump_advance``. A receiver that raises TREADY only
       after TVALID then waits for ever, because the pipeline never fills. TREADY low before the first
       beat stretched the dump to 1,261 cycles, and a one-cycle stall lost beat j and sent beat j+1
       twice, because the shared read register kept running.
     - high
     - A1 uses ``dump_advance = dumping & (m_dump_tready | !m_dump_tvalid)``. In A0 every dump stage,
       the banks' read registers while dumping included, already advances on the one net
       ``dump_advance``.
     - ``make model`` (message model with a receiver that waits for TVALID, pipeline model with
       stalls), bench run ``tready`` on the A1 RTL (TREADY low until TVALID, a one-cycle stall and a
       64-cycle hold)
   * - DR2
     - Two updates of one cell are at least four cycles apart, and with the dump in the sequencer's
       order no change between accumulating, dumping and clearing came within three cycles. No
       top-level run reached the forwarding paths.
     - medium
     - The dump runs in reverse order (type 3, lag 15 first), so a marker pair at n = 15, 19 or 23
       updates a cell 1, 2 or 3 cycles before the dump reads it. The bank is also proved alone
       against unconstrained updates.
     - bench run ``markers``, ``formal/lpc_bank.sby``, coverage of the forward mux arms
   * - DR3
     - The remote beat of pair 40 comes later than the local one. ``rst_n`` clears the local slot
       while the remote beat waits through the reset, and from then on every pair is
       (x[m+1], y[m]), so all cross and remote sums are wrong.
     - high
     - After a reset and at every pulse start, only two beats that both carry the pulse-start bit
       are paired. The beats of the stream that is ahead are dropped and counted.
     - bench run ``reset_lag`` (core reset with the remote stream lagging)
   * - DR4
     - TREADY comes from a register and is still high in the first cycle with ``rst_n`` low, so a
       beat is taken at the edge that resets the logic behind it.
     - high
     - Each ready output is ANDed with the reset input of its domain. ``rst_n`` sits on the west edge
       beside the stream pins, and the 40% default budget leaves room for the path.
     - bench run ``resets`` (a beat in the first cycle of each reset, and the same at the AXI4-Lite
       port)
   * - DR5
     - Approving the overflow flag later would need a detect at all eight adders, a 3 mm OR and a read
       leg. If A0 tied the bit to zero none of that would exist, and spares cannot build it. A real
       part of +2^31 is also beyond a 32-bit detect.
     - high
     - A0 has a registered detect at each adder, their OR and a sticky bit on ``clk``, with the read
       leg held off by a kept tie cell. The real part is 33 bits wide up to the adder.
     - bench run ``overflow`` (wrap-around in the dump, STATUS[8] reads 0, and the sticky bit itself
       once the patched RTL enables the leg), a ``runs/`` record that the kept tie and its net are in
       the routed database
   * - DR6
     - A core reset in pulse 10 of a flagged code cycle restarts the code index at 0. Pulses 11 to 31
       are decoded with the wrong codes, and the dump stores the result as the clutter estimate.
     - medium-high
     - After a core reset, pairs are discarded until a code-cycle end has passed, and accumulation
       starts at the next pulse start.
     - bench run ``reset_lag`` (core reset in the middle of a flagged code cycle)
   * - DR7
     - A marker mismatch lasts one core cycle. At 160 cycles a pair every acceptance falls on the same
       phase of ``axil_clk``, so a counter on that clock counts all of them or none.
     - medium
     - Counters and sticky bits are on ``clk`` in the core, and ``lpc_regs`` reads them.
     - bench run ``mismatch`` (mismatches at both phases of ``axil_clk_en``)
   * - DR8
     - The macro clock advance was sized from the hold of ADDR (0.85 ns). DIN changes on every write
       and needs 1.00 to 1.20 ns at the slow corner, so all 320 DIN pins would miss hold by about
       0.17 ns.
     - medium
     - The advance is sized from DIN, about 0.8 ns, with hold cells on the DIN pins where it falls
       short.
     - ``make dr-timing``, run records r04 (advance not built, worst -0.306 ns), r05 (advance built,
       every SRAM input meets hold), r06 (advance 0.73 to 0.96 ns, sign-off meets hold at every pin) and
       r11 on sign-off's libraries (worst +0.055 ns slow and +0.051 ns fast, as sign-off reads them)
   * - DR9
     - The size limit of 64,000 cells passes a netlist of 96,000 cells, three times the estimate.
     - medium
     - None in the limits, because synthesis settings alone move the count by half. The count is
       recorded with its ``LAGS`` setting at each synthesis, and ``LAGS`` is the lever if it moves
       far from 32,000.
     - run record r01 (24,592 cells at ``LAGS`` = 16 without ABC buffers)
   * - DR10
     - The outline was sized without spares. One group per 100 um square adds 0.03 to 0.06 mm2 and
       moves utilization to 52.5 to 53%.
     - medium-low
     - Spares are counted in the area that fixes the outline at RTL freeze.
     - the floorplan check in CI, which counts spares in the utilization, and run record r06 (52.0% with
       spares at 6.88% of the cell area)
   * - DR11
     - The plan sized the core at 2:1, while the limit checks the die. With a 20 um margin the die is
       1.977:1.
     - low
     - The die is 2:1 and the core is derived from it.
     - the ``die_aspect`` goal of the sign-off run
   * - DR12
     - The read path was quoted at 7.41 ns, the best entry of the table. At a realistic slew and load
       it is 7.47 to 7.51 ns, or 7.85 to 7.89 ns with derates, which leaves about 0.96 ns before the
       macro clock advance.
     - low
     - The specification quotes the derated figure.
     - ``make dr-timing``, run records r04 (worst read register +0.184 ns at the slow corner) and r06
       (+0.904 ns)
   * - DR13
     - In A1 the path from TREADY (4.7 ns) through spares to the eight read enables and the dump clock
       gate has a few nanoseconds, less the early macro clock. A0 gives ``dump_advance`` about 8 ns,
       so nothing keeps that path fast, and a metal-only change cannot rebuffer it.
     - medium
     - A0 holds the ``dump_advance`` path to the A1 budget, and a what-if timing of the A1 connection
       on the A0 database is run before A0 is frozen.
     - ``make dr-timing``, run records r04 (the A1 connection misses by 3.748 ns), r06 (-0.108 ns at
       2 of 48 endpoints, bank 0's A_MEN pins), r08 to r11 (the fan-out built along its paths; r11
       meets at all 48 endpoints, +0.393 ns on sign-off's libraries) and the sign-off of A1 on the r11
       base (+0.358 ns at the worst of those endpoints)
   * - DR14
     - In A1 a stall that holds only the dump stages lets the sum register and its delayed copies run
       on. The held dump beat then finds its own cell, already cleared, in a delayed copy and sends
       that zero, so the four sums of the beat are lost.
     - high
     - Every pipeline register of the bank and its read enable advance only on
       ``bank_advance = !dumping | dump_advance | core_reset_q``.
     - ``make model`` (pipeline model, which fails when the sum register runs on), A1 bench runs
       ``tready_holds`` and ``tready_random`` (one-cycle stalls, holds of up to 64 cycles)
   * - DR15
     - Pairing on the pulse-start bit alone: after a lost start beat the other site's start beat waits
       through the whole pulse and pairs with the next pulse's start beat, which locks the two sites
       one pulse apart.
     - high
     - A start beat that has waited while the other site dropped 16 beats is dropped too, and its
       pulse is skipped.
     - bench run ``lost_beats`` (a start beat lost in mid-cycle, and the later pulses keep their
       codes)
   * - DR16
     - One lost remote beat in the last pulse shifts the pairs, and the local beat that carries the
       code-cycle end is dropped at the realignment. No dump happens, and the next code cycle adds onto
       the old sums.
     - high
     - A dropped local beat that carries TUSER[1] still raises the code-cycle end. The dump then lacks
       only that beat's products.
     - bench run ``lost_beats`` (a lost beat of either site in the last pulse)
   * - DR17
     - The TVALID register sits behind the dump clock gate. While A1 holds the dump the gate is closed,
       so a synchronous reset cannot clear TVALID, and the stale beat comes out after the reset.
     - high
     - ``core_reset_q`` is ORed into the enable of the dump clock gate and of the bank pipelines, and
       TVALID is also gated by it.
     - bench run ``resets`` (a reset during a dump), A1 bench run ``tready_reset`` (a reset during a
       held beat, TVALID low after it and no stale beat)
   * - DR18
     - A clear command from the register clock lasts two core cycles. An overflow set in the first
       cycle is erased by the second.
     - medium
     - The core acts on a clear only in the core cycle in which ``axil_clk_en`` is low, and set wins
       over clear.
     - bench run ``mismatch`` (a clear in the cycle of a counted event), bench run ``overflow`` on the
       patched RTL for the sticky bit
   * - DR19
     - The core reset is synchronous. With the ingress and sequencer registers gated on their enables,
       a reset while the remote beat waits in its slot keeps that beat and its pulse-start alignment, a
       reset while the sequencer waits keeps its code index, and at power-up the gate enables are
       unknown.
     - high
     - Clock gates hold data registers only. Valid, state, counter and ready flops and every flop that
       the core reset clears stay on the free-running clock, and the code table's gate opens in the
       register reset.
     - B0's bench runs ``resets``, ``reset_lag`` and ``tready_reset``, its own run ``remote_reset`` (a
       reset while a remote beat waits in the gated slot), and the four-state check on B0's RTL
       (``make b0-xcheck``) and routed netlist (own check ``b0-xcheck``)
   * - DR20
     - Gating the bank pipeline on cycles without an update stops the dump reads, the clears and the
       sweep. With a marker pair at n = 15 the first beat misses the last update. Gated valid bits
       would leave the forwarding registers matching after a dump, and a gated multiplier would hold
       a product past the latency that the sequencer assumes.
     - high
     - Each stage is gated on the valid of the operation that its input holds, and valid, address and
       write-enable flops stay ungated. The bank pipelines keep A0's gates. The multiplier loads once
       for each type and lag, and its product reaches the decode three cycles after each group's issue.
     - the bank proof on B0's bank (``make b0-formal``), the pipeline model (``make model``, whose
       bank and dump B0 shares with A1), B0's run ``markers``, and the held-product checker of B0's
       own benches over the workload and the reset runs
   * - DR21
     - Enabling a macro port only on an access would put ``dump_advance`` on all eight A_MEN pins,
       whose setup is 0.33 to 0.40 ns longer than that of A_REN. That is about the whole TREADY margin
       of A1 (+0.358 ns), and it saves nothing.
     - medium
     - Dropped. Nothing new ends on MEN, and ``dump_advance`` reaches the macros only as in A1.
     - sign-off timing of B0 (signoff/lpc_b0.toml) at the TREADY port and the macro enables
   * - DR22
     - The power plan had no budget. Macro power is the cost of the accesses, and the bank and crossbar
       registers do not hold on most cycles, so the 17.6 mW must come from the tree and from gating a
       few hundred flops.
     - medium
     - A budget by lever in the plan, and B0's tree rules tried on A0's placed database, with the
       tree's power read at the workload's activity, before any RTL work.
     - run record ``runs/b0_tree_a0.rst`` (tree 26.95 to 9.96 mW, estimate), and the power of A0 and B0
       by class in B0's run record
   * - DR23
     - Dropping all kept cells of A0 would drop the kept tie on the overflow read leg. The status bit
       would then be a constant zero, synthesis would remove the detectors, their OR and the sticky
       bit, and no metal-only change could build the flag.
     - medium
     - Only the TREADY input buffer and the TVALID placement hook go. B0 keeps the detectors, the OR,
       the sticky bit and the tie.
     - own check ``b0-tie`` (scripts/check_kept_tie.py) on B0's routed database, shown failing on an
       open read leg by ``make kept-tie-case``
   * - DR24
     - The released limits hold 52% through a die-area floor of 5,990,000 um2. C0's first limits had
       only a ceiling, so nothing fixed its outline, and under that ceiling utilization cannot fall
       below 62.4%.
     - high
     - C0's outline is its own target, a die area of 4,800,000 to 4,950,000 um2 at 2:1 (about 63%
       utilization), derived in flow/floorplan.py from the bank rows. A0's 52% stays the target of A0,
       A1 and B0.
     - the ``die_area_um2`` and ``die_aspect`` goals of C0's sign-off, and the utilization of the
       floorplan check (``--outline compact``) in CI and in C0's own checks
   * - DR25
     - The grid joins the turned clutter store from Metal4 to TopMetal1 where they cross. Flat, its
       Metal4 stripes (2.81 um at an 11.24 um pitch) run north-south beside the TopMetal1 straps, so
       only chance overlaps connect it, and four of its VDD! stripes get none.
     - high
     - The flat clutter store gets Metal5 straps across its Metal4 stripes, joined to Metal4 and
       TopMetal1, with two straps of each net over the VDD! band at its pin edge (flow/pdn.tcl under
       ``LPC_CLUTTER_FACING bottom``).
     - the grid and ``ir`` checks of C0's sign-off, and ``make c0-clutter-grid`` (vias per stripe,
       straps over the band, drop at the macro's supply pins; run record c0_r01), shown failing on a
       copy without the band's VSS straps and one without a stripe's vias by ``make
       c0-clutter-grid-case``
   * - DR26
     - With the dump stage in the south strip, every net of the 131 dump pins north of the flat clutter
       store goes west past it, up 336 um and east again, about 200 mm of wire with TREADY's path
       among it, and the south strip's west mouth carries about 450 nets.
     - medium
     - The dump stage is split by rail: the real output registers, TLAST, TVALID and the dump clock
       gate beside the north pin group, the imaginary output registers and the clutter read register
       beside the south group (flow/c0/place_split.tcl). The route over the macro is not counted.
     - C0's congestion at placement and global route at the east end, and sign-off timing of TREADY
       and the dump outputs
   * - DR27
     - The specification gives the block 2% of the 3% per rail, because the drops of the block's and
       the chip's grids add, but the released limits lock 3%. A grid at 2.5% would pass while the chip
       sees 3.5%.
     - low
     - C0's limits lock ``ir_drop_pct = 2.0``. The released limits keep 3%, and the integration notes
       say which bar sign-off applied and that A0's and B0's drops are within the 2% share.
     - the ``ir`` check of C0's sign-off at 2%
   * - DR28
     - The remote beat with TUSER[1] is lost and no remote beat comes in the blanking. The local marker
       beat waits alone in its slot in ALIGNED until the remote's next pulse start, and the dump ends
       2,468 cycles after it, 1,037 cycles into the next receive window.
     - high
     - From B0 a lone local marker beat in ALIGNED waits at most 160 cycles and is then dropped as by
       rule 3 (interface, section Pairing, rule 6). Its dump ends 1,196 cycles after it. A0 and A1 keep
       the fault.
     - B0 bench run ``lost_remote_marker``, ``make b0-pairing-case``
   * - DR29
     - Both sources backlogged and the remote start beat of a pulse lost. The local start beat times out,
       and the drops of the rest of its pulse time out the remote's next start beat, so the sites time
       each other out at every pulse start and the next code cycle gives no dump.
     - high
     - From B0 the timed-out site's drops of the rest of its pulse are not counted toward the other
       site's wait (interface, section Pairing, rule 2). A0 and A1 keep the fault.
     - B0 bench run ``backlog_lost_start``, ``make b0-pairing-case``
   * - DR30
     - With the first form of the DR29 fix, which stopped the count until the timed-out site took its
       next start beat, losing the remote start beat of pulse 1 and the local one of pulse 2 paired
       local pulse 3 with remote pulse 2, and the sites stayed one pulse apart for good.
     - high
     - The timed-out site is counted as behind by the other site's drops less its own, so its drops
       count again once it has caught up, and the count runs on through a second timeout of the same
       site.
     - B0 bench runs ``backlog_lost_start`` and ``paced_lost_starts`` (double losses at one site and
       at both)
   * - DR31
     - A last pulse of one sample, whose local beat carries TUSER[0] and TUSER[1], loses its remote
       beat. The limit of DR28 leaves out a beat with TUSER[0], so in ALIGNED and in SEEK it waits as
       a start beat until the remote start beat of the next pulse, and the dump ends in the next
       receive window.
     - high
     - From B0 the limit of rule 6 covers a local marker beat with TUSER[0] in either state, and a
       remote beat without TUSER[0] taken up to the limit is dropped beside it in SEEK. Its dump ends
       1,196 cycles after it. A0 and A1 keep the fault.
     - B0 bench run ``lost_one_sample_marker``, ``make b0-pairing-case``
   * - DR32
     - Both sources backlogged and the local start beats of pulses 1 and 2 lost, pulse 2 of 20 to 32
       samples. The remote site is 16 beats behind after pulse 1, so its start beat of pulse 2 begins to
       wait only when the local site has dropped 16 beats of pulse 2, the rest do not reach the limit,
       and local pulse k pairs with remote pulse k - 1 from then on.
     - high
     - From B0 a start beat of the site that is behind is at the wait limit once the count of rule 2
       reaches 16, since the other site has dropped that many beats of its pulse. A second lost start
       beat is found in a pulse of 18 samples or more (19 when it ends the code cycle and lost its
       start beat at the local site) while both sources hold a backlog or both are paced.
     - B0 bench runs ``backlog_lost_twice`` and ``mixed_lost_twice``, ``make b0-pairing-case``
   * - DR33
     - The layout of C0 with the first fixes (run c0_r02) ends with a register skew of 0.516 ns at the
       slow corner, over C0's target of 0.50 ns, which run c0_r01 met.
     - medium
     - A skew ECO on C0's routed database (``flow/c0/skew_eco.tcl``) times every register clock pin
       on the extraction and brings the leaves outside a 0.44 ns window back into it before the hold
       ECO. Run c0_r03 ends at 0.456 ns.
     - run record ``b0_c0_r03``, ``make c0-tree-branches`` on the ECO's database
   * - DR34
     - The GDS of A0 and A1 (run r11), B0 (b0_r03) and C0 (c0_r03) break the technology's antenna
       limit on SRAM inputs, 7 to 14 nets each, up to 277 on Metal2 against 200 (metal area summed
       up the layers over gate area, a driver or diode counted only from the metal that joins it).
       The router's check and sign-off pass them, since they see neither the metal nor the gates
       inside a macro, and the kit's deck passes most of them, since it counts a driver that only a
       higher metal joins.
     - high
     - Every signal input of a macro and every gate that a macro output drives gets an
       sg13g2_antennanp beside it after the setup repair at global route, and the ECOs give the nets
       that they split theirs. An antenna pass at the end of the hold ECO routes again on Metal4 and
       Metal5 each net whose diode the router joined only above Metal2 while its Metal2 brings the
       gate within 10 of the limit (specification, section Antenna diodes). A strict copy of the
       kit's deck judges each GDS as an own check.
     - ``make antenna-a0``, ``antenna-a1``, ``antenna-b0``, ``antenna-c0`` on the new layouts,
       ``make antenna-case``
