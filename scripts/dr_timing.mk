# Macro pin timing and the A1 what-if on the routed database

DR_TIMING_DIR ?= build/drtiming
DR_TIMING_SOURCE ?= build/flow/results/ihp-sg13g2/lpc/eco
DR_TIMING_SDC ?= flow/constraints/lpc_func.sdc
DR_TIMING_THREADS ?= 4
DR_TIMING_INPUT = $(DR_TIMING_DIR)/input

# the ECO's extraction of its result, by sign-off's rules
DR_TIMING_SPEF_STEM ?= $(ECO_SPEF_STEM)

.PHONY: dr-timing
dr-timing: $(DR_TIMING_DIR)/slow/dr_timing.log $(DR_TIMING_DIR)/fast/dr_timing.log \
	$(DR_TIMING_DIR)/a1_whatif/a1_whatif.log

# Every run reads copies, so the flow's own results are never opened for writing.
$(DR_TIMING_INPUT)/6_final.odb: $(DR_TIMING_SOURCE)/6_final.odb
	mkdir -p $(@D)
	cp $< $@

$(DR_TIMING_INPUT)/%.spef: $(DR_TIMING_SPEF_STEM).%.spef
	mkdir -p $(@D)
	cp $< $@

.SECONDARY: $(DR_TIMING_INPUT)/slow.spef $(DR_TIMING_INPUT)/fast.spef

dr_timing_run = env LPC_DATABASE=$(DR_TIMING_INPUT)/6_final.odb LPC_SPEF=$(DR_TIMING_INPUT)/$(2).spef \
	LPC_SDC_FILE=$(DR_TIMING_SDC) LPC_CORNER=$(2) LPC_REPORT_DIR=$(@D) \
	openroad -no_splash -no_init -threads $(DR_TIMING_THREADS) -exit $(1) > $@.part 2>&1 \
	|| { tail -n 20 $@.part; exit 1; }; mv $@.part $@

# hold at the macro inputs and the read path, one corner a session
$(DR_TIMING_DIR)/%/dr_timing.log: scripts/dr_timing.tcl $(DR_TIMING_SDC) \
		$(DR_TIMING_INPUT)/6_final.odb $(DR_TIMING_INPUT)/%.spef
	mkdir -p $(@D)
	$(call dr_timing_run,scripts/dr_timing.tcl,$*)

# A1 connection on a scratch copy, slow corner
$(DR_TIMING_DIR)/a1_whatif/a1_whatif.log: scripts/a1_whatif.tcl flow/a1_connect.tcl $(DR_TIMING_SDC) \
		$(DR_TIMING_INPUT)/6_final.odb $(DR_TIMING_INPUT)/slow.spef
	mkdir -p $(@D)
	$(call dr_timing_run,scripts/a1_whatif.tcl,slow)
