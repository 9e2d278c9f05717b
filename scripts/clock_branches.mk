# Register clock latency by clock-gate branch, of B0's and C0's trees

BRANCH_ODB_b0 ?= $(B0_FLOW_RESULTS)/4_cts.odb
BRANCH_ODB_c0 ?= $(C0_FLOW_RESULTS)/4_cts.odb
BRANCH_SPEF ?=
BRANCH_WIRE_RC ?=

.PHONY: b0-tree-branches c0-tree-branches

# One corner a session. With BRANCH_SPEF (a stem that takes .slow.spef or .fast.spef) the latency
# is timed on the extraction, otherwise on the placement estimate, with clock wires at
# BRANCH_WIRE_RC (kohm and pF per um) where given.
b0-tree-branches c0-tree-branches: %-tree-branches:
	mkdir -p $(BUILD)/$*/branches
	for corner in slow fast; do \
	  LPC_TREE_CORNER=$$corner LPC_TREE_ODB=$(BRANCH_ODB_$*) LPC_TREE_FLOW=$(abspath flow) \
	    LPC_TREE_REPORT=$(BUILD)/$*/branches/branches_$$corner.rpt LPC_SDC_FILE=$(B0_SDC) \
	    LPC_CLOCK_WIRE_RC="$(BRANCH_WIRE_RC)" LPC_TREE_SPEF=$(if $(BRANCH_SPEF),$(BRANCH_SPEF).$$corner.spef) PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	    openroad -no_init -threads 2 -exit scripts/clock_branches.tcl \
	    > $(BUILD)/$*/branches/branches_$$corner.log 2>&1 || exit 1; \
	done
	grep -h "all registers\|BRANCH REPORT" $(BUILD)/$*/branches/branches_*.rpt
