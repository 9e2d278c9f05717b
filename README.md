# Olivaceous-LPC

Olivaceous-LPC is the alternating-code lag-profile correlator of a multistatic incoherent-scatter radar
receiver, in IHP SG13G2 at 106 MHz. It pairs the samples of a local and a remote site, forms the auto and
cross products for lags 0 to 15 with one pipelined complex multiplier, decodes them with a 32-code table and
accumulates them into 64 range gates in four banks of SRAM (eight two-port 1024x32 macros). At the end of each
code cycle it subtracts the clutter estimate (one single-port 1024x64 macro) and sends the 4,096 sums on a
256-bit AXI4-Stream. Revision A0 carries spares, so that revision A1 can add dump back-pressure as a metal-only
change. The specification is in [doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst).

![Routed layout, run r06](doc/images/lpc_layout.png)

*Routed layout of run r06 after its ECO, Metal2 to TopMetal1, drawn from the GDS by `make picture` (scripts/layout_picture.py).*

## Status

**Revision A0 passes sign-off.** `make signoff` on the RTL frozen at 4eb481a gave SIGNOFF PASS from the
command (every check at both corners and in both modes, with the kit's extra DRC rules left out as a release
leaves them out) and passed the project's own scan, clock, floorplan and four-state checks (run r06, commit
2a29d71). Revision A1 is not built, and its what-if timing still misses by 0.108 ns (listed under Open), so
the hand-off of both revisions is not complete.

| target (specification) | limit | measured | run, commit |
| --- | --- | --- | --- |
| pair interval, full fan-out | at most 160 cycles | 160 | sign-off bench, r06, 2a29d71 |
| dump, marker pair to last beat | at most 1,200 cycles | 1,195 worst (1,036 workload) | sign-off bench, r06, 2a29d71 |
| core clock, setup | 9.433 ns, 0.28 ns uncertainty | WNS +0.221 ns (func, slow) | sign-off, r06, 2a29d71 |
| hold, slow and fast corners | 0.05 ns uncertainty | WNS +0.036 ns (shift, fast) | sign-off, r06, 2a29d71 |
| static IR drop, TopMetal2 feeds at 75.6 um | 3% per rail | 0.11% (1.32 mV) | sign-off, r06, 2a29d71 |
| die aspect | 1.98 to 2.02 | 2.000 (3,480 x 1,740 um) | sign-off goals, r06, 2a29d71 |
| utilization, spares included | 52% | 52.0% | sign-off placement and floorplan check, r06, 2a29d71 |
| spares | at least 4% of cell area, a group per 100 um square | 6.88%, 259 groups, every cell within 100 um of one | floorplan check, r06, 2a29d71 |
| scan | eight equal chains | 8 x 692 flops, shift simulation passes | own checks, r06, 2a29d71 |
| cells | about 32,000 (limit 64,000) | 24,590 logic cells after synthesis, 26,161 cells in the synthesized netlist | sign-off size, r06, 2a29d71 |
| coverage | 90% lines and branches | 100% and 100% | sign-off coverage, r06, 2a29d71 |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | sign-off mutants, r06, 2a29d71 |
| A1 connection (review item DR13) | met at the slow corner | -0.108 ns at 2 of 48 endpoints | `make dr-timing`, r06, 2a29d71 |

The run records are in [runs/](runs/), and the figures of the last whole run in runs/signoff.csv.

## RTL freeze

The RTL is frozen at commit 4eb481a. From here an RTL change needs a reason from a report, a review or a
failing test, and A1 is made as a metal-only change on the routed A0 database. Measured on run r06, the
standard cells take 718,080 um2, spares 6.88% of that (3,885 cells in 259 groups), and the nine macros
2,377,284 um2. The die is 3,480 x 1,740 um (core 3,459.84 x 1,719.90 um), which the routed design fills to
52.0%. The width is the one setting (`LPC_DIE_WIDTH` in flow/config.mk), from which flow/floorplan.py
derives the core, macro sites and pins.

## Closed

- Specification, interface, integration notes and the design review table (DR1 to DR18) in doc/.
- Murphi models of the bank protocol and pipeline (`make model`), the bank's SBY proof (`make formal`), and
  the Python reference model (`model/lpc_model.py`).
- The whole RTL at full size, its self-checking bench (ten runs, about 2 s on the RTL), 100% line and branch
  coverage, mutants above both bars, and the four-state check after reset (`make xcheck`).
- Constraints for the `func` and `shift` modes, the flow to GDS on the designed floorplan with scan, eight
  chains, spares, the SRAM clock advance and a hold ECO on the routed database (`make eco`).
- The whole sign-off of A0 (`make signoff`), with the IR drop fed at the chip's assumed TopMetal2 crossings.
  On a clean checkout of 1f51966 it ran after the landing check (`make test`, which builds the flow through
  placement) in 58 minutes at 8 threads, gave SIGNOFF PASS with every recorded figure equal to
  runs/signoff.csv, and passed the project's own checks.
- The review runs DR8 and DR12 (`make dr-timing`): sign-off meets hold at every SRAM input, and the worst read
  register has +0.904 ns.

## Open

- The A1 what-if (DR13) misses by 0.108 ns and 0.049 ns at the A_MEN pins of bank 0, the farthest macros
  from the gate, timed with the flow's SPEF (listed in signoff/pending; -0.110 ns with sign-off's slow SPEF).
  The flow holds the fan-out of `dump_advance` to 4.2 ns but misses that by about 1.3 ns at global route.
  A looser 4.9 ns bound, taken from the r06 what-if, made A1 worse (r07, -0.131 ns at 5 endpoints) and was
  not kept. Whether the 4.7 ns TREADY budget is enough is a question for the specification.
- Revision A1: the respin script, its equivalence proof, its sign-off configuration and the base-layer XOR.
- The kit's extra DRC rules on the r06 GDS (`signoff run signoff/lpc_extra_rules.toml --only drc`) had not
  finished after almost three hours. Four of their six decks found no marker on r06 and on r05, and the two
  longest (latch-up and front-end rules) had not finished on r05 after over five hours. The density rules are not run, since the block has no metal fill.
- Realignment after a lost pulse-start beat assumes a source backlog of under 16 beats; with sources that are
  both back-pressured and saturated the sites can stay apart (doc/interface.rst, section Pairing).

## Use

| command | what it does |
| --- | --- |
| `make test` | the landing check (CI): lint, four-state check, model tests, sign-off of the RTL, bench, coverage and mutants, the flow through placement, the floorplan check and the early sign-off |
| `make place`, `make cts`, `make route`, `make final` | the flow stages, each restarted only when its inputs change |
| `make eco` | the hold ECO on the routed database, written as the variant `eco` that sign-off reads |
| `make signoff` | the flow, the ECO, the IR feed points, `signoff run signoff/lpc.toml` and the project's own checks (hours) |
| `make dr-timing` | macro-pin hold, read registers and the A1 what-if (review items DR8, DR12, DR13) |
| `make ir-sources`, `make picture` | the IR feed points in signoff/lpc.power.toml, and the layout picture |
| `make model` | the Murphi models (installs rumur) |
| `make formal` | the bank's SBY proof on z3 |
| `make lint`, `make xcheck` | Verilator lint and the Icarus four-state check |

Tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS counts), OpenROAD-flow-scripts
with OpenROAD and Yosys (read_slang), Verilator, Icarus Verilog, KLayout, SymbiYosys with Z3, Rumur, and the
IHP SG13G2 PDK with its SRAM macros under `$PDK_ROOT`. `build/` holds every result and is not committed.
