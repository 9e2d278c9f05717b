# Flow stages of the lpc block on OpenROAD-flow-scripts
# Each stage keeps a fingerprint of its inputs (its own scripts, its section of config.mk and the
# previous stage's result) and runs again only when that fingerprint changes, so an edit restarts
# the flow at the first stage that reads it.

FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
FLOW_ROOT := $(abspath $(FLOW_DIR)/..)
FLOW_BUILD ?= $(FLOW_ROOT)/build/flow
FLOW_CORES ?= 8
FLOW_CPUS ?=
FLOW_RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/lpc/base
FLOW_STAMPS = $(FLOW_BUILD)/stamps
FLOW_CONFIG ?= $(abspath $(FLOW_DIR)/config.mk)

# A stepping runs these stages with its own settings file (which includes config.mk), constraints,
# folders of scripts that take the place of or add to the flow's own, and other files that its
# floorplan reads. Its fingerprints read them as well. All are empty or the flow's own for A0.
FLOW_CONFIG_FILES ?= $(FLOW_CONFIG)
FLOW_SDC ?= $(FLOW_DIR)/constraints/lpc_func.sdc
FLOW_STEP_DIR ?=
FLOW_FLOORPLAN_FILES ?=
step_scripts = $(foreach dir,$(FLOW_STEP_DIR),$(wildcard $(addprefix $(dir)/,$(1))))

ORFS = $(if $(FLOW_CPUS),taskset -c $(FLOW_CPUS)) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_BUILD) NUM_CORES=$(FLOW_CORES)

LPC_RTL_FILES ?= $(addprefix $(FLOW_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FLOW_ROOT)/design.json))
LPC_RTL_FILES := $(LPC_RTL_FILES)
LPC_DIE_WIDTH ?= 3480

# Settings in the named sections of config.mk and the library lists, without comments
config_sections = awk 'FNR == 1 { keep = 0 } /^\# [a-z ]+$$/ { keep = index(" $(1) ", " " substr($$0, 3) " ") > 0 } keep && !/^\#/' \
  $(FLOW_CONFIG_FILES); \
  grep -v '^\#' $(FLOW_DIR)/libraries.mk
common_sections = design macros corners

# Replace the stamp only when the hash of the stage's inputs differs.
define fingerprint
	@mkdir -p $(@D)
	@{ $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

.PHONY: synth floorplan place cts route final FORCE
synth: $(FLOW_STAMPS)/synth.done
floorplan: $(FLOW_STAMPS)/floorplan.done
place: $(FLOW_STAMPS)/place.done
cts: $(FLOW_STAMPS)/cts.done
route: $(FLOW_STAMPS)/route.done
final: $(FLOW_STAMPS)/final.done

# synthesis: the netlist, then the database with the constraints
$(FLOW_STAMPS)/netlist.inputs: FORCE
	$(call fingerprint,cat $(LPC_RTL_FILES); echo $(LPC_RTL_FILES); $(call config_sections,$(common_sections) synthesis))

$(FLOW_STAMPS)/netlist.done: $(FLOW_STAMPS)/netlist.inputs
	$(ORFS) LPC_RTL_FILES="$(LPC_RTL_FILES)" do-yosys-canonicalize do-yosys
	touch $@

$(FLOW_STAMPS)/synth.inputs: FORCE | $(FLOW_STAMPS)/netlist.done
	$(call fingerprint,cat $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_SDC))

$(FLOW_STAMPS)/synth.done: $(FLOW_STAMPS)/synth.inputs
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	@if grep "WARNING STA-" $(FLOW_BUILD)/logs/ihp-sg13g2/lpc/base/1_synth.log; then \
	  echo "the constraints name objects that do not exist"; exit 1; fi
	touch $@

# floorplan: outline, macros, pins, keep-out, rows and grid
$(FLOW_STAMPS)/floorplan.inputs: FORCE | $(FLOW_STAMPS)/synth.done
	$(call fingerprint,cat $(FLOW_RESULTS)/1_synth.odb $(FLOW_RESULTS)/1_synth.sdc \
	  $(addprefix $(FLOW_DIR)/,floorplan.py floorplan.tcl keep.tcl tracks.tcl fastroute.tcl tapcell.tcl pdn.tcl parasitics.tcl) \
	  $(call step_scripts,keep.tcl floorplan*.tcl) $(FLOW_FLOORPLAN_FILES); \
	  echo $(LPC_DIE_WIDTH); $(call config_sections,$(common_sections) floorplan))

$(FLOW_STAMPS)/floorplan.done: $(FLOW_STAMPS)/floorplan.inputs
	$(ORFS) LPC_DIE_WIDTH=$(LPC_DIE_WIDTH) do-floorplan
	touch $@

# placement
$(FLOW_STAMPS)/place.inputs: FORCE | $(FLOW_STAMPS)/floorplan.done
	$(call fingerprint,cat $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/2_floorplan.sdc $(wildcard $(FLOW_DIR)/place*.tcl) \
	  $(call step_scripts,place*.tcl); \
	  $(call config_sections,$(common_sections) placement))

$(FLOW_STAMPS)/place.done: $(FLOW_STAMPS)/place.inputs
	$(ORFS) do-place
	$(ORFS) run RUN_SCRIPT=$(abspath $(FLOW_DIR)/report_place.tcl) RUN_LOG_NAME_STEM=3_report \
	  LPC_REPORT_DIR=$(FLOW_BUILD) > /dev/null
	touch $@

# clock tree
$(FLOW_STAMPS)/cts.inputs: FORCE | $(FLOW_STAMPS)/place.done
	$(call fingerprint,cat $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_place.sdc $(wildcard $(FLOW_DIR)/cts*.tcl) $(FLOW_DIR)/fanout.tcl \
	  $(FLOW_SDC) $(call step_scripts,cts*.tcl fanout.tcl); $(call config_sections,$(common_sections) clock tree))

$(FLOW_STAMPS)/cts.done: $(FLOW_STAMPS)/cts.inputs
	$(ORFS) do-cts
	for corner in fast slow; do \
	  LPC_HOLD_CORNER=$$corner LPC_HOLD_ODB=$(FLOW_RESULTS)/4_cts.odb LPC_HOLD_FLOW=$(abspath $(FLOW_DIR)) \
	    $(ORFS) run RUN_SCRIPT=$(abspath $(FLOW_DIR))/cts_hold.tcl RUN_LOG_NAME_STEM=4_2_hold_$$corner > /dev/null || exit 1; \
	done
	touch $@

# routing
$(FLOW_STAMPS)/route.inputs: FORCE | $(FLOW_STAMPS)/cts.done
	$(call fingerprint,cat $(FLOW_RESULTS)/4_cts.odb $(FLOW_RESULTS)/4_cts.sdc $(wildcard $(FLOW_DIR)/route*.tcl) $(FLOW_DIR)/fanout.tcl \
	  $(call step_scripts,route*.tcl fanout.tcl); \
	  $(call config_sections,$(common_sections) routing))

$(FLOW_STAMPS)/route.done: $(FLOW_STAMPS)/route.inputs
	$(ORFS) do-route
	touch $@

# final database, GDS and reports
$(FLOW_STAMPS)/final.inputs: FORCE | $(FLOW_STAMPS)/route.done
	$(call fingerprint,cat $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc $(wildcard $(FLOW_DIR)/final*.tcl) \
	  $(call step_scripts,final*.tcl); \
	  $(call config_sections,$(common_sections) final))

$(FLOW_STAMPS)/final.done: $(FLOW_STAMPS)/final.inputs
	$(ORFS) do-finish do-gds
	touch $@
