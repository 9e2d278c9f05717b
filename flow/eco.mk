# Hold ECO on the routed database, written as a flow variant of its own

ECO_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_ROOT ?= $(abspath $(ECO_FLOW)/..)
FLOW_BUILD ?= $(FLOW_ROOT)/build/flow
FLOW_RESULTS ?= $(FLOW_BUILD)/results/ihp-sg13g2/lpc/base

ECO_SOURCE ?= $(FLOW_RESULTS)
ECO_BUILD ?= $(FLOW_BUILD)
ECO_VARIANT ?= eco
ECO_RESULTS = $(ECO_BUILD)/results/ihp-sg13g2/lpc/$(ECO_VARIANT)
ECO_LOGS = $(ECO_BUILD)/logs/ihp-sg13g2/lpc/$(ECO_VARIANT)
ECO_WORK = $(ECO_BUILD)/eco/$(ECO_VARIANT)
ECO_MODES ?= func shift
ECO_HOLD_MARGIN ?= 0.05
ECO_SETUP_MARGIN ?= 0.1
ECO_THREADS ?= 8
# A stepping names its own settings, and its own constraints for a mode as ECO_SDC_<mode>.
ECO_CONFIG ?= $(ECO_FLOW)/config.mk
eco_sdc = $(or $(ECO_SDC_$(1)),$(ECO_FLOW)/constraints/lpc_$(1).sdc)

ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ECO_CONFIG) \
  WORK_HOME=$(ECO_BUILD) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ECO_THREADS)

# One openroad session: eco_run STEP DATABASE SPEF_STEM MODE CORNERS LABEL LOG
# The session runs under the flow's own settings, so that it reads the Liberty lists, routing layers
# and fill cells of config.mk. Its log is the variant's LOG.log.
eco_run = ECO_STEP=$(1) ECO_ODB=$(2) ECO_SPEF_STEM=$(3) SIGNOFF_MODE=$(4) ECO_CORNERS="$(5)" ECO_LABEL=$(6) \
  ECO_SDC=$(call eco_sdc,$(4)) ECO_WORK=$(ECO_WORK) \
  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
  $(ECO_ORFS) run RUN_SCRIPT=$(ECO_FLOW)/eco.tcl RUN_LOG_NAME_STEM=$(7) > /dev/null \
  || { tail -20 $(ECO_LOGS)/$(7).log; exit 1; }; grep '^eco ' $(ECO_LOGS)/$(7).log

# Slack of every mode and corner, one session each: eco_check DATABASE SPEF_STEM LABEL
eco_check = for mode in $(ECO_MODES); do for corner in slow fast; do \
  $(call eco_run,check,$(1),$(2),$$mode,$$corner,$(3),$(3)_$${mode}_$$corner); done; done

.PHONY: eco
eco: $(ECO_RESULTS)/6_final.gds

# parasitics and timing of the source
$(ECO_WORK)/source.spef: $(ECO_SOURCE)/6_final.odb
	mkdir -p $(ECO_WORK) $(ECO_RESULTS)
	$(call eco_run,extract,$<,,func,,source,extract)
	$(call eco_check,$<,$(ECO_WORK)/source,before)

# Each mode and each corner is repaired in a session of its own. OpenSTA crashed (ORD-2018) on the
# SDC's reference pins with both modes in one session, and with both corners loaded it gives the
# register clock the earliest and latest source latency of either corner at both, which shows hold
# misses that sign-off does not see. The fast corner goes first in each mode, since it holds most of
# the misses. The shift repairs run last and see setup at the 40 ns shift period, so the func checks
# after them are what protect func setup. A session that finds nothing to repair keeps the routing.
$(ECO_WORK)/func_fast.odb: $(ECO_WORK)/source.spef $(ECO_FLOW)/eco.tcl $(ECO_FLOW)/route_diodes.tcl
	$(call eco_run,repair,$(ECO_SOURCE)/6_final.odb,$(ECO_WORK)/source,func,fast,func_fast,repair_func_fast)

$(ECO_WORK)/func_slow.odb: $(ECO_WORK)/func_fast.odb
	$(call eco_run,repair,$<,$(ECO_WORK)/func_fast,func,slow,func_slow,repair_func_slow)

$(ECO_WORK)/shift_fast.odb: $(ECO_WORK)/func_slow.odb
	$(call eco_run,repair,$<,$(ECO_WORK)/func_slow,shift,fast,shift_fast,repair_shift_fast)

$(ECO_WORK)/shift_slow.odb: $(ECO_WORK)/shift_fast.odb
	$(call eco_run,repair,$<,$(ECO_WORK)/shift_fast,shift,slow,shift_slow,repair_shift_slow)

# Antenna pass: the nets into a macro that scripts/diode_join.py lists are routed again on Metal4
# and Metal5 (eco.tcl), and the list after it is kept as a report.
$(ECO_WORK)/antenna.nets: $(ECO_WORK)/shift_slow.odb $(ECO_FLOW)/../scripts/diode_join.py
	openroad -python -no_init -exit $(ECO_FLOW)/../scripts/diode_join.py --odb $< --out $@.new \
	  | tee $(ECO_WORK)/diode_join_before.log | grep '^diode join\|^  '
	mv $@.new $@

$(ECO_WORK)/antenna.odb: $(ECO_WORK)/antenna.nets $(ECO_FLOW)/eco.tcl
	ECO_ANTENNA_NETS=$< $(call eco_run,antenna,$(ECO_WORK)/shift_slow.odb,$(ECO_WORK)/shift_slow,func,slow,antenna,antenna)
	openroad -python -no_init -exit $(ECO_FLOW)/../scripts/diode_join.py --odb $@ --out $(ECO_WORK)/antenna_after.nets \
	  | tee $(ECO_WORK)/diode_join_after.log | grep '^diode join\|^  '

# The last session's extraction is that of the result, one SPEF a corner, and the unscaled one typical.
ECO_SPEF_STEM = $(ECO_WORK)/antenna

# every mode and corner on the result, failing on negative slack
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_WORK)/antenna.odb
	$(call eco_check,$<,$(ECO_WORK)/antenna,after)
	cp $< $@
	cp $(ECO_SOURCE)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_SOURCE)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	cp $(ECO_SOURCE)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v

# final database, netlist, SPEF and GDS by the stock steps
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) do-6_report do-gds
