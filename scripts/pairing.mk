# B0's pairing limits: the runs of lpc_b0_tb that must fail on B0 without eco/b0/07-pairing-limits.patch
# or without eco/b0/08-pairing-second-pass.patch, and pass with every patch

PAIRING_BUILD ?= build/pairing
PAIRING_PATCH := eco/b0/07-pairing-limits.patch
PAIRING_BEFORE_PATCHES := $(sort $(wildcard eco/b0/0[1-6]-*.patch))
PAIRING_BEFORE_DONE := $(PAIRING_BUILD)/before/rtl.done
PAIRING_BEFORE_RTL := $(patsubst build/b0/rtl/%,$(PAIRING_BUILD)/before/rtl/%,$(B0_RTL))
PAIRING_TESTS ?= lost_remote_marker backlog_lost_start
PAIRING_AFTER_TESTS ?= paced_lost_starts

# the second pass of the rules, against B0 with patches 01 to 07
SECOND_PASS_PATCH := eco/b0/08-pairing-second-pass.patch
SECOND_PASS_BEFORE_PATCHES := $(sort $(wildcard eco/b0/0[1-7]-*.patch))
SECOND_PASS_BEFORE_DONE := $(PAIRING_BUILD)/before_08/rtl.done
SECOND_PASS_BEFORE_RTL := $(patsubst build/b0/rtl/%,$(PAIRING_BUILD)/before_08/rtl/%,$(B0_RTL))
SECOND_PASS_TESTS ?= lost_one_sample_marker backlog_lost_twice mixed_lost_twice backlog_lost_start

PAIRING_JOBS ?= 4
PAIRING_RUN_SECONDS ?= 1800

# the bench of lpc_b0_tb as B0's sign-off configuration lists it
pairing_bench = $(shell python3 -c 'import tomllib; b = [b for b in tomllib.load(open("signoff/lpc_b0.toml", "rb"))["extra_bench"] if b["top"] == "lpc_b0_tb"][0]; print(" ".join($(1)))')
PAIRING_BENCH_FILES := $(call pairing_bench,b["files"])
PAIRING_BENCH_DEFINES := $(call pairing_bench,"-D" + x for x in b["defines"])

.PHONY: b0-pairing-case

# B0 in $(1) with the patches in $(2) only, applied as make b0-rtl applies the series
define pairing_rtl
test -n "$(2)"
rm -rf $(1)/rtl
mkdir -p $(1)
cp -r rtl $(1)/rtl
: > $(1)/patch.log
for patch in $(B0_BASE_PATCH) $(2); do \
  echo "apply $$patch" >> $(1)/patch.log; \
  patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(1) -i $(CURDIR)/$$patch \
    | tee -a $(1)/patch.log; test $${PIPESTATUS[0]} -eq 0 || exit 1; \
done
! grep -E -q 'offset|fuzz|FAILED|Reversed' $(1)/patch.log
touch $(1)/rtl.done
endef

$(PAIRING_BEFORE_DONE): $(wildcard rtl/*.sv) $(B0_BASE_PATCH) $(PAIRING_BEFORE_PATCHES)
	$(call pairing_rtl,$(PAIRING_BUILD)/before,$(PAIRING_BEFORE_PATCHES))

$(SECOND_PASS_BEFORE_DONE): $(wildcard rtl/*.sv) $(B0_BASE_PATCH) $(SECOND_PASS_BEFORE_PATCHES)
	$(call pairing_rtl,$(PAIRING_BUILD)/before_08,$(SECOND_PASS_BEFORE_PATCHES))

pairing_build = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	-DFUNCTIONAL $(PAIRING_BENCH_DEFINES) --top-module lpc_b0_tb --Mdir $(PAIRING_BUILD)/$(1)/obj -o bench \
	--build-jobs $(PAIRING_JOBS) $(2) $(SRAM_MODELS) $(PAIRING_BENCH_FILES) $(addprefix -v ,$(CELL_MODELS)) \
	> $(PAIRING_BUILD)/$(1)/build.log 2>&1 \
	|| { tail -n 20 $(PAIRING_BUILD)/$(1)/build.log; echo "b0-pairing-case: the $(1) bench did not build"; exit 1; }

# A run counts as failing only when the bench itself reports BENCH FAIL. A crash, a time-out or a
# log without a verdict breaks the case on every side. The runs of PAIRING_AFTER_TESTS pass on B0
# without patch 07 too, because sources at the sample rate drain their backlog before the next
# start beat, so they run with every patch only. Side before lacks patches 07 and 08, side
# before_08 lacks patch 08 alone, and side after has them all.
b0-pairing-case: $(PAIRING_BEFORE_DONE) $(SECOND_PASS_BEFORE_DONE) $(B0_RTL_DONE)
	test -f $(PAIRING_PATCH)
	test -f $(SECOND_PASS_PATCH)
	grep -q -x 'apply $(PAIRING_PATCH)' $(B0_BUILD)/patch.log
	grep -q -x 'apply $(SECOND_PASS_PATCH)' $(B0_BUILD)/patch.log
	! grep -q -F '$(PAIRING_PATCH)' $(PAIRING_BUILD)/before/patch.log
	! grep -q -F '$(SECOND_PASS_PATCH)' $(PAIRING_BUILD)/before/patch.log
	grep -q -x 'apply $(PAIRING_PATCH)' $(PAIRING_BUILD)/before_08/patch.log
	! grep -q -F '$(SECOND_PASS_PATCH)' $(PAIRING_BUILD)/before_08/patch.log
	mkdir -p $(PAIRING_BUILD)/before $(PAIRING_BUILD)/before_08 $(PAIRING_BUILD)/after
	$(call pairing_build,before,$(PAIRING_BEFORE_RTL))
	$(call pairing_build,before_08,$(SECOND_PASS_BEFORE_RTL))
	$(call pairing_build,after,$(B0_RTL))
	@status=0; \
	for runs in "before 07 $(PAIRING_TESTS)" "before_08 08 $(SECOND_PASS_TESTS)" \
	    "after all $(PAIRING_TESTS) $(PAIRING_AFTER_TESTS) $(filter-out $(PAIRING_TESTS),$(SECOND_PASS_TESTS))"; do \
	  set -- $$runs; side=$$1; patch=$$2; shift 2; \
	  expected=FAIL; test $$side = after && expected=PASS; \
	  label="without $$patch"; test $$side = after && label="with all patches"; \
	  for test in "$$@"; do \
	    log=$(PAIRING_BUILD)/$$side/$$test.log; \
	    timeout $(PAIRING_RUN_SECONDS) $(PAIRING_BUILD)/$$side/obj/bench +test=$$test > $$log 2>&1; \
	    if grep -q '^BENCH PASS' $$log; then outcome=PASS; \
	    elif grep -q '^BENCH FAIL' $$log; then outcome=FAIL; \
	    else outcome=BROKEN; fi; \
	    detail=$$(grep -m 1 '^ERROR' $$log); \
	    test $$outcome = PASS && detail=$$(grep '^FIGURE' $$log | tr '\n' ' '); \
	    echo "$$test $$label: $$outcome, expected $$expected. $$detail"; \
	    test $$outcome = $$expected || status=1; \
	  done; \
	done; \
	if [ $$status -ne 0 ]; then echo "b0-pairing-case: FAIL"; exit 1; fi; \
	echo "b0-pairing-case: PASS"
