# Strict antenna check of each revision's GDS, and the cases that show it failing
# The kit's antenna deck counts a diode or a driver for every layer once any metal joins it to the
# gate, and so passes a net whose route reaches the gate on a lower layer than the diode. The check
# derives a stricter copy at run time, in which a diode counts for a layer only once the metal up to
# that layer joins it, and judges the report with scripts/antenna_check.py. The deck runs in deep
# mode and takes over half an hour on this die.

ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_BUILD := $(BUILD)/antenna
ANTENNA_THREADS ?= 4
ANTENNA_GDS_a0 := $(BUILD)/flow/results/ihp-sg13g2/lpc/eco/6_final.gds
ANTENNA_GDS_a1 := $(BUILD)/flow/results/ihp-sg13g2/lpc/a1/6_final.gds
ANTENNA_GDS_b0 := $(BUILD)/b0/flow/results/ihp-sg13g2/lpc/eco/6_final.gds
ANTENNA_GDS_c0 := $(BUILD)/c0/flow/results/ihp-sg13g2/lpc/eco/6_final.gds
ANTENNA_CASES := bad high good

.PHONY: antenna-a0 antenna-a1 antenna-b0 antenna-c0 antenna-case own-antenna own-a1-antenna own-b0-antenna \
  own-c0-antenna

# The three edits must each take, or the copy would be the kit's deck under another name.
$(ANTENNA_BUILD)/strict.drc: $(ANTENNA_DECKS)/antenna.drc scripts/antenna.mk
	mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $< > $@.new
	grep -q "put('has_diode', 0)" $@.new
	grep -q '{ "d" => diode, var => eval(layer.to_s) }' $@.new
	grep -q "area(d) > 0.16 ? 0 : area(#{var}) / area" $@.new
	grep -q "^script_dir = '$(ANTENNA_DECKS)'" $@.new
	mv $@.new $@

# antenna_run NAME GDS
antenna_run = test -f $(2) || { echo "ANTENNA FAIL: no GDS $(2)"; exit 1; }; rm -f $(ANTENNA_BUILD)/$(1).lyrdb; \
  klayout -b -r $(abspath $(ANTENNA_BUILD))/strict.drc -rd input=$(abspath $(2)) -rd topcell=lpc \
    -rd report=$(abspath $(ANTENNA_BUILD))/$(1).lyrdb \
    -rd threads=$(ANTENNA_THREADS) > $(ANTENNA_BUILD)/$(1).log 2>&1 \
    || { tail -n 20 $(ANTENNA_BUILD)/$(1).log; echo "ANTENNA FAIL: the deck stopped on $(2)"; exit 1; }; \
  python3 scripts/antenna_check.py --report $(ANTENNA_BUILD)/$(1).lyrdb --log $(ANTENNA_BUILD)/$(1).log \
    --out $(ANTENNA_BUILD)/$(1).rpt --name $(1)

antenna-a0 antenna-a1 antenna-b0 antenna-c0: antenna-%: $(ANTENNA_BUILD)/strict.drc
	$(call antenna_run,$*,$(ANTENNA_GDS_$*))

# A gate under a large Metal2 plate alone, and with a diode that joins it only on Metal3, must
# fail; with the diode on the gate's own Metal1 it must pass (scripts/antenna_case.py).
antenna-case: $(ANTENNA_BUILD)/strict.drc
	mkdir -p $(ANTENNA_BUILD)/case
	for case in $(ANTENNA_CASES); do \
	  python3 scripts/antenna_case.py $$case $(ANTENNA_BUILD)/case/$$case.gds || exit 1; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) antenna-case-run CASE=$$case \
	      > $(ANTENNA_BUILD)/case/$$case.out 2>&1; then verdict=pass; else verdict=fail; fi; \
	  grep '^ANTENNA' $(ANTENNA_BUILD)/case/$$case.out; \
	  want=fail; test $$case = good && want=pass; \
	  test $$verdict = $$want || { echo "the strict antenna check should $$want on case $$case"; exit 1; }; \
	done
	echo "antenna cases: bad and high fail, good passes"

antenna-case-run:
	$(call antenna_run,case/$(CASE),$(ANTENNA_BUILD)/case/$(CASE).gds)

# own checks
own-antenna: antenna-a0
own-a1-antenna: antenna-a1
own-b0-antenna: antenna-b0
own-c0-antenna: antenna-c0
