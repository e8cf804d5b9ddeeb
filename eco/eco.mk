# The revision with starvation priority. Its sources are the base's with
# eco/starvation.patch applied to a copy, and its layout is an ECO on the base
# revision's routed database, so the base's sources, scripts and databases stay.
ECO_DIR := build/eco
ECO_RTL := $(patsubst rtl/%,$(ECO_DIR)/rtl/%,$(RTL))
ECO_TESTS := $(ECO_DIR)/tests/arb_eco_tb.sv

$(STAMPS)/eco.sources.sum: eco/starvation.patch $(RTL) FORCE
	$(write_stamp)

$(ECO_RTL) $(ECO_TESTS) &: $(STAMPS)/eco.sources.sum
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tests
	mkdir -p $(ECO_DIR)/tests
	cp -r rtl $(ECO_DIR)/rtl
	patch -p1 -s -d $(ECO_DIR) < eco/starvation.patch

.PHONY: eco-sources
eco-sources: $(ECO_RTL) $(ECO_TESTS)

# synthesis of the revision, with the base's script and constraints and the loop's budget
$(STAMPS)/viu_top_eco.synth.sum: $(ECO_RTL) constraints/viu_top.sdc constraints/viu_top_loop.sdc tools/synth.tcl FORCE
	$(write_stamp)

build/synth/viu_top_eco/netlist.v: export SYNTH_SDC := constraints/viu_top_loop.sdc
build/synth/viu_top_eco/netlist.v: $(STAMPS)/viu_top_eco.synth.sum
	$(call synthesize,viu_top,build/synth/viu_top_eco,$(ECO_RTL))

# The synthesized netlist given the base's scan flops and chains, so that it differs
# from the routed base only in the arbiter's new logic.
ECO_SETTINGS := LEVEL=viu_top SDC_FILE=constraints/viu_top.sdc SCAN_MAP=build/viu_top_eco/scan_map.txt
TOP_SCRIPTS := flow/common/setup.tcl flow/common/scan.tcl flow/common/report.tcl constraints/viu_top.sdc \
	flow/viu_top/setup.tcl flow/viu_top/settings.tcl flow/viu_top/chains.tcl

$(STAMPS)/viu_top_eco.netlist.sum: build/viu_top/6_final.odb build/synth/viu_top_eco/netlist.v \
	flow/viu_top/eco_scan_map.tcl flow/viu_top/eco_netlist.tcl $(TOP_SCRIPTS) $(CLUSTER_LEF) $(CLUSTER_LIB_SLOW) FORCE
	$(write_stamp)

build/viu_top_eco/eco_netlist.v: $(STAMPS)/viu_top_eco.netlist.sum
	$(call place_and_route,viu_top_eco,flow/viu_top/eco_scan_map.tcl,build/viu_top/6_final.odb,scan_map,$(ECO_SETTINGS))
	$(call place_and_route,viu_top_eco,flow/viu_top/eco_netlist.tcl,build/synth/viu_top_eco/netlist.v,eco_netlist,$(ECO_SETTINGS) ECO_TARGET=$@)

# the ECO stage on the routed base
$(STAMPS)/viu_top_eco.6_final.sum: build/viu_top/6_final.odb build/viu_top_eco/eco_netlist.v flow/viu_top/eco.tcl \
	$(TOP_SCRIPTS) flow/viu_top/eco_edit.tcl flow/viu_top/pin_knots.tcl $(CLUSTER_LEF) $(CLUSTER_LIB_SLOW) $(CLUSTER_LIB_FAST) FORCE
	$(write_stamp)

# The cluster's databases must come out of the stage as they went in.
CLUSTER_DATABASES = build/viu_cluster/6_final.gds build/viu_cluster/6_final.v $(CLUSTER_VIEWS)

build/viu_top_eco/6_final.odb: $(STAMPS)/viu_top_eco.6_final.sum | $$(CLUSTER_VIEWS)
	mkdir -p build/viu_top_eco
	sha256sum $(CLUSTER_DATABASES) > build/viu_top_eco/cluster_before.sum
	$(call place_and_route,viu_top_eco,flow/viu_top/eco.tcl,build/viu_top/6_final.odb,6_final,$(ECO_SETTINGS) ECO_NETLIST=build/viu_top_eco/eco_netlist.v)
	sha256sum $(CLUSTER_DATABASES) > build/viu_top_eco/cluster_after.sum
	cmp build/viu_top_eco/cluster_before.sum build/viu_top_eco/cluster_after.sum

# the same cluster as the base
GDS_LEFS_viu_top_eco := $(GDS_LEFS_viu_top)
GDS_CELLS_viu_top_eco := $(GDS_CELLS_viu_top)
$(eval $(call gds_rule,viu_top_eco))

viu_top_eco-final: build/viu_top_eco/6_final.odb build/viu_top_eco/6_final.gds
