# The project's own checks of derivative C0 on its routed database

C0_ECO_RESULTS ?= build/c0/flow/results/ihp-sg13g2/lpc/eco
C0_ECO_SPEF_STEM ?= build/c0/flow/eco/eco/antenna
C0_OWN_BUILD ?= $(OWN_BUILD)/c0
C0_OWN_FLOW = $(C0_OWN_BUILD)/flow
C0_OWN_STEPS := c0-scan $(addprefix c0-clock-,$(OWN_CORNERS)) c0-floorplan c0-xcheck c0-tie c0-pins c0-ir c0-antenna
C0_OWN_MODES := func flow/constraints/lpc_b0_func.sdc shift flow/constraints/lpc_shift.sdc
C0_CHECKS_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: c0-own-checks c0-own-copy $(addprefix own-,$(filter-out c0-pins,$(C0_OWN_STEPS)))

c0-own-checks: c0-own-copy
	@failed=""; \
	for step in $(C0_OWN_STEPS); do \
	  echo "== own check $$step"; \
	  $(C0_CHECKS_MAKE) own-$$step 2>&1 | tee $(C0_OWN_BUILD)/$$step.log; \
	  test $${PIPESTATUS[0]} -eq 0 || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "C0 OWN CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "C0 OWN CHECKS PASS: $(C0_OWN_STEPS)"

# a copy of the routed results, as own-copy takes for A0
c0-own-copy:
	mkdir -p $(C0_OWN_FLOW)
	cp $(C0_ECO_RESULTS)/6_final.odb $(C0_ECO_RESULTS)/6_final.v $(C0_OWN_FLOW)/
	cp $(C0_ECO_SPEF_STEM).slow.spef $(C0_OWN_FLOW)/slow.spef
	cp $(C0_ECO_SPEF_STEM).fast.spef $(C0_OWN_FLOW)/fast.spef
	cp $(C0_ECO_SPEF_STEM).spef $(C0_OWN_FLOW)/typ.spef

own-c0-scan:
	python3 scripts/scan_shift.py --netlist $(C0_OWN_FLOW)/6_final.v --work $(C0_OWN_BUILD)/scan --jobs 2

$(addprefix own-c0-clock-,$(OWN_CORNERS)): own-c0-clock-%:
	mkdir -p $(C0_OWN_BUILD)/clock
	LPC_CORNER=$* LPC_ODB=$(C0_OWN_FLOW)/6_final.odb LPC_SPEF=$(C0_OWN_FLOW)/$*.spef LPC_MODES="$(C0_OWN_MODES)" \
	  LPC_REPORT=$(C0_OWN_BUILD)/clock/$*.rpt openroad -no_init -threads 4 -exit scripts/clock_report.tcl

own-c0-floorplan:
	openroad -python -no_init -exit scripts/check_floorplan.py --odb $(C0_OWN_FLOW)/6_final.odb --outline compact

own-c0-xcheck:
	@$(C0_CHECKS_MAKE) b0-xcheck
	@$(C0_CHECKS_MAKE) xcheck-netlist NETLIST=$(C0_OWN_FLOW)/6_final.v XCHECK_NETLIST_DIR=$(C0_OWN_BUILD)/xcheck

# the overflow detects, their OR, the sticky bit and the kept tie on the read leg (review items DR5 and DR23)
own-c0-tie:
	openroad -python -no_init -exit scripts/check_kept_tie.py --odb $(C0_OWN_FLOW)/6_final.odb

# The pin map takes the clutter store's y span from the routed database.
own-c0-pins: C0_CLUTTER_SPAN = $(shell openroad -python -no_init -exit scripts/macro_span.py \
  --odb $(C0_OWN_FLOW)/6_final.odb --inst u_dump/u_clutter_store/u_macro 2>/dev/null | tail -n 1)

# C0's grid must give the IR feed points that signoff/lpc_c0.power.toml lists.
own-c0-ir:
	openroad -python -no_init -exit scripts/ir_sources.py --odb $(C0_OWN_FLOW)/6_final.odb \
	  --out $(C0_OWN_BUILD)/power.toml
	diff <(grep -v '^#' signoff/lpc_c0.power.toml) <(grep -v '^#' $(C0_OWN_BUILD)/power.toml)
	echo "IR feed points: $$(grep -c '^ *\["TopMetal1"' $(C0_OWN_BUILD)/power.toml), the same as signoff/lpc_c0.power.toml"

# The clutter store's grid (review item DR25): Metal4-Metal5 vias per stripe, Metal5 straps over its
# pin-edge band, and the static IR drop at its supply pins read from a sign-off IR folder
# (C0_GRID_IR=, by default that of build/signoff/lpc_c0). It reads the routed database of the flow,
# and is a report of the run record, not one of the own checks above.
C0_GRID_ODB ?= $(C0_ECO_RESULTS)/6_final.odb
C0_GRID_IR ?= build/signoff/lpc_c0/ir
C0_GRID = openroad -python -no_init -exit scripts/clutter_grid.py
C0_GRID_CASE = $(BUILD)/c0_grid_case
C0_GRID_FAILS := band-straps stripe-vias
C0_GRID_WANT_band-straps = VSS has 0 Metal5 straps over the pin-edge band, fewer than 2
C0_GRID_WANT_stripe-vias = VSS! stripe at x 2335.00 to 2337.81, y 608.58 to 945.04: no Metal4-Metal5 via

.PHONY: c0-clutter-grid c0-clutter-grid-case $(addprefix c0-clutter-grid-fail-,$(C0_GRID_FAILS))

c0-clutter-grid:
	$(C0_GRID) --odb $(C0_GRID_ODB) --ir $(C0_GRID_IR)

# the report on the routed database, and on two copies of it with one fault each, which must fail
c0-clutter-grid-case: $(addprefix c0-clutter-grid-fail-,$(C0_GRID_FAILS))
	$(C0_GRID) --odb $(C0_GRID_ODB)
	@echo "C0 CLUTTER GRID CASES PASS: the routed grid passing, $(words $(C0_GRID_FAILS)) faults failing as expected"

$(addprefix c0-clutter-grid-fail-,$(C0_GRID_FAILS)): c0-clutter-grid-fail-%:
	mkdir -p $(C0_GRID_CASE)
	$(C0_GRID) --odb $(C0_GRID_ODB) --make-case $* --case-out $(C0_GRID_CASE)/$*.odb
	if $(C0_GRID) --odb $(C0_GRID_CASE)/$*.odb > $(C0_GRID_CASE)/$*.log 2>&1; then \
	  echo "the clutter-grid report passed the case $*"; exit 1; fi
	cat $(C0_GRID_CASE)/$*.log
	grep -qF -- '$(C0_GRID_WANT_$*)' $(C0_GRID_CASE)/$*.log
	tail -n 1 $(C0_GRID_CASE)/$*.log | grep -qx 'CLUTTER GRID FAIL: 1 problem'
