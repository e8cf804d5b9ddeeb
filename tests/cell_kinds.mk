CELL_KINDS_CLUSTER_DEF ?= build/viu_cluster/6_final.def
CELL_KINDS_TOP_DEF ?= build/viu_top/6_final.def
CELL_KINDS_BUILD ?= build/cell_kinds

.PHONY: cell-kinds

# one level's table: $(1) level, $(2) DEF, $(3) LEFs of its hardened blocks
define cell_kinds
@CELL_KINDS_DEF=$(2) CELL_KINDS_LEFS="$(3)" openroad -no_init -no_splash -exit scripts/cell_kinds.tcl \
  > $(CELL_KINDS_BUILD)/$(1).log 2>&1 || { tail -5 $(CELL_KINDS_BUILD)/$(1).log; exit 1; }
@grep -q '^instances in the DEF' $(CELL_KINDS_BUILD)/$(1).log || { echo "no table in $(CELL_KINDS_BUILD)/$(1).log"; exit 1; }
@sed -n '/^cells of /,/^instances in the DEF/p' $(CELL_KINDS_BUILD)/$(1).log
endef

# Placed cells of each level by kind, from the final DEFs as they stand. The DEFs
# are no prerequisites, so that a saved copy is read as it is and nothing is rebuilt.
cell-kinds: scripts/cell_kinds.tcl
	@mkdir -p $(CELL_KINDS_BUILD)
	$(call cell_kinds,viu_cluster,$(CELL_KINDS_CLUSTER_DEF),)
	$(call cell_kinds,viu_top,$(CELL_KINDS_TOP_DEF),$(CLUSTER_LEF))

# Distance of each focus spare group from the registers that it serves, in the final
# DEFs as they stand (scripts/spare_focus_report.tcl)
.PHONY: spare-focus
spare-focus: scripts/spare_focus_report.tcl
	@mkdir -p $(CELL_KINDS_BUILD)
	@for level in viu_cluster viu_top; do \
	  if [ $$level = viu_top ]; then def=$(CELL_KINDS_TOP_DEF); lefs="$(CLUSTER_LEF)"; else def=$(CELL_KINDS_CLUSTER_DEF); lefs=; fi; \
	  SPARE_DEF=$$def SPARE_SETTINGS=flow/$$level/settings.tcl SPARE_LEFS="$$lefs" \
	    openroad -no_init -no_splash -exit scripts/spare_focus_report.tcl > $(CELL_KINDS_BUILD)/$$level.focus.log 2>&1 \
	    || { tail -5 $(CELL_KINDS_BUILD)/$$level.focus.log; exit 1; }; \
	  grep -q '^focus ' $(CELL_KINDS_BUILD)/$$level.focus.log || { echo "no table in $(CELL_KINDS_BUILD)/$$level.focus.log"; exit 1; }; \
	  echo "$$level:"; sed -n '/^focus /,$$p' $(CELL_KINDS_BUILD)/$$level.focus.log; \
	done
