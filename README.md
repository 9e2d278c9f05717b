# Olivaceous-LPC

Olivaceous-LPC is the alternating-code lag-profile correlator of a multistatic incoherent-scatter radar
receiver, in IHP SG13G2 at 106 MHz. It pairs the samples of a local and a remote site, forms the auto and
cross products for lags 0 to 15 with one pipelined complex multiplier, decodes them with a 32-code table and
accumulates them into 64 range gates in four banks of SRAM (eight two-port 1024x32 macros). At the end of each
code cycle it subtracts the clutter estimate (one single-port 1024x64 macro) and sends the 4,096 sums on a
256-bit AXI4-Stream. Revision A0 ignores the stream's TREADY. Revision A1, a metal-only respin of A0 built
from its spares, holds the dump while TREADY is low. Stepping B0 is a full-layer stepping with A1's
function on A0's outline and pins, with clock gates on its data registers and a smaller clock tree, and
draws 96.4 mW on the workload against A0's 116.6 mW. The specification is in
[doc/specification.rst](doc/specification.rst), the ports and registers in [doc/interface.rst](doc/interface.rst),
and the notes for the chip team in [doc/integration.rst](doc/integration.rst).

![Routed layout of A0, run r11](doc/images/lpc_layout.png)

*A0 after its hold ECO, run r11, Metal2 to TopMetal1, drawn from the GDS by `make picture` (scripts/layout_picture.py).*

## Status

**Release 1.1: revisions A0, A1 and B0 pass sign-off with the release bars.** `make signoff
SIGNOFF_ARGS=--release` on a clean checkout of commit 50bce47 rebuilt the flow, the ECO, the A1 respin,
B0's flow and ECO and the views of the three revisions in 4 h 19 min, and gave SIGNOFF PASS for A0
(signoff/lpc.toml), A1 (signoff/lpc_a1.toml) and B0 (signoff/lpc_b0.toml), with the project's own
checks of all three passing (runs/release_1_1.rst). A0 and A1 are the databases of release 1.0.1 (run
r11: A0 base commit 3cc6d8e, RTL frozen at 4eb481a) to the last digit and, by `strmcmp`, the same GDS.
B0 is the database of run b0_r01 (scripts of 81779f7), at 96.42 mW against its goal of 99 mW. The
base-layer XOR of A0 and A1 shows no difference below Metal1. Each sign-off run's `record` check found
the figures of runs/signoff.csv again, so the table below holds for release 1.1.

| target (specification) | limit | A0 | A1 | B0 | run, commit (B0: run b0_r01, scripts of 81779f7) |
| --- | --- | --- | --- | --- | --- |
| core clock, setup | 9.433 ns, 0.28 ns uncertainty | +0.286 ns (func, slow) | +0.286 ns | +0.485 ns | sign-off, r11, 3cc6d8e; b0_r01 (B0) |
| hold, slow and fast corners | 0.05 ns uncertainty | +0.025 ns (fast) | +0.025 ns | +0.040 ns (fast) | sign-off, r11, 3cc6d8e; b0_r01 (B0) |
| A1 connection, TREADY to 48 endpoints (DR13) | met, with 0.05 ns to spare | +0.393 ns (what-if on sign-off's libraries and extraction) | +0.358 ns (routed) | +0.840 ns (TREADY as ordinary logic) | `make dr-timing`, sign-off, r11; b0_r01 (B0) |
| pair interval, full fan-out | at most 160 cycles | 160 | 160 | 160 | sign-off bench, r11; b0_r01 (B0) |
| dump, marker pair to last beat | at most 1,200 cycles (A1: plus held cycles) | 1,195 worst, 1,036 workload | the same, held cycles left out | 1,195 worst, 1,036 workload | sign-off bench, r11; b0_r01 (B0) |
| static IR drop, TopMetal2 feeds at 75.6 um | 3% per rail | 0.105% (1.26 mV) | the same grid | 0.066% (0.79 mV) | sign-off, r11; b0_r01 (B0) |
| die and aspect | 5,990,000 to 6,056,000 um2, 1.98 to 2.02 | 6,055,200 um2, 2.000 (3,480 x 1,740 um) | the same | the same as A0 | sign-off goals, r11; b0_r01 (B0) |
| utilization, spares included | 52% | 51.9% | the same | 50.8% | floorplan check, r11; b0_r01 (B0) |
| spares | at least 4% of cell area, a group per 100 um square | 7.24%, 271 groups | 3 spare cells used | 7.24%, 245 groups | floorplan check, respin, r11; b0_r01 (B0) |
| scan | eight equal chains | 8 chains of 693 to 694 flops, shift passes | shift passes | 8 chains of 690 to 691 flops, shift passes | own checks, r11; b0_r01 (B0) |
| cells | about 32,000 (limit 64,000) | 26,161 in the synthesized netlist | 26,166 | 25,982 | sign-off size, r11; b0_r01 (B0) |
| coverage | 90% lines and branches | 100% and 100% | 100% and 100% | 100% and 100% | sign-off coverage, r11; b0_r01 (B0) |
| mutants | 85% of all, 70% of control | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | 28 of 30, 19 of 20 | sign-off mutants, r11; b0_r01 (B0) |
| base layers of A1 | no difference below Metal1 |  | XOR PASS, Metal1 to Via3 differ |  | `make xor`, r11 |
| power | B0: at most 99 mW, typical corner | 116.6 mW | 116.6 mW | 96.42 mW | sign-off, r11; b0_r01 (B0) |

The run records are in [runs/](runs/), r11 in [runs/r11_a0_base.rst](runs/r11_a0_base.rst), the release
runs in [runs/release_1_0_1.rst](runs/release_1_0_1.rst) and [runs/release_1_1.rst](runs/release_1_1.rst),
B0's run in [runs/b0_r01.rst](runs/b0_r01.rst),
and the recorded figures of every revision in runs/signoff.csv.

## RTL freeze and the A0 base

The RTL is frozen at commit 4eb481a, and A1's one change is the patch eco/a1.patch, which `make a1-rtl`
applies to a copy. The A0 database that A1 starts from is run r11, built by the flow and ECO scripts of
commit 3cc6d8e: the flow builds the A1 fan-out of `dump_advance` by design (run records r08 to r11), repairs
hold one corner a session, and the ECO repairs hold one mode and one corner a session. The standard cells
take 713,393 um2 and the nine macros 2,377,284 um2 on a 3,480 x 1,740 um die (`LPC_DIE_WIDTH` in
flow/config.mk, from which flow/floorplan.py derives the core, macro sites and pins).

## Stepping B0

B0's RTL is A0's frozen RTL with eco/a1.patch and the six patches of eco/b0/ (`make b0-rtl`): ID revision
2, `dump_advance` as ordinary logic, and clock gates on the multiplier stages, the decode product, the
ingress slots and the code table. Its flow settings are in flow/b0/, its constraints in
flow/constraints/lpc_b0_func.sdc, and A0's scripts build A0 as before. The saving comes from the clock,
as the class table of the two sign-off runs shows (`make power-classes`, runs/b0_r01.rst).

| class (mW, typical corner, workload) | A0 (r11) | B0 (b0_r01) |
| --- | --- | --- |
| macros | 63.26 | 63.26 |
| clock tree (buffers, macro chains, gates) | 26.36 | 8.54 |
| flops | 21.38 | 18.95 |
| hold cells | 0.74 | 0.73 |
| other buffers | 1.42 | 1.44 |
| logic | 3.48 | 3.50 |
| total | 116.64 | 96.42 |

## Release

Release 1.1 is commit 50bce47, with the figures above. It adds stepping B0 to release 1.0.1: its RTL
patches (eco/b0/), flow (flow/b0/), constraints, sign-off configuration (signoff/lpc_b0.toml), own checks
(`make b0-own-checks`) and views (views/b0/), and the project's latch-up deck in the sign-off of A0 and
B0. A0 and A1 are built by the same RTL, scripts and flow settings as in release 1.0.1, and their GDS
files are the same layouts. Its hand-off adds B0's GDS and views to those of release 1.0.1. Later
commits change only records and documents.

Release 1.0.1 is commit 965e4ae. Against release 1.0 (commit 055ab8c) it adds one
list of timing libraries per corner for the flow and every own script (flow/libraries.mk, run record
runs/r11_timing_libraries.rst), the bench's revision define, and an ECO session that repairs nothing
passing its database on (94eb7e9, taken by both shift sessions). No database changed. Its hand-off is the
two GDS files, the A1 respin script (flow/a1_respin.tcl, `make a1`) with its equivalence proof (the
`equiv` and `rtl` checks of signoff/lpc_a1.toml), the base-layer XOR (`make xor`), and the views of both
revisions (`make views`; the LEF and Liberty are committed in views/).

## Closed

- Specification, interface, integration notes and the design review table (DR1 to DR18) in doc/.
- Murphi models of the bank protocol and pipeline (`make model`, the pipeline model with A1's stalls), the
  bank's SBY proof (`make formal`) and the Python reference model.
- The RTL and its self-checking bench, with ten A0 runs and twelve A1 runs (held TREADY up to 64 cycles,
  one-cycle stalls, a reset during a hold), 100% line and branch coverage and mutants above both bars on
  both revisions.
- The A0 flow with the A1 fan-out built for TREADY's budget, and hold repaired one corner a session, so the
  register clock no longer draws about 200 hold buffers that sign-off does not need (runs/r08_a1_fanout.rst).
- The hold ECO in both modes and both corners, shown once on a database with a shift-only miss
  (runs/eco_shift_r06.rst).
- A1: the respin script, its sign-off with the frozen check against A0, the XOR, the extra-connection
  localization with two miswired cases (`make localize`), and A1's own scan and four-state checks.
- Sign-off and release runs of both revisions on r11, with the project's own checks, and `make signoff` with the
  release bars from a clean checkout of release 1.0.1 in about two hours.
- Release 1.1: `make signoff` with the release bars from a clean checkout of 50bce47, for A0, A1 and B0
  and the own checks of all three, in 4 h 19 min (runs/release_1_1.rst).
- The flow, the ECO and every own timing script read one list of libraries per corner, the one that sign-off
  reads, and the own timing scripts read the ECO's extraction of each corner. The macro-pin hold of review
  item DR8 now equals sign-off's at the worst pin of both corners (runs/r11_timing_libraries.rst).
- The bench takes the revision under test (ID value and TREADY behaviour) from the `LPC_REVISION` define of
  each design description, so that a new stepping needs no edit of tb/.
- B0's clock-tree rules tried on A0's placed database before any RTL work: 2,212 tree buffers become
  1,308 and the estimated tree power falls from 26.95 to 9.96 mW (runs/b0_tree_a0.rst).
- A power estimate for placed, clock-tree and routed databases at the workload's activity
  (`make power-estimate`), within 0.9% of sign-off on A0's routed database, and a table by class of any
  power folder (`make power-classes`).
- Stepping B0: its RTL as six patches on A1's (`make b0-rtl`), its own benches beside the released one
  (the held-product checker of the gated multiplier, a reset while a remote beat waits in its gated slot,
  counter saturation), its RTL sign-off in `make test`, its flow in flow/b0/, sign-off with the release
  bars at 96.42 mW, the own checks on its routed database, and its views in views/b0/ (runs/b0_r01.rst).
- A latch-up deck of rules LU.c and LU.c1 written from the kit's layout rules, run in 200 um tiles
  (signoff/lpc_latchup.drc, `make latchup`), with no marker on A0 or B0, and shown flagging uncontacted
  ties (`make latchup-case`).

## Open

- The sticky overflow bit waits on the customer's approval of the register map. A0 and A1 carry its
  detection behind the kept tie `u_overflow_read_tie`, STATUS[8] reads 0, and nothing more is built. It
  is a row of signoff/pending (`overflow_flag`).
- The kit's extra DRC rules are left out of the sign-off runs, as a release of over 10,000 cells leaves
  them out, and run on their own (`signoff run signoff/lpc_extra_rules.toml --only drc -j 4`, with
  `-D variant=a1` for A1, and `-D flow=` a folder holding B0's results for B0). On the release databases
  of A0 and A1 the main decks and five of the six extra decks, the front-end deck among them (3 h 43 min),
  found no marker. On B0's the main decks and four extra decks found no marker, and the front-end deck
  had not finished after 3 h 5 min. The kit's latch-up deck (LU.c, LU.c1) runs flat on one core. It had not finished after
  five hours on A0 and A1 (runs/release_1_0_1.rst), nor after 5 h 30 min on A0 (runs/latchup_r11.rst),
  nor, in a second try with the same command version, after 5 h 18 min on A0 and 3 h 5 min on B0
  (runs/release_1_1.rst). The command therefore cannot serve this die within a session, which the row
  `lpc_extra_rules:drc` of signoff/pending records, and the project's deck of the two rules
  (signoff/lpc_latchup.drc) stands in through `[decks] own` of signoff/lpc.toml and
  signoff/lpc_b0.toml. In the release 1.1 run it passed inside the `drc` check of A0 and of B0 (one
  thread, 25 to 35 minutes). The density rules are not run, since the block carries no metal fill.
- B0's register clock skew at the slow corner is 0.976 ns against A0's 0.502 ns, because the tree
  builder balances the gated branches coarsely. B0 meets every target with it.
- B0's own benches run under sign-off's coverage and mutants checks but not under its bench check. B0
  has a third survivor in sign-off's draw, `carry_save_valid` held at 1 in reset, which only reloads the
  held product after a reset. The held-product checker fails on it in simulation, but sign-off's mutant
  netlist is flat and holds no bound checker. The sign-off draw meets both bars on B0, while another draw
  (`--seed 2`) found 25 of 30: four survivors behind the overflow tie or in the bank's forwarding compare,
  which no test at the ports reaches, the reload of the product on every group, which only the checker
  catches, and the sequencer's idle walk, which no run detects and which was not analysed further.
- The IR feed points assume the chip's TopMetal2 crossings at a 75.6 um pitch, to be confirmed by the
  chip team.
- Two mutants survive on every revision. The bank's double forwarding hit (`take_copy2_q` taken with an add-stage
  hit as well) cannot occur at the top level, because each bank sees two updates of one cell at least four
  slots apart and a dump reads each cell once, starting one slot after the marker pair's last update. The bank
  proof (`make formal`), which drives unconstrained streams, fails on that mutant at its ninth step. The other
  survivor is the overflow clear, which the kept tie hides.
- Realignment after a lost pulse-start beat assumes a source backlog of under 16 beats; with sources that are
  both back-pressured and saturated the sites can stay apart (doc/interface.rst, section Pairing).

## Use

| command | what it does |
| --- | --- |
| `make test` | the landing check (CI): lint, four-state check, model tests, the bench under a wrong revision, sign-off of the RTL, bench, coverage and mutants of A0 and B0, B0's lint and four-state check, the pin-map and kept-tie cases, the flow through placement, the floorplan check and the early sign-off |
| `make place`, `make cts`, `make route`, `make final` | the flow stages, each restarted only when its inputs change |
| `make eco` | the hold ECO on the routed database, written as the variant `eco` that A0's sign-off reads |
| `make a1-rtl`, `make a1-synth`, `make a1` | A1's patched RTL, its synthesis, and the respin on the ECO's database (variant `a1`) |
| `make signoff` | the flow, the ECO, the IR feed points, A1, B0, the views, sign-off of the three revisions and the own checks (hours) |
| `make views` | GDS, LEF, Liberty per corner, netlist, SPEF per corner and SDC by mode of A0, A1 and B0 |
| `make xor`, `make localize` | the base-layer XOR of A0 and A1, and the extra-connection localization on A1 |
| `make dr-timing` | macro-pin hold, read registers and the A1 what-if (review items DR8, DR12, DR13) |
| `make own-checks` | scan shift, clock reports, floorplan, four-state checks of both revisions, XOR and localization |
| `make ir-sources`, `make picture` | the IR feed points in signoff/lpc.power.toml, and the layout picture |
| `make model`, `make formal` | the Murphi models (installs rumur), and the bank's SBY proof on z3 |
| `make b0-rtl`, `make b0-lint`, `make b0-xcheck`, `make b0-bench`, `make b0-formal` | B0's patched RTL, its lint, four-state check, quick bench runs and the bank proof on it |
| `make b0-flow`, `make b0-eco`, `make views-b0`, `make b0-own-checks` | B0's flow to the routed database, its hold ECO, its views, and its own checks |
| `make b0-tree-whatif`, `make b0-tree-report` | B0's clock tree on A0's placed database, and the two trees side by side |
| `make power-activity`, `make power-estimate`, `make power-classes` | the workload's RTL activity, the power estimate of a database (`ODB=`, `DESIGN=`), and the class table of a power folder (`DIR=`) |
| `make latchup`, `make latchup-case` | the latch-up deck on a GDS (`LATCHUP_GDS=`), and its good and uncontacted test windows |
| `make pins-case`, `make kept-tie-case` | the pin-map and kept-tie checks, each shown passing and failing once |
| `make bench-revision` | the bench on the A0 RTL without a revision define and under revisions 1 and 2, which must stop at the compile and at the ID check |
| `make lint`, `make xcheck`, `make xcheck-netlist` | Verilator lint and the Icarus four-state check on the RTL or a routed netlist |

Tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS counts), OpenROAD-flow-scripts
with OpenROAD and Yosys (read_slang), Verilator, Icarus Verilog, KLayout, SymbiYosys with Z3, Rumur, and the
IHP SG13G2 PDK with its SRAM macros under `$PDK_ROOT`. `build/` holds every result and is not committed.
