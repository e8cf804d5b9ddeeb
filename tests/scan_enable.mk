SCAN_ENABLE_BUILD ?= build/scan_enable

# Routed netlists, and at the top the cluster's slow view
SCAN_ENABLE_NETLIST_viu_cluster := build/viu_cluster/6_final.v
SCAN_ENABLE_NETLIST_viu_top := build/viu_top/6_final.v
SCAN_ENABLE_NETLIST_viu_top_eco := build/viu_top_eco/6_final.v
SCAN_ENABLE_NETLIST_viu_top_metal := build/viu_top_metal/6_final.v
SCAN_ENABLE_LIBS_viu_top = $(CLUSTER_LIB_SLOW)
SCAN_ENABLE_LIBS_viu_top_eco = $(CLUSTER_LIB_SLOW)
SCAN_ENABLE_LIBS_viu_top_metal = $(CLUSTER_LIB_SLOW)
scan_enable_top = $(if $(filter viu_top%,$(1)),viu_top,$(1))

.PHONY: scan-enable-check-test

# A level's constraints in shift, as sign-off reads them, must give a timed setup and hold
# path from scan_en to every SE pin, clock-gate test enable and cluster scan_en pin.
%-scan-enable-check: $$(SCAN_ENABLE_NETLIST_$$*) $$(SCAN_ENABLE_LIBS_$$*) constraints/$$(call scan_enable_top,$$*).sdc \
  scripts/check_scan_enable.tcl
	mkdir -p $(SCAN_ENABLE_BUILD)
	SCAN_ENABLE_TOP=$(call scan_enable_top,$*) SCAN_ENABLE_NETLIST=$< SCAN_ENABLE_BLOCK_LIBS="$(SCAN_ENABLE_LIBS_$*)" \
	  SCAN_ENABLE_SDC=$(or $(SCAN_ENABLE_SDC),constraints/$(call scan_enable_top,$*).sdc) \
	  sta -no_splash -exit scripts/check_scan_enable.tcl > $(SCAN_ENABLE_BUILD)/$*.log 2>&1; \
	  echo "exit status $$?" >> $(SCAN_ENABLE_BUILD)/$*.log
	@$(call judge_logs,$(SCAN_ENABLE_BUILD)/$*.log)

# The cluster's constraints with scan_en held at 1 in shift by case analysis, as they were
# before shift timed scan_en: the check must find no path.
scan-enable-check-test: $(SCAN_ENABLE_NETLIST_viu_cluster) constraints/viu_cluster.sdc scripts/check_scan_enable.tcl
	rm -rf $(SCAN_ENABLE_BUILD)/planted
	mkdir -p $(SCAN_ENABLE_BUILD)/planted
	perl -0777 -pe 's/if \{\$$mode eq "func"\} \{\n  set_case_analysis 0 \[get_ports scan_en\]\n\}/set_case_analysis [expr {\$$mode eq "shift" ? 1 : 0}] [get_ports scan_en]/ or die "no case analysis on scan_en\n"' \
	  constraints/viu_cluster.sdc > $(SCAN_ENABLE_BUILD)/planted/viu_cluster.sdc
	! $(MAKE) --no-print-directory viu_cluster-scan-enable-check SCAN_ENABLE_BUILD=$(SCAN_ENABLE_BUILD)/planted \
	  SCAN_ENABLE_SDC=$(SCAN_ENABLE_BUILD)/planted/viu_cluster.sdc > $(SCAN_ENABLE_BUILD)/planted/check.log 2>&1
	grep -E '^FAIL shift setup: scan_en reaches 0 of [0-9]+ pins' $(SCAN_ENABLE_BUILD)/planted/check.log
	grep -E '^FAIL shift hold: scan_en reaches 0 of [0-9]+ pins' $(SCAN_ENABLE_BUILD)/planted/check.log
	grep -E '^[0-9]+ passed, [1-9][0-9]* failed$$' $(SCAN_ENABLE_BUILD)/planted/check.log
