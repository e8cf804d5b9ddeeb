MODEL_BUILD ?= build/model
REF_PKG ?= tb/viu_ref_pkg.sv
VERILATOR ?= verilator
MODEL_VFLAGS ?= --binary --timing -j 4 -Wno-fatal -MAKEFLAGS OPT_SLOW=-O2

.PHONY: model-test model-vectors

model-test: $(MODEL_BUILD)/fp/Vfp_model_tb
	$(MODEL_BUILD)/fp/Vfp_model_tb +cases=tests/cases

$(MODEL_BUILD)/fp/Vfp_model_tb: $(REF_PKG) tests/fp_model_tb.sv
	mkdir -p $(MODEL_BUILD)/fp
	$(VERILATOR) $(MODEL_VFLAGS) --top-module fp_model_tb --Mdir $(MODEL_BUILD)/fp $^

model-vectors:
	python3 tests/gen_fp_vectors.py

.PHONY: arb-test

ARB_RTL ?= rtl/viu_bank_arbiter.sv
ARB_SOURCES = rtl/viu_pkg.sv $(ARB_RTL) $(REF_PKG) tests/arb_tb.sv

arb-test: $(MODEL_BUILD)/arb/Varb_tb
	$(MODEL_BUILD)/arb/Varb_tb

$(MODEL_BUILD)/arb/Varb_tb: $(ARB_SOURCES)
	mkdir -p $(MODEL_BUILD)/arb
	$(VERILATOR) $(MODEL_VFLAGS) --assert --top-module arb_tb --Mdir $(MODEL_BUILD)/arb $^

.PHONY: arb-model-eco-test

arb-model-eco-test: $(MODEL_BUILD)/arb_model_eco/Varb_model_eco_tb
	$(MODEL_BUILD)/arb_model_eco/Varb_model_eco_tb

$(MODEL_BUILD)/arb_model_eco/Varb_model_eco_tb: $(REF_PKG) tests/arb_model_eco_tb.sv
	mkdir -p $(MODEL_BUILD)/arb_model_eco
	$(VERILATOR) $(MODEL_VFLAGS) +define+VIU_STARVATION --assert --top-module arb_model_eco_tb --Mdir $(MODEL_BUILD)/arb_model_eco $^

.PHONY: arb-rule-compare-test arb-rule-compare-fail-test

# Both arbitration rules in one testbench. The second copy of the reference package
# is renamed and compiled with the define, so the base copy keeps the base rule.
ARB_COMPARE_BUILD = $(MODEL_BUILD)/arb_rule_compare

arb-rule-compare-test: $(ARB_COMPARE_BUILD)/Varb_rule_compare_tb
	$(ARB_COMPARE_BUILD)/Varb_rule_compare_tb

# a cluster that asks again straight after its grant must make the rules differ
arb-rule-compare-fail-test: $(ARB_COMPARE_BUILD)/Varb_rule_compare_tb
	! $(ARB_COMPARE_BUILD)/Varb_rule_compare_tb +request_after_grant > $(ARB_COMPARE_BUILD)/fail.log 2>&1
	grep -E '^FAIL first difference in the search, req_grant, ' $(ARB_COMPARE_BUILD)/fail.log
	grep -E '^FAIL first difference in the random run, ' $(ARB_COMPARE_BUILD)/fail.log
	grep -E '^arbiter rules compared: FAIL$$' $(ARB_COMPARE_BUILD)/fail.log

$(ARB_COMPARE_BUILD)/viu_ref_eco_pkg.sv: $(REF_PKG)
	mkdir -p $(@D)
	{ echo '`define VIU_STARVATION'; sed 's/^package viu_ref_pkg;/package viu_ref_eco_pkg;/' $<; echo '`undef VIU_STARVATION'; } > $@.tmp
	grep -q '^package viu_ref_eco_pkg;' $@.tmp
	mv $@.tmp $@

$(ARB_COMPARE_BUILD)/Varb_rule_compare_tb: $(REF_PKG) $(ARB_COMPARE_BUILD)/viu_ref_eco_pkg.sv tests/arb_rule_compare_tb.sv
	mkdir -p $(ARB_COMPARE_BUILD)
	$(VERILATOR) $(MODEL_VFLAGS) --assert --top-module arb_rule_compare_tb --Mdir $(ARB_COMPARE_BUILD) $^
