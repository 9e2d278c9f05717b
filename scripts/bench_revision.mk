# The bench on A0 RTL under a wrong revision, which must stop at its ID check

BENCH_REVISION_DIR ?= $(BUILD)/bench_revision
BENCH_REVISION_WRONG ?= 1 2
BENCH_REVISION_TEST ?= code_write
BENCH_REVISION_JOBS ?= 2
BENCH_REVISION_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

# The kit's cells are read as a library, so that only the few that the RTL places are built.
BENCH_REVISION_SOURCES = $(RTL) $(SRAM_MODELS) $(BENCH_REVISION_FILES) $(addprefix -v ,$(CELL_MODELS))

bench_revision_build = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	-DFUNCTIONAL $(1) --top-module lpc_tb --Mdir $(2) -o bench --build-jobs $(BENCH_REVISION_JOBS) \
	$(BENCH_REVISION_SOURCES) > $(2).log 2>&1

.PHONY: bench-revision bench-revision-none

bench-revision: bench-revision-none $(addprefix bench-revision-,$(BENCH_REVISION_WRONG))

# no revision at all: the bench must not compile
bench-revision-none:
	@mkdir -p $(BENCH_REVISION_DIR)
	@if $(call bench_revision_build,,$(BENCH_REVISION_DIR)/none); then \
	  echo "bench-revision: the bench compiled without LPC_REVISION"; exit 1; fi
	@message=$$(grep -m 1 "not defined: '\`LPC_REVISION'" $(BENCH_REVISION_DIR)/none.log) \
	  || { tail -n 8 $(BENCH_REVISION_DIR)/none.log; echo "bench-revision: the compile failed for another reason"; exit 1; }; \
	echo "no revision: $$message"

# The A0 RTL reads ID 4c504300, so the first error of the run must be the ID check.
bench-revision-%:
	@mkdir -p $(BENCH_REVISION_DIR)
	@$(call bench_revision_build,-DLPC_REVISION=$*,$(BENCH_REVISION_DIR)/revision_$*) \
	  || { tail -n 20 $(BENCH_REVISION_DIR)/revision_$*.log; echo "bench-revision: revision $* did not compile"; exit 1; }
	@log=$(BENCH_REVISION_DIR)/revision_$*/run.log; \
	$(BENCH_REVISION_DIR)/revision_$*/bench +test=$(BENCH_REVISION_TEST) > $$log 2>&1; \
	if grep -q '^BENCH PASS' $$log || ! grep -q '^BENCH FAIL' $$log; then \
	  tail -n 12 $$log; echo "bench-revision: run $(BENCH_REVISION_TEST) under revision $* did not fail"; exit 1; fi; \
	first=$$(grep -m 1 '^ERROR' $$log); \
	case "$$first" in \
	  *"ID reads 4c504300, expected revision $*") ;; \
	  *) echo "$$first"; echo "bench-revision: revision $* failed before or without the ID check"; exit 1;; \
	esac; \
	echo "revision $*: $$first, $$(grep '^BENCH FAIL' $$log)"
