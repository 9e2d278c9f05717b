# Olivaceous-LPC

Olivaceous-LPC is the alternating-code lag-profile correlator of a multistatic incoherent-scatter radar
receiver, in IHP SG13G2 at 106 MHz with nine SRAM macros. It pairs the samples of a local and a remote
site, forms the auto and cross products for lags 0 to 15, decodes them with a 32-code table and
accumulates them into 64 range gates in four SRAM banks. At the end of each code cycle it subtracts the
clutter estimate and sends the 4,096 sums on a 256-bit AXI4-Stream. Revision A0 ignores the stream's
TREADY. A1, a metal-only respin of A0 built from its spares, holds the dump while TREADY is low.
Stepping B0 has A1's function on A0's outline and pins, with clock-gated data registers and a smaller
clock tree. Derivative C0 is B0 on a 20% smaller outline of 3,120 x 1,560 um, with the clutter store
lying flat in the channel and its gated clock branches balanced. B0 and C0 laid out after release 1.2
also limit how long a beat waits for its partner after a lost beat, and every layout after release
1.2 has an antenna diode beside each macro input and each gate that a macro drives. See the [specification](doc/specification.rst), [interface](doc/interface.rst),
[integration notes](doc/integration.rst) and [release notes](doc/release_notes.rst).

![Floorplan of A0, run r12](doc/images/lpc_a0.png)

*A0 after its hold ECO (run r12): macros in orange, placed cells in blue, the keep-out hatched, drawn
from the GDS by `make picture`, which draws each revision (doc/images/lpc_a0.png, lpc_b0.png,
lpc_c0.png).*

## Status

**Layouts with antenna diodes at the macros (runs r12, b0_r04 and c0_r04, flow of commit 99e367b):
sign-off passes with the release bars on all four revisions, no release declared.** Every earlier
layout, those of release 1.2 included, breaks the technology's antenna limit on SRAM inputs (7 to 14
nets each, up to 277 on Metal2 against 200; review item DR34), which sign-off does not see: its
antenna check reads only the routed wires against the LEF, and its drc leaves antennas aside. Every
macro input and every gate that a macro drives now has a diode beside it (flow/route_diodes.tcl),
and the hold ECO ends with an antenna pass that routes again on Metal4 and Metal5 each macro input
whose diode the router joined only above Metal2 (scripts/diode_join.py; specification, section
Antenna diodes). The own check `antenna` runs a strict copy of the kit's antenna deck on each GDS
and finds no gate at or above 200 on A0, A1, B0 and C0 (runs/r12_b0_c0_r04.rst). `signoff run
--release` on the working build gave SIGNOFF PASS for lpc, lpc_a1, lpc_b0 and lpc_c0, and the own
checks of all four pass. A release of these layouts needs clean-checkout runs of all four, which
have not run. The figures below are of these runs.

**Release 1.2 (commit 394f08b): A0, A1, B0 and C0 passed sign-off with the release bars, and break
the antenna limit above.** Two clean-checkout runs of 394f08b make up the release run
(runs/release_1_2.rst): `make signoff SIGNOFF_REVISIONS="b0 c0" SIGNOFF_ARGS="--release -j 8"` gave
SIGNOFF PASS for B0 and C0 (31 checks each) in 3 h 8 min, and `SIGNOFF_REVISIONS="a0 a1"` gave
SIGNOFF PASS for A0 (31 checks) and A1 (32 checks) in 2 h 33 min, with the own checks of all four
passing. A0, A1 and B0 are the layouts of release 1.1 (50bce47), and C0 is run c0_r01. B0 and C0 of
release 1.2 lack the pairing limits below, as A0 and A1 do.

**B0 and C0 with the pairing limits (eco/b0 patches 07 and 08, commits 70cb647 to fc93709).** The
two patches limit how long a local marker beat waits for its partner (160 cycles, a one-sample pulse
included), so a lost remote marker beat no longer holds the dump into the next receive window, and
count how far a timed-out site is behind, so sources that are alike realign at the next pulse after
one lost start beat, or two in a pulse long enough (doc/interface.rst, section Pairing, rules 2 and
6). `make b0-pairing-case` shows their runs failing without each patch and passing with both. B0 and
C0 with them were laid out as b0_r03 and c0_r03 (runs/b0_c0_r03.rst), whose clean-checkout rebuild
was part one of release 1.3 (runs/release_1_3.rst); those layouts break the antenna limit, so that
release will not be declared. b0_r04 and c0_r04 carry the same RTL.

| target (specification) | limit | A0 | A1 | B0 | C0 | check |
| --- | --- | --- | --- | --- | --- | --- |
| run, flow commit |  | r12, 99e367b | r12, 99e367b | b0_r04, 99e367b | c0_r04, 99e367b |  |
| core clock, setup | 9.433 ns, 0.28 ns uncertainty | +0.266 ns (func, slow) | +0.265 ns | +0.649 ns | +0.267 ns | sign-off |
| hold, slow and fast | 0.05 ns uncertainty | +0.028 ns (shift, fast) | +0.028 ns (shift, fast) | +0.012 ns (fast) | +0.008 ns (fast) | sign-off |
| register clock skew, slow corner | C0: at most A0's 0.50 ns | 0.495 ns | the same | 1.030 ns | 0.458 ns | own clock check |
| TREADY to 48 endpoints (DR13) | 0.05 ns to spare | +0.390 ns (what-if) | +0.364 ns (routed) | within sign-off's port budgets | within sign-off's port budgets | `make dr-timing` (A0), sign-off |
| pair interval, full fan-out | at most 160 cycles | 160 | 160 | 160 | 160 | sign-off bench |
| dump, marker pair to last beat | 1,200 cycles (A1: plus held cycles) | 1,195 worst, 1,036 workload | the same, held cycles left out | the same as A0 | the same as A0 | sign-off bench |
| dump after a lost remote marker beat, from the local marker beat | 1,200 cycles | 2,468 (interface's case) | the same | 1,196, a one-sample pulse too | 1,196 (B0's RTL) | `make b0-pairing-case` |
| antenna ratio at the macros, strict reading (DR34) | 200 (up to 220 may stand) | none at 200 | none at 200 | none at 200 | none at 200 | own check `antenna` |
| static IR drop (feeds at 75.6 um) | 3% per rail | 0.105% (1.26 mV) | the same grid | 0.069% (0.83 mV) | 0.082% (0.98 mV), 2% share | sign-off |
| die and aspect | 5,990,000 to 6,056,000 um2, 1.98 to 2.02 | 6,055,200 um2, 2.000 (3,480 x 1,740 um) | the same | the same | 4,867,200 um2, 2.000 (3,120 x 1,560 um; limit 4,800,000 to 4,950,000 um2) | sign-off goals |
| utilization, spares included | 52% | 51.9% | the same | 50.8% | 63.4% (C0: 58 to 64%) | floorplan check |
| spares | 4% of cell area, a group per 100 um square | 7.25%, 271 groups | 3 spare cells used | 7.37%, 250 groups | 6.11%, 207 groups | floorplan check, respin |
| scan, shift passes | eight equal chains | 8 x 693 to 694 flops | passes | 8 x 693 to 694 flops | 8 x 688 to 689 flops | own checks |
| cells | about 32,000 (limit 64,000) | 26,161 synthesized | 26,166 | 26,150 | 26,150 (B0's netlist) | sign-off |
| coverage | 90% lines and branches | 100%, 100% | 100%, 100% | 98.4%, 98.3% (released bench) | the same | sign-off |
| mutants | 85% of all, 70% of control | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | 28 of 30, 16 of 20 (released bench) | the same | sign-off |
| base layers of A1 | no difference below Metal1 |  | XOR PASS, Metal1 to Via3 differ |  |  | `make xor` |
| power, typical corner | B0 and C0: at most 99 mW | 116.7 mW | 116.7 mW | 96.50 mW | 97.56 mW | sign-off |

The run table and records are in [runs/](runs/README.rst), and the power of A0, B0 and C0 by class
(macros, clock tree, flops, hold cells, other buffers, logic) in the release notes, section Release 1.2.

## Open

- The sticky overflow bit waits on the customer's approval of the register map. Its detection sits
  behind the kept tie `u_overflow_read_tie`, STATUS[8] reads 0, and nothing more is built (pending row
  `overflow_flag`).
- The kit's latch-up deck (LU.c, LU.c1) runs flat on one core and has never finished on this die, in
  every try, the longest 5 h 30 min (pending row `lpc_extra_rules:drc`, a `tool:` row). The project's deck
  signoff/lpc_latchup.drc stands in through `[decks] own` of the sign-off of A0, B0 and C0. Every
  other deck of the kit's extra rules, the front-end deck included, found no marker on A0, B0 and C0
  (runs/extra_rules_b0_c0.rst). Sign-off leaves the extra rules out of a release of over 10,000 cells,
  so they run on their own. The density rules are not run, as the block carries no metal fill.
- A0 and A1, B0 of release 1.1, and B0 and C0 of release 1.2 keep the pairing faults that the
  seventh and eighth B0 patches mend: a lost remote marker beat holds the local one until the
  remote's next start beat, so the dump ends in the next receive window (2,468 cycles after the local
  marker beat in the interface's case), and after a lost start beat, sources that both hold 16 or
  more beats time each other out at every pulse start (doc/interface.rst, section Pairing; review
  items DR28, DR29, DR31 and DR32). B0 and C0 with the mends read revision 2 in ID, as before them.
- No release holds the layouts with the antenna diodes (r12, b0_r04, c0_r04): the clean-checkout
  `make signoff` of all four (about 5 h 40 min in two parts in release 1.2) has not run, nor have the
  kit's extra DRC rules on their GDS. Part one of release 1.3 (b0_r03, c0_r03) is superseded, since
  those layouts break the antenna limit.
- Sign-off cannot judge antennas at the macros: its antenna check reads only the routed wires against
  the LEF and sees neither the metal nor the gates inside an SRAM, and its drc leaves antennas aside
  (pending row `macro_antennas`, a `tool:` row). The own check `antenna`, a strict copy of the kit's
  antenna deck (scripts/antenna.mk), stands in on every revision's GDS. The antenna pass estimates
  the ratio of macro inputs only (scripts/diode_join.py); gates that a macro drives rest on their
  diodes and on the strict check. B0's highest estimate after the pass is 180.9, on A_ADDR[1] of bank
  2's real SRAM.
- Rule 2 realigns the sites only within bounds (doc/interface.rst, section Pairing, rule 2): with a
  backlog at one site only, a start beat lost at the other site can leave the sites up to one pulse
  apart for each 16 samples of its pulse beyond the 17th, and with alike sources a second lost start
  beat in a pulse too short for the rule pairs them one pulse apart or shifts the next code cycle's
  codes; sources that both hold a backlog can then accumulate no later pulse while the backlogs
  last.
- B0's register clock skew at the slow corner is 1.030 ns on b0_r04 (1.085 ns on b0_r03, 0.690 ns on
  b0_r02, 0.976 ns on b0_r01) against A0's 0.500 ns. Its gated branches drift against the ungated tree, because the tree's
  estimate weights long clock wires at about twice their routed resistance (runs/b0_r01.rst, section
  Register skew). B0 has no skew target and meets every other target with it, and C0's skew ECO has
  not been tried on it.
- C0's clock balance (flow/c0/cts_balance.tcl) adds 300 to 500 buffers and larger leaves (416 on
  c0_r03), which cost 1.3 to 1.8 mW in the estimate after the tree, and C0 draws 97.56 mW on c0_r04
  against its goal of 99 mW.
- At a release, sign-off counts the released bench alone, which has no case for the pairing limits.
  With it, three mutants of the behind-count survive on B0 and C0 (95, 101 and 107; 16 of 20 control
  mutants caught, bar 14), and the new wait-limit branch of rule 2 is not covered. The B0 bench's
  runs `paced_lost_starts` and `mixed_lost_twice` catch all three, and no run clears a non-zero count
  by a pair or takes it to 255. The released bench counts a dropped local marker's dump from the drop,
  so it measured 1,036 cycles where the dump ended 2,468 cycles after the marker beat.
- B0's own benches run under sign-off's coverage and mutants checks, but not under its bench check.
- Two mutants survive on every revision: the overflow clear, hidden by the kept tie, and the bank's double
  forwarding hit (`take_copy2_q` with an add-stage hit). The bank proof (`make formal`) fails on the
  latter at step 9, but it cannot occur at the top level, because a bank sees two updates of one cell at
  least four slots apart and a dump reads each cell once, from one slot after the marker pair's last update.
- B0 has a third survivor in sign-off's draw, which still meets both bars: `carry_save_valid` held at 1 in
  reset, which only reloads the held product after a reset. The held-product checker fails on it in
  simulation, but sign-off's flat mutant netlist holds no bound checker. Another draw (`--seed 2`) catches
  25 of 30 mutants and 17 of 20 control mutants, and none of its eight survivors can change a port
  (runs/b0_mutants_seed2.rst). Four touch only the overflow detection, its clear or the read gate behind
  the kept tie. The reload of the product on every group forms the same product in the same cycle, so
  only the held-product checker sees it. The sequencer's idle walk steps its registers once after a
  pair's last operation and so moves only the address of an invalid operation, and the ingress that
  judges its slots before `dump_busy` is seen finds them empty or holding a lone remote start beat. The
  bank's forwarding compare with address bit 4 held at 1 needs two operations in adjacent cycles on one
  cell of an even lag, or on lags 2i+1 and 2i of one type and gate, which the top level never issues, and
  the bank proof fails on it at its ninth step. The idle walk and the ingress reasons rest on reasoning
  and port-level simulation, since sign-off's proof stopped at its conflict limit on both.
- The IR feed points assume the chip's TopMetal2 crossings at a 75.6 um pitch, to be confirmed by the
  chip team.

## Use

| command | what it does |
| --- | --- |
| `make test` | the landing check (CI): lint and four-state checks of A0 and B0, model tests, bench revisions, RTL sign-off of A0 and B0, pin and tie cases, flows of A0 and C0 to placement, floorplan checks, early sign-off of both, the pairing case, the antenna case |
| `make place`, `cts`, `route`, `final` | the flow stages, each rerun only when its inputs change |
| `make eco` | the hold ECO on the routed database (variant `eco`, which A0's sign-off reads) |
| `make a1-rtl`, `a1-synth`, `a1` | A1's RTL, its synthesis, and the respin on the ECO's database (variant `a1`) |
| `make signoff` | flows, ECOs, IR feed points, A1, views, sign-off and own checks of A0, A1, B0 and C0 (hours); `SIGNOFF_REVISIONS="b0 c0"` takes a part (A0 and A1 go together) |
| `make views` | GDS, LEF, netlist, Liberty and SPEF per corner, and SDC by mode of A0, A1 and B0 |
| `make xor`, `localize` | the base-layer XOR of A0 and A1, and the extra-connection localization on A1 |
| `make dr-timing` | macro-pin hold, read registers and the A1 what-if (DR8, DR12, DR13) |
| `make own-checks` | scan shift, clock reports, floorplan, four-state and strict antenna checks of A0 and A1, XOR, localization |
| `make ir-sources`, `picture` | the IR feed points (signoff/lpc.power.toml), and the floorplan picture of each revision from its GDS |
| `make model`, `formal` | the Murphi models (installs rumur), and the bank's SBY proof on z3 |
| `make b0-rtl`, `b0-lint`, `b0-xcheck`, `b0-bench`, `b0-formal` | B0's RTL, lint, four-state check, quick bench runs and bank proof |
| `make b0-pairing-case` | the B0 runs of the pairing limits on B0 without its seventh and eighth patches, and without the eighth (must fail), and with both (must pass) |
| `make b0-flow`, `b0-eco`, `views-b0`, `b0-own-checks` | B0's flow, hold ECO, views and own checks |
| `make b0-tree-whatif`, `b0-tree-report` | B0's clock tree on A0's placed database, and both trees side by side |
| `make c0-flow`, `c0-skew`, `c0-eco`, `c0-ir-sources`, `views-c0`, `c0-own-checks` | C0's flow, skew and setup ECO (variant `skew`), hold ECO, IR feed points (signoff/lpc_c0.power.toml), views and own checks |
| `make c0-pins-case`, `c0-cts-report` | C0's pin-map comparison with A0's abstract, shown passing and failing, and C0's tree at both corners |
| `make c0-clutter-grid`, `c0-clutter-grid-case` | vias per stripe, straps over the pin-edge band and IR drop at the pins of C0's clutter store, and the report shown failing |
| `make b0-tree-branches`, `c0-tree-branches` | register clock latency by clock-gate branch (`BRANCH_ODB_b0=`, `BRANCH_SPEF=` a stem of extracted SPEF) |
| `make power-activity`, `power-estimate`, `power-classes` | workload activity, power estimate of a database (`ODB=`, `DESIGN=`), class table of a power folder (`DIR=`) |
| `make antenna-a0`, `antenna-a1`, `antenna-b0`, `antenna-c0`, `antenna-case` | the strict antenna check of each revision's GDS (own check `antenna`, over half an hour each), and its three test layouts (two must fail, one pass) |
| `make latchup`, `latchup-case` | the latch-up deck on a GDS (`LATCHUP_GDS=`), and on its good and uncontacted test windows |
| `make pins-case`, `kept-tie-case` | the pin-map and kept-tie checks, each shown passing and failing once |
| `make bench-revision` | the A0 bench with no revision define (must stop at compile) and under revisions 1 and 2 (must stop at the ID check) |
| `make lint`, `xcheck`, `xcheck-netlist` | Verilator lint, and the Icarus four-state check on the RTL or a routed netlist |
| `signoff run signoff/lpc_extra_rules.toml --only drc -j 4` | the kit's extra DRC rules on A0 (`-D variant=a1` for A1, `-D flow=build/b0/flow` for B0, `-D flow=build/c0/flow` for C0) |

Tools: the machine's `signoff` command (the project's sign-off; only a SIGNOFF PASS is signed off), OpenROAD-flow-scripts
with OpenROAD and Yosys (read_slang), Verilator, Icarus Verilog, KLayout, SymbiYosys with Z3, Rumur, and the
IHP SG13G2 PDK with its SRAM macros under `$PDK_ROOT`. `build/` holds every result and is not committed.
