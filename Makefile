# Olivaceous-LPC block build
SHELL := /bin/bash
.DELETE_ON_ERROR:

ROOT := $(CURDIR)
BUILD := build
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SRAM_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS := $(SRAM_VERILOG)/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
	$(SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(SRAM_VERILOG)/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
	$(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
CELL_MODELS := $(CELL_VERILOG)/sg13g2_stdcell.v $(CELL_VERILOG)/sg13g2_udp.v

.PHONY: picture all test ci-signoff ci-signoff-b0 ci-floorplan ci-early ci-floorplan-c0 ci-early-c0 signoff model formal xcheck model-test lint clean

all: test

PLACED := build/flow/results/ihp-sg13g2/lpc/base/3_place.odb

# landing check: RTL, bench, coverage and mutants of A0 and B0, then the flows of A0 and C0 through placement and
# their early sign-off
test: lint xcheck model-test bench-revision ci-signoff b0-lint b0-xcheck ci-signoff-b0 pins-case place ci-floorplan \
	ci-early kept-tie-case c0-pins-case c0-place ci-floorplan-c0 ci-early-c0 b0-pairing-case antenna-case

ci-signoff:
	signoff run signoff/lpc.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_ci

ci-signoff-b0: b0-rtl
	signoff run signoff/lpc_b0.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_ci_b0

ci-floorplan: place
	openroad -python -no_init -exit scripts/check_floorplan.py --odb $(PLACED)

ci-early: place
	signoff run signoff/lpc.toml --early $(PLACED) --out $(BUILD)/signoff_early

# derivative C0 through placement, on its compact outline
C0_PLACED := build/c0/flow/results/ihp-sg13g2/lpc/base/3_place.odb

ci-floorplan-c0: c0-place
	openroad -python -no_init -exit scripts/check_floorplan.py --odb $(C0_PLACED) --outline compact

ci-early-c0: c0-place
	signoff run signoff/lpc_c0.toml --early $(C0_PLACED) --out $(BUILD)/signoff_early_c0

include flow/libraries.mk
include model/model.mk
include flow/flow.mk
include flow/eco.mk
include scripts/signoff.mk
include scripts/dr_timing.mk
include eco/a1.mk
include eco/b0.mk
include flow/a1.mk
include flow/b0/b0.mk
include flow/c0/c0.mk
include scripts/localize.mk
include scripts/views.mk
include scripts/xor.mk
include scripts/latchup.mk
include scripts/a1_checks.mk
include scripts/b0_checks.mk
include scripts/c0_pins.mk
include scripts/c0_checks.mk
include scripts/clock_branches.mk
include scripts/bench_revision.mk
include scripts/power.mk
include scripts/picture.mk
include scripts/pairing.mk
include scripts/antenna.mk

# lint of the whole RTL
lint:
	verilator --lint-only -Wall --timescale 1ns/1ps --top-module lpc tb/lint.vlt \
		+define+FUNCTIONAL $(RTL) $(SRAM_MODELS) $(CELL_MODELS) 2>&1 | tee $(BUILD)/lint.log; test $${PIPESTATUS[0]} -eq 0

# four-state simulation after reset (Icarus)
xcheck: $(BUILD)/xcheck/pass

$(BUILD)/xcheck/pass: $(RTL) tb/lpc_xcheck_tb.sv
	mkdir -p $(BUILD)/xcheck
	iverilog -g2012 -DFUNCTIONAL -s lpc_xcheck_tb -o $(BUILD)/xcheck/sim \
		$(RTL) tb/lpc_xcheck_tb.sv $(SRAM_MODELS) $(CELL_MODELS)
	vvp -n $(BUILD)/xcheck/sim | tee $(BUILD)/xcheck/log
	grep -q "^XCHECK PASS" $(BUILD)/xcheck/log
	touch $@

# reference model self-test
model-test:
	python3 -m pytest -q model

clean:
	rm -rf $(BUILD)/*

# bank proof against unconstrained update streams
formal:
	mkdir -p $(BUILD)/formal
	sby -f --prefix $(BUILD)/formal/lpc_bank formal/lpc_bank.sby prove cover
