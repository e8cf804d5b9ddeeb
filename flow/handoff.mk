# Hand-off views. Each revision of the top is read from its own folder of routed
# databases.
HANDOFF_REVISIONS ?= base eco metal
HANDOFF_FOLDER_base ?= build/viu_top
HANDOFF_FOLDER_eco ?= build/viu_top_eco
HANDOFF_FOLDER_metal ?= build/viu_top_metal
HANDOFF_CLUSTER ?= build/viu_cluster
HANDOFF_DIR ?= build/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift

# the sessions keep their logs under build/, as every stage does
ifeq ($(filter build/%,$(HANDOFF_DIR)),)
$(error HANDOFF_DIR must lie under build/)
endif
HANDOFF_WORK = $(HANDOFF_DIR)/work/$(1)
HANDOFF_CLUSTER_LEF = $(HANDOFF_CLUSTER)/views/viu_cluster.lef
HANDOFF_CLUSTER_LIB = $(HANDOFF_CLUSTER)/views/viu_cluster_$(1).lib

# settings of a views session ($(1) revision, $(2) corner) and of a constraints session ($(2) mode)
HANDOFF_VIEW_SETTINGS = LEVEL=viu_top SDC_FILE=$(call HANDOFF_WORK,$(1))/views.sdc VIEW_CORNER=$(2) \
  CLUSTER_LEF=$(HANDOFF_CLUSTER_LEF) CLUSTER_LIB=$(call HANDOFF_CLUSTER_LIB,$(2))
HANDOFF_SDC_SETTINGS = LEVEL=viu_top SDC_FILE=constraints/viu_top.sdc SIGNOFF_MODE=$(2) \
  CLUSTER_LEF=$(HANDOFF_CLUSTER_LEF) CLUSTER_LIB=$(call HANDOFF_CLUSTER_LIB,slow)

.PHONY: handoff pin-order pin-order-test view-arcs-check-test

# plain copies: $(1) target, $(2) source
define handoff_copy
$(1): $(2)
	mkdir -p $$(@D)
	cp $$< $$@
endef

# Views and constraints of one revision: $(1) revision. The sessions run in a folder
# of their own, where the SPEF is linked under the name that the views script reads,
# and each is redone when the content of its inputs changes, as the stages are.
define handoff_revision
$(call HANDOFF_WORK,$(1))/6_final.spef: $(HANDOFF_FOLDER_$(1))/6_final.spef
	mkdir -p $$(@D)
	ln -sf $$(abspath $$<) $$@

$(call HANDOFF_WORK,$(1))/views.sdc: constraints/viu_top.sdc
	mkdir -p $$(@D)
	grep -v set_driving_cell $$< > $$@

$(call HANDOFF_WORK,$(1))/views_%.sum: $(HANDOFF_FOLDER_$(1))/6_final.odb $(call HANDOFF_WORK,$(1))/6_final.spef \
  $(call HANDOFF_WORK,$(1))/views.sdc $(HANDOFF_CLUSTER_LEF) $(call HANDOFF_CLUSTER_LIB,%) \
  flow/viu_top/views.tcl flow/common/views.tcl flow/common/setup.tcl FORCE
	$$(write_stamp)

$(call HANDOFF_WORK,$(1))/views/viu_top_%.lib: $(call HANDOFF_WORK,$(1))/views_%.sum
	$$(call place_and_route,$(patsubst build/%,%,$(call HANDOFF_WORK,$(1))),flow/viu_top/views.tcl,$(HANDOFF_FOLDER_$(1))/6_final.odb,views_$$*,$$(call HANDOFF_VIEW_SETTINGS,$(1),$$*))

$(call HANDOFF_WORK,$(1))/views/viu_top.lef: $(call HANDOFF_WORK,$(1))/views/viu_top_slow.lib ;

$(call HANDOFF_WORK,$(1))/sdc_%.sum: $(HANDOFF_FOLDER_$(1))/6_final.odb $(call HANDOFF_WORK,$(1))/6_final.spef \
  constraints/viu_top.sdc $(HANDOFF_CLUSTER_LEF) $(call HANDOFF_CLUSTER_LIB,slow) \
  flow/viu_top/write_sdc.tcl flow/common/setup.tcl FORCE
	$$(write_stamp)

$(call HANDOFF_WORK,$(1))/views/viu_top_%.sdc: $(call HANDOFF_WORK,$(1))/sdc_%.sum
	$$(call place_and_route,$(patsubst build/%,%,$(call HANDOFF_WORK,$(1))),flow/viu_top/write_sdc.tcl,$(HANDOFF_FOLDER_$(1))/6_final.odb,sdc_$$*,$$(call HANDOFF_SDC_SETTINGS,$(1),$$*))
endef

# files of one revision: $(1) revision
HANDOFF_FILES = $(addprefix $(HANDOFF_DIR)/$(1)/viu_top,.gds .v .lef \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc)) $(HANDOFF_DIR)/$(1)/pin_order.rst

# Each revision's pin order, from its own routed DEF, must be the committed one: the
# same pins in the same order, on the same layers and places.
define handoff_pin_order
$(HANDOFF_DIR)/$(1)/pin_order.rst: $(HANDOFF_FOLDER_$(1))/6_final.def scripts/pin_order.py doc/pin_order.rst
	mkdir -p $$(@D)
	python3 scripts/pin_order.py $$< $$@.new
	grep -E '^[0-9]+ +``' $$@.new > $$@.pins
	grep -E '^[0-9]+ +``' doc/pin_order.rst | diff -q - $$@.pins \
	  || (echo "FAIL the pin order of revision $(1) differs from doc/pin_order.rst"; exit 1)
	test $$$$(wc -l < $$@.pins) -eq 890
	rm $$@.pins
	mv $$@.new $$@
endef

$(foreach revision,$(HANDOFF_REVISIONS),\
  $(eval $(call handoff_revision,$(revision)))\
  $(eval $(call handoff_pin_order,$(revision)))\
  $(eval $(call handoff_copy,$(HANDOFF_DIR)/$(revision)/viu_top.gds,$(HANDOFF_FOLDER_$(revision))/6_final.gds))\
  $(eval $(call handoff_copy,$(HANDOFF_DIR)/$(revision)/viu_top.v,$(HANDOFF_FOLDER_$(revision))/6_final.v))\
  $(eval $(call handoff_copy,$(HANDOFF_DIR)/$(revision)/viu_top.lef,$(call HANDOFF_WORK,$(revision))/views/viu_top.lef))\
  $(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call handoff_copy,$(HANDOFF_DIR)/$(revision)/viu_top_$(corner).lib,$(call HANDOFF_WORK,$(revision))/views/viu_top_$(corner).lib))\
    $(eval $(call handoff_copy,$(HANDOFF_DIR)/$(revision)/viu_top_$(corner).spef,$(HANDOFF_FOLDER_$(revision))/6_final.spef)))\
  $(foreach mode,$(HANDOFF_MODES),\
    $(eval $(call handoff_copy,$(HANDOFF_DIR)/$(revision)/viu_top_$(mode).sdc,$(call HANDOFF_WORK,$(revision))/views/viu_top_$(mode).sdc))))

# cluster abstract
HANDOFF_CLUSTER_FILES := $(HANDOFF_DIR)/viu_cluster/viu_cluster.lef $(HANDOFF_DIR)/viu_cluster/viu_cluster.gds \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/viu_cluster/viu_cluster_$(corner).lib)
$(eval $(call handoff_copy,$(HANDOFF_DIR)/viu_cluster/viu_cluster.lef,$(HANDOFF_CLUSTER_LEF)))
$(eval $(call handoff_copy,$(HANDOFF_DIR)/viu_cluster/viu_cluster.gds,$(HANDOFF_CLUSTER)/6_final.gds))
$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_copy,$(HANDOFF_DIR)/viu_cluster/viu_cluster_$(corner).lib,$(call HANDOFF_CLUSTER_LIB,$(corner)))))

# Every written timing view keeps a setup and a hold arc on each scan input, which the
# parent times in shift: 13 at the top (scan_en and scan_in[11:0]) and 3 in the cluster.
HANDOFF_TOP_LIBS = $(foreach revision,$(HANDOFF_REVISIONS),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(revision)/viu_top_$(corner).lib))
HANDOFF_CLUSTER_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/viu_cluster/viu_cluster_$(corner).lib)

handoff: $(foreach revision,$(HANDOFF_REVISIONS),$(call HANDOFF_FILES,$(revision))) $(HANDOFF_CLUSTER_FILES)
	mkdir -p $(HANDOFF_DIR)/checks
	python3 scripts/check_view_arcs.py --count 13 $(HANDOFF_TOP_LIBS) > $(HANDOFF_DIR)/checks/view_arcs_top.log 2>&1; \
	  echo "exit status $$?" >> $(HANDOFF_DIR)/checks/view_arcs_top.log
	python3 scripts/check_view_arcs.py --count 3 $(HANDOFF_CLUSTER_LIBS) > $(HANDOFF_DIR)/checks/view_arcs_cluster.log 2>&1; \
	  echo "exit status $$?" >> $(HANDOFF_DIR)/checks/view_arcs_cluster.log
	@$(call judge_logs,$(HANDOFF_DIR)/checks/view_arcs_top.log $(HANDOFF_DIR)/checks/view_arcs_cluster.log)

# The check must fail on the cluster's slow view with the setup arc of scan_in[0] removed.
view-arcs-check-test: $(CLUSTER_LIB_SLOW) scripts/check_view_arcs.py scripts/check_budget.py
	rm -rf build/view_arcs/planted
	mkdir -p build/view_arcs/planted
	perl -n -e '$$pin = 1 if /pin\("scan_in\[0\]"\)/; $$pin = 0 if /^    \}/;' \
	  -e 'if ($$pin && /^      timing\(\) \{/) { $$group = $$_; next }' \
	  -e 'if (defined $$group) { $$group .= $$_; if (/^      \}/) { if ($$group =~ /setup_rising/) { $$done = 1 } else { print $$group } undef $$group } next }' \
	  -e 'print; END { exit !$$done }' \
	  $< > build/view_arcs/planted/viu_cluster_slow.lib
	! python3 scripts/check_view_arcs.py --count 3 build/view_arcs/planted/viu_cluster_slow.lib > build/view_arcs/planted/check.log 2>&1
	grep -E '^FAIL planted/viu_cluster_slow.lib scan_in\[0\]: no setup arc$$' build/view_arcs/planted/check.log
	grep -E '^PASS planted/viu_cluster_slow.lib scan_in\[0\]: hold_rising to clk$$' build/view_arcs/planted/check.log
	grep -E '^[0-9]+ passed, [1-9][0-9]* failed$$' build/view_arcs/planted/check.log

# Pin order for the neighbors, from the base revision's routed DEF. The file is
# committed, so it is written only on request.
PIN_ORDER_DEF ?= $(HANDOFF_FOLDER_base)/6_final.def

pin-order: $(PIN_ORDER_DEF) scripts/pin_order.py
	python3 scripts/pin_order.py $< doc/pin_order.rst

# the generator must refuse a pin on the notch
pin-order-test: tests/cases/floorplan_notch_pin.def scripts/pin_order.py
	mkdir -p build/pin_order
	! python3 scripts/pin_order.py $< build/pin_order/notch_pin.rst 2> build/pin_order/notch_pin.log
	grep -E '^FAIL hsel is on the notch west edge' build/pin_order/notch_pin.log
	test ! -e build/pin_order/notch_pin.rst
