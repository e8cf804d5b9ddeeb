BUDGET_VIEWS ?= build/viu_cluster/views
BUDGET_BUILD ?= build/budget
BUDGET_FILE := constraints/viu_cluster_budget.csv
BUDGET_LIBS = $(BUDGET_VIEWS)/viu_cluster_slow.lib $(BUDGET_VIEWS)/viu_cluster_fast.lib

.PHONY: viu_cluster-budget-check budget-check-test

# the cluster's slow and fast views against its interface budget, one line a group and corner
viu_cluster-budget-check: $(BUDGET_LIBS) $(BUDGET_FILE) scripts/check_budget.py
	mkdir -p $(BUDGET_BUILD)
	python3 scripts/check_budget.py $(BUDGET_FILE) $(BUDGET_LIBS) > $(BUDGET_BUILD)/check.log 2>&1; \
	  echo "exit status $$?" >> $(BUDGET_BUILD)/check.log
	@$(call judge_logs,$(BUDGET_BUILD)/check.log)

# The slow view with the setup of req_grant raised by 100 ps, and with the setup arc of
# coef_data[0] removed. The check must fail on each.
budget-check-test: $(BUDGET_LIBS) $(BUDGET_FILE) scripts/check_budget.py
	rm -rf $(BUDGET_BUILD)/planted
	mkdir -p $(BUDGET_BUILD)/planted
	perl -p -e '$$pin = 1 if /pin\("req_grant"\)/; $$pin = 0 if /^    \}/;' \
	  -e '$$setup = $$pin if /timing_type : setup_rising/; $$setup = 0 if /^      \}/;' \
	  -e 'if ($$setup && /^\s*(values\(|")/) { s/(-?\d+(?:\.\d+)?)/$$1 + 100/ge; $$done = 1 } END { exit !$$done }' \
	  $(BUDGET_VIEWS)/viu_cluster_slow.lib > $(BUDGET_BUILD)/planted/grant_slow.lib
	! python3 scripts/check_budget.py $(BUDGET_FILE) $(BUDGET_BUILD)/planted/grant_slow.lib $(BUDGET_VIEWS)/viu_cluster_fast.lib \
	  > $(BUDGET_BUILD)/planted/grant.log 2>&1
	grep -E '^FAIL loop_grant slow setup: ' $(BUDGET_BUILD)/planted/grant.log
	grep -E '^[0-9]+ passed, [1-9][0-9]* failed$$' $(BUDGET_BUILD)/planted/grant.log
	perl -n -e '$$pin = 1 if /pin\("coef_data\[0\]"\)/; $$pin = 0 if /^    \}/;' \
	  -e 'if ($$pin && /^      timing\(\) \{/) { $$group = $$_; next }' \
	  -e 'if (defined $$group) { $$group .= $$_; if (/^      \}/) { if ($$group =~ /setup_rising/) { $$done = 1 } else { print $$group } undef $$group } next }' \
	  -e 'print; END { exit !$$done }' \
	  $(BUDGET_VIEWS)/viu_cluster_slow.lib > $(BUDGET_BUILD)/planted/coefficient_slow.lib
	! python3 scripts/check_budget.py $(BUDGET_FILE) $(BUDGET_BUILD)/planted/coefficient_slow.lib $(BUDGET_VIEWS)/viu_cluster_fast.lib \
	  > $(BUDGET_BUILD)/planted/coefficient.log 2>&1
	grep -E '^FAIL coefficient_data slow setup: coef_data\[0\] has no setup arc' $(BUDGET_BUILD)/planted/coefficient.log
	grep -E '^[0-9]+ passed, [1-9][0-9]* failed$$' $(BUDGET_BUILD)/planted/coefficient.log
