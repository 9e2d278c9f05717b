============================
Olivaceous-LPC release notes
============================

Olivaceous-LPC ships as three revisions on one outline and pin map and a fourth, derivative C0, on a
smaller outline. A0 and its metal-only respin A1 are built from the RTL frozen at commit 4eb481a, A1
with the one patch eco/a1.patch, and stepping B0 and derivative C0 from the same RTL with A1's patch
and patches of their own (six up to release 1.2, eight after it). Each release below names its
commit and the runs behind its figures, whose records are in runs/.


After release 1.2: antenna diodes at the macros
===============================================

The layouts of every release up to 1.2, and B0 and C0 with the pairing limits below (runs b0_r03
and c0_r03), break the technology's antenna limit on SRAM inputs: 7 to 14 nets each, up to 277 on
Metal2 against 200 (review item DR34). Sign-off passed them, since its antenna check reads only the
routed wires against the LEF and its drc leaves antennas aside. The commits after release 1.2 give
every macro input and every gate that a macro drives a diode beside it, and end the hold ECO with an
antenna pass that routes again on Metal4 and Metal5 each macro input whose diode the router joined
only above Metal2 (specification, section Antenna diodes). The own check ``antenna`` runs a strict
copy of the kit's antenna deck on each GDS. All four revisions were laid out again with them (runs
r12, b0_r04 and c0_r04), with the RTL of r11, b0_r03 and c0_r03, and give SIGNOFF PASS with the
release bars on the working build; the strict check finds no gate at or above 200 on any of them
(run record r12_b0_c0_r04). No release is declared with them yet. A chip team that holds a GDS of
release 1.2 or earlier holds the antenna faults.

After release 1.2: the pairing limits
=====================================

The commits after release 1.2 give B0 and C0 the two pairing limits of the interface document
(section Pairing, rules 2 and 6), as the seventh and eighth B0 patches,
eco/b0/07-pairing-limits.patch and eco/b0/08-pairing-second-pass.patch. A local marker beat waits at
most 160 cycles for its remote partner, in ALIGNED and, for a pulse of one sample, in SEEK too, so a
lost remote marker beat no longer holds the dump into the next receive window. A site whose start
beat timed out is counted as behind the other, its drops of the rest of that pulse do not count
against the other site, and its own next start beat is dropped as at the wait limit once it is 16
beats behind, so sources that are alike realign at the next pulse after one lost start beat, and
after two at one site in a pulse long enough (interface document, section Pairing, rule 2; review
items DR28 to DR32). B0 and C0 were laid out again (runs b0_r03 and c0_r03), C0 with a skew and
setup ECO on its routed database ahead of the hold ECO, and give SIGNOFF PASS with the release bars
on the working build, B0 at 96.48 mW with setup +0.634 ns and hold +0.018 ns, and C0 at 97.53 mW
with setup +0.311 ns and hold +0.030 ns and a register skew of 0.456 ns (run record b0_c0_r03). No
release is declared with them yet. Part one of release 1.3, a clean-checkout ``make signoff`` of B0
and of C0 on commit fc93709 with the release bars, passed and gave both GDS files again (run record
release_1_3), and part two, A0 and A1 on the same commit, has not run. A0 and A1 keep the faults,
and so do B0 and C0 of releases 1.1 and 1.2.


Release 1.2
===========

Release 1.2 is commit 394f08b. It adds derivative C0: B0's RTL, constraints and function on a 3,120
x 1,560 um outline (4,867,200 um2, 20% less die than A0), with the clutter store lying flat at the
east end of the channel, its own grid over it, the dump stage split by rail, A0's pin map re-spaced
on the shorter edges, and a clock tree whose gated branches are balanced after the tree (flow/c0/,
run record c0_r01). The release run is two clean-checkout runs of 394f08b (run record release_1_2).
``make signoff SIGNOFF_REVISIONS="b0 c0" SIGNOFF_ARGS="--release -j 8"`` gave SIGNOFF PASS for B0
and C0 (31 checks each) in 3 h 8 min, and ``SIGNOFF_REVISIONS="a0 a1"`` gave SIGNOFF PASS for A0 (31
checks) and A1 (32 checks) in 2 h 33 min, and each passed the own checks of its revisions. A0, A1
and B0 are the layouts of release 1.1, since a rebuild of commit 50bce47 gives the same GDS files by
``strmcmp``. The hand-off adds C0's GDS and views (views/c0) to those of release 1.1. B0 and C0 of
this release lack the pairing limits of the section above.

.. csv-table::
   :header: "class (mW, typical corner, workload)", A0 (r11), B0 (b0_r01), C0 (c0_r01)

   macros, 63.26, 63.26, 63.27
   "clock tree (buffers, macro chains, gates)", 26.36, 8.54, 9.45
   flops, 21.38, 18.95, 18.83
   hold cells, 0.74, 0.73, 0.68
   other buffers, 1.42, 1.44, 1.54
   logic, 3.48, 3.50, 3.58
   total, 116.64, 96.42, 97.34

C0's register clock skew at the slow corner is 0.342 ns, against A0's 0.500 ns and B0's 0.976 ns; the
balance costs C0 0.91 mW of clock power over B0. The kit's extra DRC rules found no marker on C0 in any
deck that finished, the front-end deck included (run record extra_rules_b0_c0).

Closed in release 1.2
---------------------

- Derivative C0 on 3,120 x 1,560 um (run c0_r01): its floorplan from the macro sizes, the flat clutter
  store with its own grid and the dump stage split by rail, A0's pin map on the shorter edges (own
  check ``c0-pins``), the clock balance after the tree, the hold ECO with the antenna repair allowed
  on congested guides, its IR feed points, views, limits and own checks.
- The clutter store's grid report (``make c0-clutter-grid``), shown failing on two faulted copies.
- The kit's extra DRC rules on B0 and C0, every finished deck clean (run record extra_rules_b0_c0).
- The release run above, in two parts, and the rebuild of release 1.1's commit for ``strmcmp``.


Release 1.1
===========

Release 1.1 is commit 50bce47. It adds stepping B0 to release 1.0.1: its RTL patches (eco/b0/), flow
(flow/b0/), constraints (flow/constraints/lpc_b0_func.sdc), sign-off configuration
(signoff/lpc_b0.toml), own checks (``make b0-own-checks``) and views (views/b0/). It also adds the
project's latch-up deck to the sign-off of A0 and B0. A0 and A1 are built by the same RTL, scripts and
flow settings as in release 1.0.1, and their GDS files are the same layouts. The hand-off adds B0's
GDS and views to those of release 1.0.1. The commits after it add derivative C0 for release 1.2
(below); of the released revisions' scripts they change only B0's, by two settings that C0 sets and
B0 leaves unset, and B0 rebuilt after them gives release 1.1's layout by ``strmcmp``.

Sign-off of A0, A1 and B0
-------------------------

``make signoff SIGNOFF_ARGS=--release`` on a clean checkout of 50bce47 rebuilt the flow, the ECO, the
A1 respin, B0's flow and ECO and the views of the three revisions in 4 h 19 min. It gave SIGNOFF PASS
for A0 (signoff/lpc.toml, 31 checks), A1 (signoff/lpc_a1.toml, 32 checks) and B0
(signoff/lpc_b0.toml, 31 checks), and the project's own checks of all three passed (run record
release_1_1). A0 and A1 equal the databases of release 1.0.1 (run r11, A0 base commit 3cc6d8e) to the
last digit and, by ``strmcmp``, in their GDS. B0 is the database of run b0_r01 (scripts of 81779f7)
and draws 96.42 mW against its goal of 99 mW. The base-layer XOR of A0 and A1 shows no difference
below Metal1. The ``record`` check of each sign-off run found the figures of runs/signoff.csv again.
The project's latch-up deck passed inside the ``drc`` check of A0 and of B0, on one thread in 25 to
35 minutes.

Stepping B0
-----------

B0's RTL is A0's frozen RTL with eco/a1.patch and the six patches of eco/b0/ (``make b0-rtl``). They
set ID revision 2, make ``dump_advance`` ordinary logic, and add clock gates on the multiplier stages,
the decode product, the ingress slots and the code table. A0's scripts build A0 as before. The power
saving comes from the clock, as the class table of the two sign-off runs shows (``make
power-classes``, run record b0_r01).

.. csv-table::
   :header: "class (mW, typical corner, workload)", A0 (r11), B0 (b0_r01)

   macros, 63.26, 63.26
   "clock tree (buffers, macro chains, gates)", 26.36, 8.54
   flops, 21.38, 18.95
   hold cells, 0.74, 0.73
   other buffers, 1.42, 1.44
   logic, 3.48, 3.50
   total, 116.64, 96.42

The kit's extra DRC rules
-------------------------

The command leaves the kit's extra DRC rules out of a release of over 10,000 cells, so they were run on
their own beside the release run, with ``signoff run signoff/lpc_extra_rules.toml --only drc -j 4``
and ``-D flow=`` a copy of each GDS (run record release_1_1). At two cores the command runs the extra
rules as one flat deck instead of six. On A0 the main decks and five of the six extra decks found no
marker, the front-end deck in 4 h 18 min. On B0 the main decks and four extra decks found no marker,
and the front-end deck had not finished after 3 h 5 min.

The kit's latch-up deck (LU.c, LU.c1) runs flat on one core. It had not finished after 5 h 18 min on
A0 and 3 h 5 min on B0, with the same command version as the earlier try on A0, which was stopped
after 5 h 30 min (run record latchup_r11). The command therefore cannot serve this die within
a session. The row ``lpc_extra_rules:drc`` of signoff/pending, a ``tool:`` row, records this, and the
project's deck of the two rules (signoff/lpc_latchup.drc) stands in through ``[decks] own`` of
signoff/lpc.toml and signoff/lpc_b0.toml.

Closed in release 1.1
---------------------

- B0's clock-tree rules were tried on A0's placed database before any RTL work. 2,212 tree buffers
  became 1,308, and the estimated tree power fell from 26.95 to 9.96 mW (run record b0_tree_a0).
- A power estimate for placed, clock-tree and routed databases at the workload's activity (``make
  power-estimate``) reads 117.65 mW on A0's routed database against sign-off's 116.64 mW, within 0.9%
  (commit 4d77f65). ``make power-classes`` tables any power folder by class.
- Stepping B0: its RTL as six patches on A1's, its own benches beside the released one (the
  held-product checker of the gated multiplier, a reset while a remote beat waits in its gated slot,
  counter saturation), its RTL sign-off in ``make test``, its flow, sign-off with the release bars at
  96.42 mW, the own checks on its routed database and its views (run record b0_r01). The design review
  covers B0 in items DR19 to DR23.
- A latch-up deck of rules LU.c and LU.c1, written from the kit's layout rules and run in 200 um tiles
  (signoff/lpc_latchup.drc, ``make latchup``). It finds no marker on A0 or B0, and ``make
  latchup-case`` shows it flagging uncontacted ties.
- The release run above, for A0, A1 and B0 and the own checks of all three.


Release 1.0.1
=============

Release 1.0.1 is commit 965e4ae. Against release 1.0 (commit 055ab8c) it adds one list of timing
libraries per corner for the flow and every own script (flow/libraries.mk, run record
r11_timing_libraries), the bench's revision define, and an ECO session that passes its database on
when it repairs nothing (commit 94eb7e9, taken by both shift sessions). No database changed. Its
hand-off is the two GDS files, the A1 respin script (flow/a1_respin.tcl, ``make a1``) with its
equivalence proof (the ``equiv`` and ``rtl`` checks of signoff/lpc_a1.toml), the base-layer XOR
(``make xor``), and the views of both revisions (``make views``, with the LEF and Liberty committed in
views/).

Sign-off of A0 and A1
---------------------

``make signoff SIGNOFF_ARGS=--release`` on a clean checkout of 965e4ae rebuilt and judged both
revisions in 1 h 52 min. It gave SIGNOFF PASS for A0 (31 checks) and A1 (32 checks), the own checks
passed, and every figure repeated run r11 to the last digit (run record release_1_0_1).

The kit's extra rules ran with ``signoff run signoff/lpc_extra_rules.toml --only drc -j 6`` on A0 and
with ``-D variant=a1`` on A1. On both, the main decks and five of the six extra decks, the front-end
deck among them (3 h 43 min), found no marker. The latch-up deck had not finished after five hours on
either revision and was stopped.

Closed in release 1.0.1
-----------------------

- The flow, the ECO and every own timing script read one list of libraries per corner, the one that
  sign-off reads, and the own timing scripts read the ECO's extraction of each corner. The macro-pin
  hold of review item DR8 now equals sign-off's at the worst pin of both corners (+0.055 ns slow and
  +0.051 ns fast, where the kit's 0.1.4 cells gave -0.000 and +0.015 ns). The A1 what-if on sign-off's
  libraries and extraction reads +0.393 ns (was +0.312 ns), against +0.358 ns on the routed A1 (run
  record r11_timing_libraries).
- The bench takes the revision under test (ID value and TREADY behaviour) from the ``LPC_REVISION``
  define of each design description, so that a new stepping needs no edit of tb/.
- The shift session of the ECO repairs the planted shift-only miss, from -0.036 to +0.036 ns at the
  fast corner (commit 94eb7e9, run record eco_shift_r06).
- The release run above, from a clean checkout.


Release 1.0
===========

Release 1.0 is commit 055ab8c. On run r11 (A0 base commit 3cc6d8e, RTL frozen at 4eb481a) ``signoff
run`` gave SIGNOFF PASS for A0 (signoff/lpc.toml) and A1 (signoff/lpc_a1.toml), each with
``--record`` and again with ``--release``, and the project's own checks passed on both (run record
r11_a0_base). The base-layer XOR of the two GDS files shows no difference below Metal1, and the A1
what-if met at all 48 endpoints with +0.312 ns (review item DR13).

RTL freeze and the A0 base
--------------------------

The RTL is frozen at commit 4eb481a, and A1's one change is the patch eco/a1.patch, which ``make
a1-rtl`` applies to a copy. The A0 database that A1 starts from is run r11, built by the flow and ECO
scripts of commit 3cc6d8e. The flow builds the A1 fan-out of ``dump_advance`` by design (run records
r08 to r11) and repairs hold one corner a session, and the ECO repairs hold one mode and one corner a
session. The standard cells take 713,393 um2 and the nine macros 2,377,284 um2 on a 3,480 x 1,740 um
die (``LPC_DIE_WIDTH`` in flow/config.mk, from which flow/floorplan.py derives the core, the macro
sites and the pins).

Closed in release 1.0
---------------------

- Specification, interface, integration notes and the design review table (DR1 to DR18) in doc/.
- Murphi models of the bank protocol and pipeline (``make model``, the pipeline model with A1's
  stalls), the bank's SBY proof (``make formal``) and the Python reference model.
- The RTL and its self-checking bench, with ten A0 runs and twelve A1 runs (held TREADY up to 64
  cycles, one-cycle stalls, a reset during a hold), 100% line and branch coverage and mutants above
  both bars on both revisions.
- The A0 flow with the A1 fan-out built for TREADY's budget and hold repaired one corner a session, so
  the register clock no longer draws about 200 hold buffers that sign-off does not need (run record
  r08_a1_fanout).
- The hold ECO in both modes and both corners, shown once on a database with a shift-only miss (run
  record eco_shift_r06).
- A1: the respin script, its sign-off with the frozen check against A0, the XOR, the extra-connection
  localization with two miswired cases (``make localize``), and A1's own scan and four-state checks.
- Sign-off and release runs of both revisions on r11, with the project's own checks.
