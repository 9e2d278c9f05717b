# Sign-off of the lpc block: the flow, the signoff command, then the project's own layout checks

OWN_BUILD := build/ownchecks
OWN_FLOW := $(OWN_BUILD)/flow
OWN_CORNERS := slow fast typ
OWN_STEPS := scan $(addprefix clock-,$(OWN_CORNERS)) floorplan xcheck antenna a1-scan a1-xcheck a1-antenna xor localize
OWN_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: signoff ir-sources own-checks own-copy $(addprefix own-,$(filter-out a1-%,$(OWN_STEPS)))

# whole run from a clean checkout, every revision
# SIGNOFF_ARGS passes options to the command, such as --record or --release. SIGNOFF_REVISIONS names
# the revisions to build and judge, so that a run too long for one sitting can be split in two. A1 is
# a respin of A0's database and its own checks compare the two, so A0 and A1 go together.
# The flows, their ECO stages and the A1 respin must finish before anything is judged, since every
# later step reads their databases.
SIGNOFF_REVISIONS ?= a0 a1 b0 c0
signoff_has = $(filter $(1),$(SIGNOFF_REVISIONS))

signoff:
	@test "$(filter-out a0 a1 b0 c0,$(SIGNOFF_REVISIONS))" = "" -a -n "$(strip $(SIGNOFF_REVISIONS))" \
	  || { echo "SIGNOFF FAIL: SIGNOFF_REVISIONS must name revisions of a0 a1 b0 c0"; exit 1; }
	@test "$(words $(call signoff_has,a0 a1))" != 1 \
	  || { echo "SIGNOFF FAIL: A0 and A1 are built and judged together"; exit 1; }
ifneq ($(call signoff_has,a0),)
	@$(OWN_MAKE) final || { echo "SIGNOFF FAIL: the flow stopped"; exit 1; }
	@$(OWN_MAKE) eco || { echo "SIGNOFF FAIL: the ECO stage stopped"; exit 1; }
	@$(OWN_MAKE) ir-sources || { echo "SIGNOFF FAIL: no IR feed points"; exit 1; }
	@$(OWN_MAKE) a1-synth a1 || { echo "SIGNOFF FAIL: the A1 respin stopped"; exit 1; }
endif
ifneq ($(call signoff_has,b0),)
	@$(OWN_MAKE) b0-eco || { echo "SIGNOFF FAIL: the B0 flow stopped"; exit 1; }
endif
ifneq ($(call signoff_has,c0),)
	@$(OWN_MAKE) c0-eco || { echo "SIGNOFF FAIL: the C0 flow stopped"; exit 1; }
	@$(OWN_MAKE) c0-ir-sources || { echo "SIGNOFF FAIL: no IR feed points of C0"; exit 1; }
endif
	@$(OWN_MAKE) $(addprefix views-,$(SIGNOFF_REVISIONS)) || { echo "SIGNOFF FAIL: the hand-off views were not built"; exit 1; }
	@failed=""; \
	for revision in $(SIGNOFF_REVISIONS); do \
	  name=lpc_$$revision; test $$revision = a0 && name=lpc; \
	  signoff run signoff/$$name.toml --out build/signoff/$$name $(SIGNOFF_ARGS) || failed="$$failed signoff-$$revision"; \
	done; \
	if [ -n "$(call signoff_has,a0)" ]; then $(OWN_MAKE) own-checks || failed="$$failed own-checks"; fi; \
	if [ -n "$(call signoff_has,b0)" ]; then $(OWN_MAKE) b0-own-checks || failed="$$failed b0-own-checks"; fi; \
	if [ -n "$(call signoff_has,c0)" ]; then $(OWN_MAKE) c0-own-checks || failed="$$failed c0-own-checks"; fi; \
	if [ -n "$$failed" ]; then echo "SIGNOFF FAIL:$$failed"; exit 1; fi; \
	echo "SIGNOFF PASS: signoff of $(SIGNOFF_REVISIONS), and own checks"

# IR feed points from the routed grid
# The file is committed, so a change of the outline or the grid shows as a difference here.
ir-sources: eco
	openroad -python -no_init -exit scripts/ir_sources.py --odb $(ECO_RESULTS)/6_final.odb \
	  --out signoff/lpc.power.toml

# own checks, each run even when an earlier one fails
own-checks: own-copy
	@failed=""; \
	for step in $(OWN_STEPS); do \
	  echo "== own check $$step"; \
	  $(OWN_MAKE) own-$$step 2>&1 | tee $(OWN_BUILD)/$$step.log; \
	  test $${PIPESTATUS[0]} -eq 0 || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "OWN CHECKS PASS: $(OWN_STEPS)"

# The checks read a copy of the routed results, so a later flow run cannot change them midway.
own-copy:
	mkdir -p $(OWN_FLOW)
	cp $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.v $(OWN_FLOW)/
	cp $(ECO_SPEF_STEM).slow.spef $(OWN_FLOW)/slow.spef
	cp $(ECO_SPEF_STEM).fast.spef $(OWN_FLOW)/fast.spef
	cp $(ECO_SPEF_STEM).spef $(OWN_FLOW)/typ.spef

# scan shift through every chain
own-scan:
	python3 scripts/scan_shift.py --netlist $(OWN_FLOW)/6_final.v --work $(OWN_BUILD)/scan

# insertion delay, skew and tree slew, one session per corner
OWN_MODES := func flow/constraints/lpc_func.sdc shift flow/constraints/lpc_shift.sdc

$(addprefix own-clock-,$(OWN_CORNERS)): own-clock-%:
	mkdir -p $(OWN_BUILD)/clock
	LPC_CORNER=$* LPC_ODB=$(OWN_FLOW)/6_final.odb LPC_SPEF=$(OWN_FLOW)/$*.spef LPC_MODES="$(OWN_MODES)" \
	  LPC_REPORT=$(OWN_BUILD)/clock/$*.rpt openroad -no_init -threads 4 -exit scripts/clock_report.tcl

# floorplan and scan targets on the routed database
own-floorplan:
	openroad -python -no_init -exit scripts/check_floorplan.py --odb $(OWN_FLOW)/6_final.odb

# four-state simulation after reset
own-xcheck: xcheck

# base layers of A0 and A1, and the extra-connection localization on A1
own-xor: xor

own-localize: localize
