THREADS ?= 4
RTL := rtl/viu_pkg.sv $(filter-out rtl/viu_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# each level's own sources, so that a change at the top leaves the clusters built
RTL_viu_cluster := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/viu_cluster.json'))['files']))")
RTL_viu_top := $(RTL)
FLOW_COMMON := $(wildcard flow/common/*.tcl)
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
STAMPS := build/stamps
comma := ,
empty :=
space := $(empty) $(empty)

.PHONY: all ci ci-flow ci-early-viu_cluster ci-early-viu_top
.NOTINTERMEDIATE:
.DELETE_ON_ERROR:
.SECONDEXPANSION:

all: viu_cluster-views viu_cluster-final viu_top-final

include tools/tools.mk
include flow/viu_top/top.mk
-include tests/*.mk

# A stage is redone when the content of its inputs changes, not their dates. Each stage
# keeps the checksums of its scripts, settings, constraints, sources and upstream database
# in a stamp, which is rewritten only when one of them differs, and the stage depends on
# its stamp alone.
define write_stamp
	@mkdir -p $(@D)
	@sha256sum $(sort $(filter-out FORCE,$^)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $(notdir $(basename $@))"; fi
endef

.PHONY: FORCE
FORCE:

# scripts of each stage, besides the level's setup, settings and constraints
LEVEL_SCRIPTS = flow/common/setup.tcl constraints/$$*.sdc $$(wildcard flow/$$*/setup.tcl flow/$$*/settings.tcl)
STAGE_SCRIPTS_1_floorplan := flow/common/scan.tcl flow/common/pins.tcl
STAGE_SCRIPTS_3_place := flow/common/scan.tcl flow/common/report.tcl flow/common/spares.tcl
STAGE_SCRIPTS_4_cts := flow/common/clock.tcl flow/common/scan.tcl flow/common/report.tcl
STAGE_SCRIPTS_5_route := flow/common/report.tcl
STAGE_SCRIPTS_6_final := flow/common/report.tcl

# synthesis, with the cell count of the first run kept
$(STAMPS)/%.synth.sum: $$(RTL_$$*) constraints/%.sdc tools/synth.tcl FORCE
	$(write_stamp)

build/synth/%/netlist.v: $(STAMPS)/%.synth.sum
	$(call synthesize,$*)
	test -f build/synth/$*/first_cell_count.txt || cp build/synth/$*/cell_count.txt build/synth/$*/first_cell_count.txt

# layout stages, each from the database of the one before
$(STAMPS)/%.1_floorplan.sum: build/synth/%/netlist.v flow/%/floorplan.tcl flow/%/pins.tcl $(LEVEL_SCRIPTS) $(STAGE_SCRIPTS_1_floorplan) FORCE
	$(write_stamp)

$(STAMPS)/%.2_pdn.sum: build/%/1_floorplan.odb flow/%/pdn.tcl $(LEVEL_SCRIPTS) FORCE
	$(write_stamp)

$(STAMPS)/%.3_place.sum: build/%/2_pdn.odb flow/%/place.tcl $(LEVEL_SCRIPTS) $(STAGE_SCRIPTS_3_place) FORCE
	$(write_stamp)

$(STAMPS)/%.4_cts.sum: build/%/3_place.odb flow/%/cts.tcl $(LEVEL_SCRIPTS) $(STAGE_SCRIPTS_4_cts) FORCE
	$(write_stamp)

$(STAMPS)/%.5_route.sum: build/%/4_cts.odb flow/%/route.tcl $(LEVEL_SCRIPTS) $(STAGE_SCRIPTS_5_route) FORCE
	$(write_stamp)

$(STAMPS)/%.6_final.sum: build/%/5_route.odb flow/%/finish.tcl $(LEVEL_SCRIPTS) $(STAGE_SCRIPTS_6_final) FORCE
	$(write_stamp)

build/%/1_floorplan.odb: $(STAMPS)/%.1_floorplan.sum
	$(call place_and_route,$*,flow/$*/floorplan.tcl,build/synth/$*/netlist.v,1_floorplan)

build/%/2_pdn.odb: $(STAMPS)/%.2_pdn.sum
	$(call place_and_route,$*,flow/$*/pdn.tcl,build/$*/1_floorplan.odb,2_pdn)

build/%/3_place.odb: $(STAMPS)/%.3_place.sum
	$(call place_and_route,$*,flow/$*/place.tcl,build/$*/2_pdn.odb,3_place)

build/%/4_cts.odb: $(STAMPS)/%.4_cts.sum
	$(call place_and_route,$*,flow/$*/cts.tcl,build/$*/3_place.odb,4_cts)

build/%/5_route.odb: $(STAMPS)/%.5_route.sum
	$(call place_and_route,$*,flow/$*/route.tcl,build/$*/4_cts.odb,5_route)

build/%/6_final.odb: $(STAMPS)/%.6_final.sum
	$(call place_and_route,$*,flow/$*/finish.tcl,build/$*/5_route.odb,6_final)

build/%/3_place.def build/%/3_place.v: build/%/3_place.odb ;
build/%/6_final.def build/%/6_final.v build/%/6_final.spef: build/%/6_final.odb ;

# GDS from the final DEF and the cells' own layouts; the SRAM has none and stays empty
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram7_64x256.lef
GDS_CELLS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_LEFS_viu_top := build/viu_cluster/views/viu_cluster.lef
GDS_CELLS_viu_top := build/viu_cluster/6_final.gds

# One rule a level, since make takes a pattern rule only once in a chain and the top's
# GDS needs the cluster's.
define gds_rule
$(STAMPS)/$(1).gds.sum: build/$(1)/6_final.def flow/common/merge_gds.py $(GDS_LEFS) $(GDS_LEFS_$(1)) $(GDS_CELLS) $(GDS_CELLS_$(1)) FORCE
	$$(write_stamp)

build/$(1)/6_final.gds: $(STAMPS)/$(1).gds.sum
	klayout -zz -r flow/common/merge_gds.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd design=build/$(1)/6_final.def -rd output=$$@ \
	  -rd lefs=$(subst $(space),$(comma),$(strip $(GDS_LEFS) $(GDS_LEFS_$(1)))) \
	  -rd cells=$(subst $(space),$(comma),$(strip $(GDS_CELLS) $(GDS_CELLS_$(1)))) > build/$(1)/logs/gds.log 2>&1
endef

$(foreach level,viu_cluster viu_top,$(eval $(call gds_rule,$(level))))

include eco/eco.mk eco/eco_tests.mk
include eco/metal.mk
include flow/handoff.mk

# timing views of a hardened level, one session a corner, from constraints without drivers
build/%/views/views.sdc: constraints/%.sdc
	mkdir -p $(@D)
	grep -v set_driving_cell $< > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/viu_cluster.views_%.sum: build/viu_cluster/6_final.odb build/viu_cluster/views/views.sdc flow/common/views.tcl flow/common/setup.tcl $(wildcard flow/viu_cluster/setup.tcl flow/viu_cluster/settings.tcl) FORCE
	$(write_stamp)

build/viu_cluster/views/viu_cluster_%.lib: $(STAMPS)/viu_cluster.views_%.sum
	$(call place_and_route,viu_cluster,flow/common/views.tcl,build/viu_cluster/6_final.odb,views_$*,SDC_FILE=build/viu_cluster/views/views.sdc VIEW_CORNER=$*)

build/viu_cluster/views/viu_cluster.lef: build/viu_cluster/views/viu_cluster_slow.lib ;

CLUSTER_VIEWS := build/viu_cluster/views/viu_cluster.lef \
	$(foreach corner,slow typical fast,build/viu_cluster/views/viu_cluster_$(corner).lib)

%-synth: build/synth/%/netlist.v ;
%-floorplan: build/%/1_floorplan.odb ;
%-pdn: build/%/2_pdn.odb ;
%-place: build/%/3_place.odb ;
%-cts: build/%/4_cts.odb ;
%-route: build/%/5_route.odb ;
%-final: build/%/6_final.odb build/%/6_final.gds ;
viu_cluster-views: $(CLUSTER_VIEWS) ;

# placed-design checks in each mode, and equivalence of the placed netlist with the RTL
build/%/checks.ok: build/%/3_place.odb flow/common/checks.tcl $(LEVEL_SCRIPTS)
	$(call place_and_route,$*,flow/common/checks.tcl,$<,checks_func,SIGNOFF_MODE=func)
	$(call place_and_route,$*,flow/common/checks.tcl,$<,checks_shift,SIGNOFF_MODE=shift)
	touch $@

build/%/equivalence.ok: build/%/3_place.v build/synth/%/netlist.v tools/equiv_%.yaml
	$(call equivalence,$*,$<,build/synth/$*)
	touch $@

ci-flow: build/viu_cluster/checks.ok build/viu_cluster/equivalence.ok

# constraints of each level held to its limits before routing, the top with the cluster's views
ci-early-viu_cluster: build/viu_cluster/3_place.def
	signoff run signoff/viu_cluster.toml --early $< -j $(THREADS) --out build/ci/early/viu_cluster

ci-early-viu_top: build/synth/viu_top/netlist.v $(CLUSTER_VIEWS)
	signoff run signoff/viu_top.toml --early $< -j $(THREADS) --out build/ci/early/viu_top

# sign-off checks that need only the sources, both levels side by side
CI_CHECKS := lock,design,bench,coverage,mutants

ci-signoff-%:
	signoff run signoff/$*.toml --only $(CI_CHECKS) -j $(THREADS) --out build/ci/signoff/$*

# the revision with starvation priority, on the patched copy of the sources
ci-signoff-viu_top_eco: eco-sources
	signoff run signoff/viu_top_eco.toml --only lock,design,bench -j $(THREADS) --out build/ci/signoff/viu_top_eco

# the metal revision, likewise
ci-signoff-viu_top_metal: metal-sources
	signoff run signoff/viu_top_metal.toml --only lock,design,bench -j $(THREADS) --out build/ci/signoff/viu_top_metal

ci-signoff:
	$(MAKE) --no-print-directory -j 4 ci-signoff-viu_top ci-signoff-viu_cluster ci-signoff-viu_top_eco ci-signoff-viu_top_metal

# Every step runs even after one has failed, so that a landing shows all its faults.
CI_STEPS := ci-signoff \
	model-test arb-test arb-model-eco-test arb-eco-test arb-rule-compare-test arb-rule-compare-fail-test fp-units-test \
	arb-metal-test arb-metal-fail-test \
	ci-flow ci-early-viu_cluster ci-early-viu_top \
	viu_cluster-floorplan-check floorplan-check-test viu_cluster-pin-check pin-check-test pin-order-test clock-gate-check \
	viu_cluster-scan-input-check scan-input-check-test viu_cluster-budget-check budget-check-test timer-model-test \
	viu_cluster-scan-enable-check scan-enable-check-test view-arcs-check-test

ci:
	@mkdir -p build/ci; passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step > build/ci/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); echo "pass  $$step ($$(( $$(date +%s) - start )) s)"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL  $$step ($$(( $$(date +%s) - start )) s), build/ci/$$step.log:"; \
	    tail -n 20 build/ci/$$step.log | sed 's/^/    /'; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean-%:
	rm -rf build/$* build/synth/$*

# Every level from a clean checkout to GDS, then the sign-off runs and the project's own
# checks, each of them run whatever the others gave. The cluster's run comes first, beside
# the top's flow, since every top run's levels check reads its report; then the base and the
# two revisions, which start from the base's routed database, run side by side.
.PHONY: signoff signoff-cluster signoff-base signoff-eco signoff-metal
signoff:
	status=0; \
	$(MAKE) --no-print-directory -k -j 2 signoff-cluster viu_top-final || status=1; \
	$(MAKE) --no-print-directory -k -j 3 signoff-base signoff-eco signoff-metal || status=1; \
	exit $$status

# SIGNOFF_FLAGS=--release applies the release bars to each run; SIGNOFF_JOBS sets each
# run's parallel jobs apart from the flow's THREADS
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= $(THREADS)

signoff-cluster: viu_cluster-views viu_cluster-final
	signoff run signoff/viu_cluster.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-base: viu_top-final
	status=0; \
	signoff run signoff/viu_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	exit $$status

signoff-eco: viu_top_eco-final
	status=0; \
	signoff run signoff/viu_top_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -k own-checks-eco arb-eco-test || status=1; \
	exit $$status

signoff-metal: viu_top_metal-final metal-sources build/synth/viu_top_metal/netlist.v
	status=0; \
	signoff run signoff/viu_top_metal.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -k own-checks-metal || status=1; \
	exit $$status

# layout picture of a level's final DEF, for the run records
%-picture: build/%/6_final.def
	mkdir -p build/$*/pictures
	LAYOUT_DEF=$< PICTURE=build/$*/pictures/layout.png PICTURE_WIDTH=480 \
	  BLOCK_LEFS="$(if $(filter viu_top%,$*),build/viu_cluster/views/viu_cluster.lef)" QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/common/picture.tcl > build/$*/logs/picture.log 2>&1
