# The metal revision with merge disable. Its sources are the base's with
# eco/merge_disable.patch applied to a copy, and it leaves out starvation priority.
METAL_DIR := build/metal
METAL_RTL := $(patsubst rtl/%,$(METAL_DIR)/rtl/%,$(RTL))

$(STAMPS)/metal.sources.sum: eco/merge_disable.patch $(RTL) FORCE
	$(write_stamp)

$(METAL_RTL) &: $(STAMPS)/metal.sources.sum
	rm -rf $(METAL_DIR)/rtl
	mkdir -p $(METAL_DIR)
	cp -r rtl $(METAL_DIR)/rtl
	patch -p1 -s -d $(METAL_DIR) < eco/merge_disable.patch

.PHONY: metal-sources
metal-sources: $(METAL_RTL)

# synthesis of the revision, with the base's script and constraints
$(STAMPS)/viu_top_metal.synth.sum: $(METAL_RTL) constraints/viu_top.sdc tools/synth.tcl FORCE
	$(write_stamp)

build/synth/viu_top_metal/netlist.v: $(STAMPS)/viu_top_metal.synth.sum
	$(call synthesize,viu_top,build/synth/viu_top_metal,$(METAL_RTL))

# The change in metal alone, on the routed base. The signals that it connects to are
# found on the base's netlist by their function, and the stage connects spare cells
# and existing cells anew without adding, moving or resizing any.
$(STAMPS)/viu_top_metal.6_final.sum: build/viu_top/6_final.odb build/viu_top/6_final.v flow/viu_top/metal.tcl \
	flow/viu_top/metal_points.py $(TOP_SCRIPTS) flow/viu_top/eco_edit.tcl flow/viu_top/pin_knots.tcl $(CLUSTER_LEF) $(CLUSTER_LIB_SLOW) $(CLUSTER_LIB_FAST) FORCE
	$(write_stamp)

build/viu_top_metal/6_final.odb: $(STAMPS)/viu_top_metal.6_final.sum | $$(CLUSTER_VIEWS)
	mkdir -p build/viu_top_metal/logs
	python3 flow/viu_top/metal_points.py build/viu_top/6_final.v build/viu_top_metal/points.tcl $(SLOW_LIBS) \
	  > build/viu_top_metal/logs/points.log 2>&1 || (tail -20 build/viu_top_metal/logs/points.log; exit 1)
	$(call place_and_route,viu_top_metal,flow/viu_top/metal.tcl,build/viu_top/6_final.odb,6_final,\
	  LEVEL=viu_top SDC_FILE=constraints/viu_top.sdc METAL_POINTS=build/viu_top_metal/points.tcl)

build/viu_top_metal/6_final.def build/viu_top_metal/6_final.v build/viu_top_metal/6_final.spef: build/viu_top_metal/6_final.odb ;

GDS_LEFS_viu_top_metal := $(GDS_LEFS_viu_top)
GDS_CELLS_viu_top_metal := $(GDS_CELLS_viu_top)
$(eval $(call gds_rule,viu_top_metal))

viu_top_metal-final: build/viu_top_metal/6_final.odb build/viu_top_metal/6_final.gds

# the patched arbiter against the model, with merge_disable switched at random, and
# the same with a model that ignores it, which must fail
METAL_ARB_SOURCES = $(METAL_DIR)/rtl/viu_pkg.sv $(METAL_DIR)/rtl/viu_bank_arbiter.sv $(REF_PKG) tests/arb_metal_tb.sv
METAL_SEEDS ?= 1 2 3

.PHONY: arb-metal-test arb-metal-fail-test metal-bench
arb-metal-test: $(MODEL_BUILD)/arb_metal/Varb_metal_tb
	for seed in $(METAL_SEEDS); do \
	  $(MODEL_BUILD)/arb_metal/Varb_metal_tb +seed=$$seed || exit 1; \
	done

arb-metal-fail-test: $(MODEL_BUILD)/arb_metal/Varb_metal_tb
	! $(MODEL_BUILD)/arb_metal/Varb_metal_tb +seed=1 +model_ignores_disable > $(MODEL_BUILD)/arb_metal/ignores.log 2>&1
	grep -E '^FAIL cycle ' $(MODEL_BUILD)/arb_metal/ignores.log | head -3

$(MODEL_BUILD)/arb_metal/Varb_metal_tb: $(METAL_ARB_SOURCES)
	mkdir -p $(MODEL_BUILD)/arb_metal
	$(VERILATOR) $(MODEL_VFLAGS) +define+VIU_MERGE_DISABLE --assert --top-module arb_metal_tb --Mdir $(MODEL_BUILD)/arb_metal $^

# every top-level bench run of the revision on its RTL
metal-bench: $(METAL_RTL)
	$(MAKE) --no-print-directory bench BENCH_BUILD=build/bench_metal BENCH_DESIGN=designs/viu_top_metal.json BENCH_RTL="$(METAL_RTL)"
