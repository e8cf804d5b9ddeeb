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
