.PHONY: arb-eco-test

# the patched arbiter against the model of the revision, over several draws
ECO_ARB_SOURCES = $(ECO_DIR)/rtl/viu_pkg.sv $(ECO_DIR)/rtl/viu_bank_arbiter.sv $(REF_PKG) $(ECO_TESTS)
ECO_SEEDS ?= 1 2 3
ECO_CYCLES ?= 200000

arb-eco-test: $(MODEL_BUILD)/arb_eco/Varb_eco_tb
	for seed in $(ECO_SEEDS); do \
	  $(MODEL_BUILD)/arb_eco/Varb_eco_tb +seed=$$seed +cycles=$(ECO_CYCLES) || exit 1; \
	done

$(MODEL_BUILD)/arb_eco/Varb_eco_tb: $(ECO_ARB_SOURCES)
	mkdir -p $(MODEL_BUILD)/arb_eco
	$(VERILATOR) $(MODEL_VFLAGS) +define+VIU_STARVATION --assert --top-module arb_eco_tb --Mdir $(MODEL_BUILD)/arb_eco $^

# every top-level bench run on the revision's RTL, where no run may differ from the base
.PHONY: eco-bench
eco-bench: $(ECO_RTL)
	$(MAKE) --no-print-directory bench BENCH_BUILD=build/bench_eco BENCH_RTL="$(ECO_RTL)"
