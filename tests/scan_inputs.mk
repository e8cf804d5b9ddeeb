SCAN_INPUT_BUILD ?= build/scan_inputs

# Routed databases, whose netlists sign-off times, with the chains as the tree and the
# hold repair left them. Every top level reads the cluster's abstract.
SCAN_INPUT_DEF_viu_cluster := build/viu_cluster/6_final.def
SCAN_INPUT_DEF_viu_top := build/viu_top/6_final.def
SCAN_INPUT_DEF_viu_top_eco := build/viu_top_eco/6_final.def
SCAN_INPUT_DEF_viu_top_metal := build/viu_top_metal/6_final.def
SCAN_INPUT_LEFS_viu_top ?= $(CLUSTER_LEF)
SCAN_INPUT_LEFS_viu_top_eco ?= $(CLUSTER_LEF)
SCAN_INPUT_LEFS_viu_top_metal ?= $(CLUSTER_LEF)

.PHONY: scan-input-check scan-input-check-test

# The top's cluster pins hold only where the cluster's own check passes.
scan-input-check: viu_cluster-scan-input-check viu_top-scan-input-check

# Paths from the scan inputs of a routed level, or of SCAN_INPUT_DEF, which must end
# at scan data pins alone, so that func may leave their setup untimed.
%-scan-input-check: $$(or $$(SCAN_INPUT_DEF),$$(SCAN_INPUT_DEF_$$*)) scripts/check_scan_inputs.tcl
	mkdir -p $(SCAN_INPUT_BUILD)
	SCAN_INPUT_DEF=$< SCAN_INPUT_LEFS="$(SCAN_INPUT_LEFS_$*)" \
	  openroad -no_init -no_splash -exit scripts/check_scan_inputs.tcl > $(SCAN_INPUT_BUILD)/$*.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL) |^[0-9]+ passed, ' $(SCAN_INPUT_BUILD)/$*.log; exit $$status

# The check must fail on the cluster's placed DEF with the A pin of its first NAND2
# moved onto the net of scan_in[0].
scan-input-check-test: $(or $(SCAN_INPUT_DEF),build/viu_cluster/3_place.def) scripts/check_scan_inputs.tcl
	rm -rf $(SCAN_INPUT_BUILD)/planted
	mkdir -p $(SCAN_INPUT_BUILD)/planted
	perl -0777 -p -e '($$gate) = /^\s+- (\S+) NAND2x\S+ /m or die "no NAND2\n";' \
	  -e 's/ \( \Q$$gate\E A \)(?= |$$)//m or die "no net at A of $$gate\n";' \
	  -e 's/^(\s+- scan_in\[0\] \( PIN scan_in\[0\] \) )/$$1( $$gate A ) /m or die "no scan_in[0] net\n";' \
	  -e 'open my $$name, ">", "$(SCAN_INPUT_BUILD)/planted/gate.txt"; print $$name $$gate' \
	  $< > $(SCAN_INPUT_BUILD)/planted/viu_cluster.def
	! SCAN_INPUT_DEF=$(SCAN_INPUT_BUILD)/planted/viu_cluster.def openroad -no_init -no_splash -exit scripts/check_scan_inputs.tcl \
	  > $(SCAN_INPUT_BUILD)/planted/check.log 2>&1
	grep -F "FAIL scan_in[0]: reaches A of $$(cat $(SCAN_INPUT_BUILD)/planted/gate.txt) (NAND2" $(SCAN_INPUT_BUILD)/planted/check.log
	grep -E '^PASS scan_in\[1\]: ' $(SCAN_INPUT_BUILD)/planted/check.log
	grep -E '^[0-9]+ passed, [1-9][0-9]* failed$$' $(SCAN_INPUT_BUILD)/planted/check.log
