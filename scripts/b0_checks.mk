# The project's own checks of stepping B0 on its routed database, and the cases that show the
# kept-tie and pin-map checks failing

B0_ECO_RESULTS ?= build/b0/flow/results/ihp-sg13g2/lpc/eco
B0_ECO_SPEF_STEM ?= build/b0/flow/eco/eco/antenna
B0_OWN_BUILD ?= $(OWN_BUILD)/b0
B0_OWN_FLOW = $(B0_OWN_BUILD)/flow
B0_OWN_STEPS := b0-scan $(addprefix b0-clock-,$(OWN_CORNERS)) b0-floorplan b0-xcheck b0-tie b0-pins b0-ir b0-antenna
B0_OWN_MODES := func flow/constraints/lpc_b0_func.sdc shift flow/constraints/lpc_shift.sdc
B0_CHECKS_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: b0-own-checks b0-own-copy $(addprefix own-,$(B0_OWN_STEPS)) kept-tie-case pins-case

b0-own-checks: b0-own-copy
	@failed=""; \
	for step in $(B0_OWN_STEPS); do \
	  echo "== own check $$step"; \
	  $(B0_CHECKS_MAKE) own-$$step 2>&1 | tee $(B0_OWN_BUILD)/$$step.log; \
	  test $${PIPESTATUS[0]} -eq 0 || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "B0 OWN CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "B0 OWN CHECKS PASS: $(B0_OWN_STEPS)"

# a copy of the routed results, as own-copy takes for A0
b0-own-copy:
	mkdir -p $(B0_OWN_FLOW)
	cp $(B0_ECO_RESULTS)/6_final.odb $(B0_ECO_RESULTS)/6_final.v $(B0_OWN_FLOW)/
	cp $(B0_ECO_SPEF_STEM).slow.spef $(B0_OWN_FLOW)/slow.spef
	cp $(B0_ECO_SPEF_STEM).fast.spef $(B0_OWN_FLOW)/fast.spef
	cp $(B0_ECO_SPEF_STEM).spef $(B0_OWN_FLOW)/typ.spef

own-b0-scan:
	python3 scripts/scan_shift.py --netlist $(B0_OWN_FLOW)/6_final.v --work $(B0_OWN_BUILD)/scan --jobs 2

$(addprefix own-b0-clock-,$(OWN_CORNERS)): own-b0-clock-%:
	mkdir -p $(B0_OWN_BUILD)/clock
	LPC_CORNER=$* LPC_ODB=$(B0_OWN_FLOW)/6_final.odb LPC_SPEF=$(B0_OWN_FLOW)/$*.spef LPC_MODES="$(B0_OWN_MODES)" \
	  LPC_REPORT=$(B0_OWN_BUILD)/clock/$*.rpt openroad -no_init -threads 4 -exit scripts/clock_report.tcl

own-b0-floorplan:
	openroad -python -no_init -exit scripts/check_floorplan.py --odb $(B0_OWN_FLOW)/6_final.odb

own-b0-xcheck:
	@$(B0_CHECKS_MAKE) b0-xcheck
	@$(B0_CHECKS_MAKE) xcheck-netlist NETLIST=$(B0_OWN_FLOW)/6_final.v XCHECK_NETLIST_DIR=$(B0_OWN_BUILD)/xcheck

# the overflow detects, their OR, the sticky bit and the kept tie on the read leg (review item DR23)
own-b0-tie:
	openroad -python -no_init -exit scripts/check_kept_tie.py --odb $(B0_OWN_FLOW)/6_final.odb

# B0's abstract against A0's pin map and outline
own-b0-pins:
	python3 scripts/compare_pins.py --reference views/a0/lpc.lef --lef $(BUILD)/views/b0/lpc.lef

# B0's grid must give A0's IR feed points, which signoff/lpc.power.toml lists for both.
own-b0-ir:
	openroad -python -no_init -exit scripts/ir_sources.py --odb $(B0_OWN_FLOW)/6_final.odb \
	  --out $(B0_OWN_BUILD)/power.toml
	diff <(grep -v '^#' signoff/lpc.power.toml) <(grep -v '^#' $(B0_OWN_BUILD)/power.toml)
	echo "IR feed points: $$(grep -c '^ *\["TopMetal1"' $(B0_OWN_BUILD)/power.toml), the same as A0's"

# The kept-tie check must pass on A0's placed database and fail on a copy whose read leg is open.
KEPT_TIE_CASE = $(BUILD)/cases/kept_tie

kept-tie-case: place
	mkdir -p $(KEPT_TIE_CASE)
	openroad -python -no_init -exit scripts/check_kept_tie.py --odb $(PLACED) > $(KEPT_TIE_CASE)/placed.log 2>&1 \
	  || { tail -n 5 $(KEPT_TIE_CASE)/placed.log; exit 1; }
	grep '^KEPT TIE PASS' $(KEPT_TIE_CASE)/placed.log
	openroad -python -no_init -exit scripts/check_kept_tie.py --odb $(PLACED) \
	  --write-broken $(KEPT_TIE_CASE)/open_leg.odb > $(KEPT_TIE_CASE)/write.log 2>&1 \
	  || { tail -n 5 $(KEPT_TIE_CASE)/write.log; exit 1; }
	if openroad -python -no_init -exit scripts/check_kept_tie.py --odb $(KEPT_TIE_CASE)/open_leg.odb \
	  > $(KEPT_TIE_CASE)/open_leg.log 2>&1; then echo "the kept-tie check passed an open read leg"; exit 1; fi
	grep '^KEPT TIE FAIL' $(KEPT_TIE_CASE)/open_leg.log

# The pin-map comparison must pass A1's committed abstract and fail on a copy of A0's with the clock
# pin moved by one Metal2 track.
PINS_CASE = $(BUILD)/cases/pins

pins-case:
	mkdir -p $(PINS_CASE)
	python3 scripts/compare_pins.py --reference views/a0/lpc.lef --lef views/a1/lpc.lef
	sed '/^  PIN clk$$/,/^  END clk$$/s/RECT  1646.25 1739 1646.55 1740/RECT  1646.73 1739 1647.03 1740/' \
	  views/a0/lpc.lef > $(PINS_CASE)/moved_clk.lef
	! cmp -s views/a0/lpc.lef $(PINS_CASE)/moved_clk.lef
	if python3 scripts/compare_pins.py --reference views/a0/lpc.lef --lef $(PINS_CASE)/moved_clk.lef \
	  > $(PINS_CASE)/moved_clk.log; then echo "the pin-map comparison passed a moved pin"; exit 1; fi
	cat $(PINS_CASE)/moved_clk.log
