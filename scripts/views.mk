# Hand-off views of the lpc block, one folder per revision
.DELETE_ON_ERROR:

include flow/libraries.mk

VIEWS_BUILD ?= build/views
VIEWS_A0_SOURCE ?= build/flow/results/ihp-sg13g2/lpc/eco
VIEWS_A1_SOURCE ?= build/flow/results/ihp-sg13g2/lpc/a1
VIEWS_B0_SOURCE ?= build/b0/flow/results/ihp-sg13g2/lpc/eco
VIEWS_C0_SOURCE ?= build/c0/flow/results/ihp-sg13g2/lpc/eco
VIEWS_THREADS ?= 2
VIEWS_CORNERS := slow fast typ
VIEWS_MODES := func shift
VIEWS_ARC_PORT := m_dump_tdata[0]
# A revision is built by a make that reads this file alone, so that the views never rebuild the
# flow or ECO results that they are made from.
VIEWS_MAKE = $(MAKE) --no-print-directory -f scripts/views.mk

.PHONY: views views-a0 views-a1 views-b0 views-c0 views-revision views-update-a0 views-update-a1 views-update-b0 \
  views-update-c0 views-pins

views: views-a0 views-a1 views-b0 views-c0

views-a0:
	@$(VIEWS_MAKE) views-revision VIEWS_REVISION=a0 VIEWS_SOURCE=$(VIEWS_A0_SOURCE)

views-a1:
	@$(VIEWS_MAKE) views-revision VIEWS_REVISION=a1 VIEWS_SOURCE=$(VIEWS_A1_SOURCE)

views-b0:
	@$(VIEWS_MAKE) views-revision VIEWS_REVISION=b0 VIEWS_SOURCE=$(VIEWS_B0_SOURCE) \
	  VIEWS_FUNC_SDC=flow/constraints/lpc_b0_func.sdc

views-c0:
	@$(VIEWS_MAKE) views-revision VIEWS_REVISION=c0 VIEWS_SOURCE=$(VIEWS_C0_SOURCE) \
	  VIEWS_FUNC_SDC=flow/constraints/lpc_b0_func.sdc

# built LEF and Liberty into views/, for committing
views-update-a0 views-update-a1 views-update-b0 views-update-c0: views-update-%: views-%
	mkdir -p views/$*
	cp $(VIEWS_BUILD)/$*/lpc.lef $(VIEWS_CORNERS:%=$(VIEWS_BUILD)/$*/lpc_func_%.lib) views/$*/

# pin maps of the integration notes, from the committed A0 and C0 abstracts
views-pins:
	python3 scripts/views_pins.py --lef views/a0/lpc.lef --doc doc/integration.rst
	python3 scripts/views_pins.py --lef views/c0/lpc.lef --doc doc/integration.rst --revision C0

ifdef VIEWS_REVISION
# functional constraints of the revision, B0's own
VIEWS_FUNC_SDC ?= flow/constraints/lpc_func.sdc
views_sdc = $(if $(filter func,$(1)),$(VIEWS_FUNC_SDC),flow/constraints/lpc_$(1).sdc)
VIEWS_OUT = $(VIEWS_BUILD)/$(VIEWS_REVISION)
VIEWS_WORK = $(VIEWS_OUT)/work
VIEWS_ODB = $(VIEWS_SOURCE)/6_final.odb
VIEWS_FILES = lpc.gds lpc.v $(VIEWS_CORNERS:%=lpc_%.spef) $(VIEWS_MODES:%=lpc_%.sdc) lpc.lef \
  $(VIEWS_CORNERS:%=lpc_func_%.lib)

# One openroad session: views_session SCRIPT LOG, with its settings in the environment
views_session = openroad -no_splash -no_init -threads $(VIEWS_THREADS) -exit $(1) > $(2) 2>&1 \
  || { tail -n 20 $(2); exit 1; }; grep -h '^views ' $(2)

views-revision:
	@for file in 6_final.odb 6_final.gds 6_final.v; do \
	  test -f $(VIEWS_SOURCE)/$$file || { \
	    echo "views: revision $(VIEWS_REVISION) is not built, $(VIEWS_SOURCE)/$$file does not exist"; exit 1; }; \
	done
	@$(VIEWS_MAKE) $(VIEWS_OUT)/manifest.txt

# source folder, rewritten only when it changes, so that views of another database are built again
.PHONY: views-source
$(VIEWS_WORK)/source: views-source
	mkdir -p $(@D)
	echo $(abspath $(VIEWS_SOURCE)) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# layout and netlist as routed
$(VIEWS_OUT)/lpc.gds: $(VIEWS_SOURCE)/6_final.gds $(VIEWS_WORK)/source
	cp $< $@

$(VIEWS_OUT)/lpc.v: $(VIEWS_SOURCE)/6_final.v $(VIEWS_WORK)/source
	cp $< $@

# parasitics, one session a corner
$(VIEWS_OUT)/lpc_%.spef: $(VIEWS_ODB) $(VIEWS_WORK)/source scripts/views_parasitics.tcl
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_CORNER=$* VIEWS_SPEF=$@ \
	  $(call views_session,scripts/views_parasitics.tcl,$(VIEWS_WORK)/parasitics_$*.log)

# block SDC of each mode
.SECONDEXPANSION:
$(VIEWS_OUT)/lpc_%.sdc: $$(call views_sdc,$$*) $(VIEWS_CORNERS:%=$(VIEWS_OUT)/lpc_%.spef) scripts/views_timing.tcl
	SIGNOFF_MODE=$* VIEWS_STEP=sdc VIEWS_CORNERS="$(VIEWS_CORNERS)" VIEWS_SDC=$< VIEWS_OUTPUT=$@ \
	  VIEWS_REVISION=$(VIEWS_REVISION) VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF_STEM=$(VIEWS_OUT)/lpc \
	  $(call views_session,scripts/views_timing.tcl,$(VIEWS_WORK)/sdc_$*.log)

# write_timing_model counts the clock port's driving cell into every arc, so the model's SDC has none
$(VIEWS_WORK)/model_func.sdc: $(VIEWS_FUNC_SDC)
	mkdir -p $(@D)
	sed '/set_driving_cell/d' $< > $@

# timing model, one session a corner, since with several corners loaded every model would get the
# slow corner's clock-to-output
$(VIEWS_OUT)/lpc_func_%.lib: $(VIEWS_WORK)/model_func.sdc $(VIEWS_OUT)/lpc_%.spef scripts/views_timing.tcl
	SIGNOFF_MODE=func VIEWS_STEP=model VIEWS_CORNERS=$* VIEWS_SDC=$< VIEWS_OUTPUT=$@ \
	  VIEWS_REVISION=$(VIEWS_REVISION) VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF_STEM=$(VIEWS_OUT)/lpc \
	  VIEWS_ARC_PORT='$(VIEWS_ARC_PORT)' VIEWS_ARC=$(VIEWS_WORK)/arc_$*.txt \
	  $(call views_session,scripts/views_timing.tcl,$(VIEWS_WORK)/model_$*.log)

# abstract
$(VIEWS_OUT)/lpc.lef: $(VIEWS_ODB) $(VIEWS_WORK)/source scripts/views_abstract.tcl
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_LEF=$@ VIEWS_REVISION=$(VIEWS_REVISION) \
	  $(call views_session,scripts/views_abstract.tcl,$(VIEWS_WORK)/abstract.log)

# read-back of the abstract and of each model
$(VIEWS_WORK)/check.log: $(VIEWS_OUT)/lpc.lef $(VIEWS_CORNERS:%=$(VIEWS_OUT)/lpc_func_%.lib) \
		scripts/views_check_lef.tcl scripts/views_check_model.tcl
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_LEF=$(VIEWS_OUT)/lpc.lef \
	  openroad -no_splash -no_init -threads $(VIEWS_THREADS) -exit scripts/views_check_lef.tcl > $@.part 2>&1 \
	  || { tail -n 20 $@.part; exit 1; }
	for corner in $(VIEWS_CORNERS); do \
	  VIEWS_CORNER=$$corner VIEWS_WORK=$(VIEWS_WORK) VIEWS_LIBERTY=$(VIEWS_OUT)/lpc_func_$$corner.lib \
	    VIEWS_ARC_PORT='$(VIEWS_ARC_PORT)' VIEWS_ARC=$(VIEWS_WORK)/arc_$$corner.txt \
	    sta -no_splash -no_init -exit scripts/views_check_model.tcl >> $@.part 2>&1 \
	    || { tail -n 20 $@.part; exit 1; }; \
	done
	mv $@.part $@
	grep -h '^VIEWS ' $@

# sizes and checksums
$(VIEWS_OUT)/manifest.txt: $(addprefix $(VIEWS_OUT)/,$(VIEWS_FILES)) $(VIEWS_WORK)/check.log
	cd $(VIEWS_OUT) && { \
	  echo "# lpc revision $(subst a,A,$(VIEWS_REVISION)), views of $(VIEWS_SOURCE)"; \
	  for file in $(VIEWS_FILES); do \
	    printf '%12d  %s  %s\n' $$(stat -c %s $$file) $$(sha256sum $$file | cut -d ' ' -f 1) $$file; \
	  done; } > manifest.txt.part
	mv $@.part $@
	cat $@
endif
