include tools/own_checks.mk

OWN_BUILD ?= build/own_checks
OWN_SIM_SECONDS ?= 1800
OWN_TIMING_SECONDS ?= 1800

.PHONY: own-checks own-checks-eco own-checks-metal own-checks-test clock-gate-check clock-gate-check-test scan-check-test xprop-check-test timing-check-test target-check-test loop-check-test

own-checks: viu_cluster-scan-check viu_top-scan-check rtl-xprop-check viu_top-xprop-check \
	viu_top-timing-check viu_top-target-check viu_cluster-floorplan-check viu_top-floorplan-check \
	clock-gate-check viu_cluster-scan-input-check viu_top-scan-input-check viu_cluster-budget-check \
	viu_cluster-scan-enable-check viu_top-scan-enable-check

# the revision with starvation priority, on its own netlist and parasitics, and its RTL
# against the base's at the ports of viu_top
own-checks-eco: viu_top_eco-scan-check eco_rtl-xprop-check viu_top_eco-xprop-check \
	viu_top_eco-timing-check viu_top_eco-target-check revision-compare-test viu_top_eco-scan-input-check \
	viu_top_eco-scan-enable-check

# the metal revision with merge disable, likewise
own-checks-metal: viu_top_metal-scan-check metal_rtl-xprop-check viu_top_metal-xprop-check \
	viu_top_metal-timing-check viu_top_metal-target-check viu_top_metal-scan-input-check \
	viu_top_metal-scan-enable-check

own-checks-test: scan-check-test xprop-check-test timing-check-test target-check-test clock-gate-check-test revision-compare-fail-test \
	hub-check-test scan-input-check-test budget-check-test loop-check-test scan-enable-check-test view-arcs-check-test

# top module of each level that the checks name, where it differs from the level
OWN_TOP_viu_top_eco := viu_top
OWN_TOP_viu_top_metal := viu_top
own_top = $(or $(OWN_TOP_$(1)),$(1))

# Items of one or more logs and their total. A log without its summary line,
# from a crash or a time-out, counts as a failure, and so does a tool that
# fails after a clean summary (an assertion in the design, say).
define judge_logs
passed=0; failed=0; \
for log in $(1); do \
  grep -E '^(PASS|FAIL) ' $$log; \
  summary=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $$log | tail -n 1); \
  status=$$(sed -n 's/^exit status //p' $$log | tail -n 1); \
  if [ -z "$$summary" ]; then \
    echo "FAIL $$log ends without a summary, exit status $${status:-unknown}"; failed=$$((failed + 1)); \
  else \
    set -- $$summary; passed=$$((passed + $$1)); failed=$$((failed + $$3)); \
    if [ "$$3" -eq 0 ] && [ "$${status:-0}" != 0 ]; then \
      echo "FAIL $$log: exit status $$status after a clean summary"; failed=$$((failed + 1)); \
    fi; \
  fi; \
done; \
echo "$$passed passed, $$failed failed"; test $$failed -eq 0
endef

# final netlists of each level, the cluster's linked into the top
FINAL_NETLISTS_viu_cluster := build/viu_cluster/6_final.v
FINAL_NETLISTS_viu_top := build/viu_top/6_final.v build/viu_cluster/6_final.v
FINAL_NETLISTS_viu_top_eco := build/viu_top_eco/6_final.v build/viu_cluster/6_final.v
FINAL_NETLISTS_viu_top_metal := build/viu_top_metal/6_final.v build/viu_cluster/6_final.v

# The kit's cell models are RVT alone, and every threshold shares their function,
# so netlists are simulated as copies with every cell renamed to RVT.
KIT_MODELS := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)) $(PLATFORM_DIR)/verilog/stdcell/empty.v

define rvt_copy
sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(1) > $(2)
endef

# scan shift through every chain of a level's final netlist
SCAN_DEFINES_viu_top := SCAN_TOP
SCAN_DEFINES_viu_top_eco := SCAN_TOP
SCAN_DEFINES_viu_top_metal := SCAN_TOP

%-scan-check: $$(FINAL_NETLISTS_$$*) scripts/scan_chains.tcl scripts/read_netlist.tcl tests/scan_shift_tb.sv
	rm -rf $(OWN_BUILD)/scan/$*
	mkdir -p $(OWN_BUILD)/scan/$*
	tclsh scripts/scan_chains.tcl $(call own_top,$*) $(OWN_BUILD)/scan/$* $(FINAL_NETLISTS_$*) > $(OWN_BUILD)/scan/$*/trace.log 2>&1; \
	  echo "exit status $$?" >> $(OWN_BUILD)/scan/$*/trace.log
	@$(call judge_logs,$(OWN_BUILD)/scan/$*/trace.log)
	$(call rvt_copy,$(FINAL_NETLISTS_$*),$(OWN_BUILD)/scan/$*/netlist.v)
	printf '%s\n' $(KIT_MODELS) models/fakeram7_64x256.sv $(OWN_BUILD)/scan/$*/netlist.v tests/scan_shift_tb.sv \
	  > $(OWN_BUILD)/scan/$*/files.f
	cat $(OWN_BUILD)/scan/$*/chains.f >> $(OWN_BUILD)/scan/$*/files.f
	$(call simulate_netlist,$(OWN_BUILD)/scan/$*/files.f,scan_shift_tb,$(OWN_BUILD)/scan/$*/shift.log,$(SCAN_DEFINES_$*)); \
	  echo "exit status $$?" >> $(OWN_BUILD)/scan/$*/shift.log
	@$(call judge_logs,$(OWN_BUILD)/scan/$*/shift.log)

# One flop of the cluster loses its scan enable, which the trace does not see and
# the shift must: the first scan flop of the netlist gets SE tied low.
scan-check-test: build/viu_cluster/6_final.v
	rm -rf $(OWN_BUILD)/planted/scan
	mkdir -p $(OWN_BUILD)/planted/scan
	perl -pe '$$flop = 1 if !$$done && /^\s*SDF/; if ($$flop && s/\.SE\([^()]*\)/.SE(1\x27b0)/) { $$flop = 0; $$done = 1 } END { exit !$$done }' \
	  $< > $(OWN_BUILD)/planted/scan/viu_cluster.v
	! $(MAKE) --no-print-directory viu_cluster-scan-check OWN_BUILD=$(OWN_BUILD)/planted/scan \
	  FINAL_NETLISTS_viu_cluster=$(OWN_BUILD)/planted/scan/viu_cluster.v > $(OWN_BUILD)/planted/scan/check.log 2>&1
	grep -E '^[0-9]+ passed, 0 failed$$' $(OWN_BUILD)/planted/scan/scan/viu_cluster/trace.log
	grep -E '^FAIL chain [0-9]+: ' $(OWN_BUILD)/planted/scan/check.log
	grep -E '^[0-9]+ passed, [1-9][0-9]* failed$$' $(OWN_BUILD)/planted/scan/check.log

# Four-state run of the top from an unknown start: on the RTL, on the RTL with the
# cluster's final netlist, and on both final netlists.
XPROP_RTL = $(RTL) models/ICGx1_ASAP7_75t_R.sv models/fakeram7_64x256.sv
XPROP_NETLISTS_rtl :=
XPROP_NETLISTS_viu_cluster := $(FINAL_NETLISTS_viu_cluster)
XPROP_NETLISTS_viu_top := $(FINAL_NETLISTS_viu_top)
XPROP_NETLISTS_eco_rtl :=
XPROP_NETLISTS_viu_top_eco := $(FINAL_NETLISTS_viu_top_eco)
XPROP_NETLISTS_metal_rtl :=
XPROP_NETLISTS_viu_top_metal := $(FINAL_NETLISTS_viu_top_metal)
XPROP_FILES_rtl = $(XPROP_RTL)
XPROP_FILES_viu_cluster = $(KIT_MODELS) $(filter-out rtl/viu_cluster.sv,$(RTL)) models/fakeram7_64x256.sv \
	$(OWN_BUILD)/xprop/viu_cluster/netlist.v
XPROP_FILES_viu_top = $(KIT_MODELS) models/fakeram7_64x256.sv $(OWN_BUILD)/xprop/viu_top/netlist.v
XPROP_FILES_eco_rtl = $(ECO_RTL) models/ICGx1_ASAP7_75t_R.sv models/fakeram7_64x256.sv
XPROP_FILES_viu_top_eco = $(KIT_MODELS) models/fakeram7_64x256.sv $(OWN_BUILD)/xprop/viu_top_eco/netlist.v
XPROP_FILES_metal_rtl = $(METAL_RTL) models/ICGx1_ASAP7_75t_R.sv models/fakeram7_64x256.sv
XPROP_FILES_viu_top_metal = $(KIT_MODELS) models/fakeram7_64x256.sv $(OWN_BUILD)/xprop/viu_top_metal/netlist.v

%-xprop-check: $$(XPROP_NETLISTS_$$*) $$(XPROP_RTL) $$(if $$(filter eco_rtl,$$*),$$(ECO_RTL)) $$(if $$(filter metal_rtl,$$*),$$(METAL_RTL)) tests/xprop_tb.sv
	rm -rf $(OWN_BUILD)/xprop/$*
	mkdir -p $(OWN_BUILD)/xprop/$*
	$(if $(XPROP_NETLISTS_$*),$(call rvt_copy,$(XPROP_NETLISTS_$*),$(OWN_BUILD)/xprop/$*/netlist.v))
	printf '%s\n' $(XPROP_FILES_$*) tests/xprop_tb.sv > $(OWN_BUILD)/xprop/$*/files.f
	$(call simulate_$(if $(XPROP_NETLISTS_$*),netlist,rtl),$(OWN_BUILD)/xprop/$*/files.f,xprop_tb,$(OWN_BUILD)/xprop/$*/run.log); \
	  echo "exit status $$?" >> $(OWN_BUILD)/xprop/$*/run.log
	@$(call judge_logs,$(OWN_BUILD)/xprop/$*/run.log)

# The top's units lose the last stage of the reset pipeline, so their outputs
# stay unknown.
xprop-check-test: rtl/viu_reset_pipe.sv
	rm -rf $(OWN_BUILD)/planted/xprop
	mkdir -p $(OWN_BUILD)/planted/xprop
	perl -pe 's/top_rst_n_q <= cluster_rst_n_q;/top_rst_n_q <= 1\x27b1;/ and $$done = 1; END { exit !$$done }' \
	  $< > $(OWN_BUILD)/planted/xprop/viu_reset_pipe.sv
	! $(MAKE) --no-print-directory rtl-xprop-check OWN_BUILD=$(OWN_BUILD)/planted/xprop \
	  RTL="$(filter-out $<,$(RTL)) $(OWN_BUILD)/planted/xprop/viu_reset_pipe.sv" > $(OWN_BUILD)/planted/xprop/check.log 2>&1
	grep -E '^FAIL quad_ready: ' $(OWN_BUILD)/planted/xprop/check.log
	grep -E '^[0-9]+ passed, [1-9][0-9]* failed$$' $(OWN_BUILD)/planted/xprop/check.log

# Flat timing of a level, one session for each mode and corner, with the netlists
# and parasitics of each level's sign-off run, or of the flow with TIMING_FROM=flow.
# ASAP7 has one set of extraction rules, so the flow's one SPEF serves both corners.
TIMING_FROM ?= signoff
SIGNOFF_OUT_viu_cluster := build/signoff/viu_cluster
SIGNOFF_OUT_viu_top := build/signoff/viu_top-base
SIGNOFF_OUT_viu_top_eco := build/signoff/viu_top-eco
SIGNOFF_OUT_viu_top_metal := build/signoff/viu_top-metal
CORNER_TAG_slow := SS
CORNER_TAG_fast := FF
timing_netlist = $(if $(filter flow,$(TIMING_FROM)),build/$(1)/6_final.v,$(SIGNOFF_OUT_$(1))/layout/final.v)
timing_spef = $(if $(filter flow,$(TIMING_FROM)),build/$(1)/6_final.spef,$(SIGNOFF_OUT_$(1))/parasitics/$(CORNER_TAG_$(2)).spef)
TIMING_NETLISTS_viu_cluster = $(call timing_netlist,viu_cluster)
TIMING_NETLISTS_viu_top = $(call timing_netlist,viu_top) $(TIMING_NETLISTS_viu_cluster)
TIMING_NETLISTS_viu_top_eco = $(call timing_netlist,viu_top_eco) $(TIMING_NETLISTS_viu_cluster)
TIMING_NETLISTS_viu_top_metal = $(call timing_netlist,viu_top_metal) $(TIMING_NETLISTS_viu_cluster)
timing_blocks = $(if $(filter viu_top%,$(1)),viu_cluster $(call timing_spef,viu_cluster,$(2)))

# targets of the specification
SKEW_LIMIT_PS := 100
LOOP_SKEW_LIMIT_PS := 30
LOOP_SLACK_PS := 100
LOOP_SLACK_PS_viu_top_eco := 0
LOOP_SLACK_PS_viu_top_metal := 0

define timing_session
$(call time_session,scripts/flat_timing.tcl,$(OWN_BUILD)/timing/$(1)/$(2)_$(3).log,\
  TIMING_TOP=$(call own_top,$(1)) TIMING_MODE=$(2) TIMING_CORNER=$(3) TIMING_SDC=$(or $(TIMING_SDC_FILE),constraints/$(call own_top,$(1)).sdc) \
  TIMING_NETLISTS="$(TIMING_NETLISTS_$(1))" TIMING_SPEF=$(call timing_spef,$(1),$(3)) \
  TIMING_BLOCKS="$(call timing_blocks,$(1),$(3))" TIMING_SKEW_LIMIT=$(SKEW_LIMIT_PS) \
  TIMING_LOOP_SKEW_LIMIT=$(LOOP_SKEW_LIMIT_PS) TIMING_LOOP_SLACK=$(or $(LOOP_SLACK_PS_$(1)),$(LOOP_SLACK_PS))); \
  echo "exit status $$?" >> $(OWN_BUILD)/timing/$(1)/$(2)_$(3).log
endef

%-timing-check: scripts/flat_timing.tcl constraints/$$(call own_top,$$*).sdc
	rm -rf $(OWN_BUILD)/timing/$*
	mkdir -p $(OWN_BUILD)/timing/$*
	@echo "timing sessions of $* in func and shift, slow and fast, logs in $(OWN_BUILD)/timing/$*"
	@$(foreach mode,func shift,$(foreach corner,slow fast,$(call timing_session,$*,$(mode),$(corner));))
	@$(call judge_logs,$(foreach mode,func shift,$(foreach corner,slow fast,$(OWN_BUILD)/timing/$*/$(mode)_$(corner).log)))

# One flop of the cluster is clocked straight from the clock port, ahead of the
# tree by its whole insertion delay.
timing-check-test: $(TIMING_NETLISTS_viu_cluster)
	rm -rf $(OWN_BUILD)/planted/timing
	mkdir -p $(OWN_BUILD)/planted/timing
	perl -pe '$$flop = 1 if !$$done && /^\s*SDF/; if ($$flop && s/\.CLK\([^()]*\)/.CLK(clk)/) { $$flop = 0; $$done = 1 } END { exit !$$done }' \
	  $< > $(OWN_BUILD)/planted/timing/viu_cluster.v
	! $(MAKE) --no-print-directory viu_cluster-timing-check OWN_BUILD=$(OWN_BUILD)/planted/timing \
	  TIMING_NETLISTS_viu_cluster=$(OWN_BUILD)/planted/timing/viu_cluster.v > $(OWN_BUILD)/planted/timing/check.log 2>&1
	grep -E '^FAIL skew clk slow: ' $(OWN_BUILD)/planted/timing/check.log
	grep -E '^[0-9]+ passed, [1-9][0-9]* failed$$' $(OWN_BUILD)/planted/timing/check.log

# Only cluster 0's path to its own grant misses the loop's 100 ps: the constraints gain a
# maximum delay on that path alone, set from its slack in a plain run so that it keeps
# about 50 ps, which passes setup. The check must fail on the loop alone and name the pair.
loop-check-test: $(TIMING_NETLISTS_viu_top) scripts/flat_timing.tcl constraints/viu_top.sdc
	rm -rf $(OWN_BUILD)/planted/loop
	mkdir -p $(OWN_BUILD)/planted/loop
	$(MAKE) --no-print-directory viu_top-timing-check OWN_BUILD=$(OWN_BUILD)/planted/loop/plain > $(OWN_BUILD)/planted/loop/plain.log 2>&1
	awk '/^loop slow: u_cluster0 to u_cluster0, slack / { slack = $$7 + 0; found = 1 } \
	  END { if (!found) exit 1; printf "%.0f\n", 1000 - slack + 50 }' \
	  $(OWN_BUILD)/planted/loop/plain/timing/viu_top/func_slow.log > $(OWN_BUILD)/planted/loop/max_delay.txt
	(cat constraints/viu_top.sdc; \
	  echo 'if {$$mode eq "func"} {'; \
	  echo "  set_max_delay $$(cat $(OWN_BUILD)/planted/loop/max_delay.txt) -through [get_pins {u_cluster0/req_valid u_cluster0/req_addr[*] u_cluster0/req_final}] -through [get_pins u_cluster0/req_grant]"; \
	  echo '}') > $(OWN_BUILD)/planted/loop/viu_top.sdc
	! $(MAKE) --no-print-directory viu_top-timing-check OWN_BUILD=$(OWN_BUILD)/planted/loop/planted \
	  TIMING_SDC_FILE=$(OWN_BUILD)/planted/loop/viu_top.sdc > $(OWN_BUILD)/planted/loop/check.log 2>&1
	grep -E '^FAIL loop slow: worst pair u_cluster0 to u_cluster0, slack [0-9.]+ ps, at least 100 ps' $(OWN_BUILD)/planted/loop/check.log
	grep -E '^PASS setup func slow: ' $(OWN_BUILD)/planted/loop/check.log
	test $$(grep -c '^FAIL ' $(OWN_BUILD)/planted/loop/check.log) -eq 1

# SLVT share of each level's final netlist, and the top's outline from its DEF
SLVT_LIMIT_PCT := 25
TARGET_DIE_viu_top := build/viu_top/6_final.def
TARGET_DIE_viu_top_eco := build/viu_top_eco/6_final.def
TARGET_DIE_viu_top_metal := build/viu_top_metal/6_final.def

%-target-check: $$(FINAL_NETLISTS_$$*) $$(TARGET_DIE_$$*) scripts/check_targets.tcl scripts/read_netlist.tcl
	mkdir -p $(OWN_BUILD)/targets
	tclsh scripts/check_targets.tcl $(call own_top,$*) $(FINAL_NETLISTS_$*) -slvt $(SLVT_LIMIT_PCT) $(addprefix -die ,$(TARGET_DIE_$*)) \
	  > $(OWN_BUILD)/targets/$*.log 2>&1; echo "exit status $$?" >> $(OWN_BUILD)/targets/$*.log
	@$(call judge_logs,$(OWN_BUILD)/targets/$*.log)

# Every RVT cell of the cluster turned SLVT, and a rectangular die.
target-check-test: build/viu_cluster/6_final.v tests/cases/die_rectangle.def
	rm -rf $(OWN_BUILD)/planted/targets
	mkdir -p $(OWN_BUILD)/planted/targets
	sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $(OWN_BUILD)/planted/targets/viu_cluster.v
	! tclsh scripts/check_targets.tcl viu_cluster $(OWN_BUILD)/planted/targets/viu_cluster.v -slvt $(SLVT_LIMIT_PCT) \
	  -die tests/cases/die_rectangle.def > $(OWN_BUILD)/planted/targets/check.log 2>&1
	grep -E '^FAIL slvt viu_cluster: ' $(OWN_BUILD)/planted/targets/check.log
	grep -E '^FAIL die: ' $(OWN_BUILD)/planted/targets/check.log
	grep -E '^[0-9]+ passed, [1-9][0-9]* failed$$' $(OWN_BUILD)/planted/targets/check.log

# Every bench run with a checker bound to the clock-gate cells. The sign-off bench may
# not reach inside the design, so the checker runs in a build of its own.
clock-gate-check:
	$(MAKE) --no-print-directory bench BENCH_BUILD=$(OWN_BUILD)/clock_gate BENCH_EXTRA=tests/clock_gate_check.sv

# The gate of each wrapper takes its test enable inverted, so that its clock runs
# while its enable is low.
clock-gate-check-test: rtl/viu_clock_gate.sv
	rm -rf $(OWN_BUILD)/planted/clock_gate
	mkdir -p $(OWN_BUILD)/planted/clock_gate
	perl -pe 's/\.SE(\s*)\(test_enable\)/.SE$$1(!test_enable)/ and $$done = 1; END { exit !$$done }' \
	  $< > $(OWN_BUILD)/planted/clock_gate/viu_clock_gate.sv
	! $(MAKE) --no-print-directory bench BENCH_BUILD=$(OWN_BUILD)/planted/clock_gate/bench \
	  BENCH_EXTRA=tests/clock_gate_check.sv \
	  BENCH_RTL="rtl/viu_pkg.sv $(filter-out rtl/viu_pkg.sv $<,$(sort $(wildcard rtl/*.sv))) $(OWN_BUILD)/planted/clock_gate/viu_clock_gate.sv" \
	  > $(OWN_BUILD)/planted/clock_gate/check.log 2>&1
	grep -l 'test enable is 1 in functional mode' $(OWN_BUILD)/planted/clock_gate/bench/*.log
	grep -E '^FAIL  test=' $(OWN_BUILD)/planted/clock_gate/check.log
