COMPARE_BUILD ?= build/compare
COMPARE_TRACER := tests/port_trace.sv
COMPARE_PLANT := tests/cases/starved_win_keeps_pointer.patch
COMPARE_PLANTED_RTL := $(patsubst rtl/%,$(COMPARE_BUILD)/planted/rtl/%,$(RTL))

.PHONY: revision-compare-test revision-compare-fail-test compare-port-traces

# a bench build with the port tracer, in COMPARE_BUILD/NAME
compare_bench = $(MAKE) --no-print-directory bench-build BENCH_BUILD=$(COMPARE_BUILD)/$(1) \
	BENCH_EXTRA=$(COMPARE_TRACER) BENCH_RTL="$(2)"

# every bench run on the base and on the revision with starvation priority, port by port
revision-compare-test: $$(ECO_RTL)
	$(call compare_bench,base,$(RTL))
	$(call compare_bench,eco,$(ECO_RTL))
	$(MAKE) --no-print-directory compare-port-traces COMPARE_FIRST=base COMPARE_SECOND=eco

# The pointer stays put after a starved cluster wins. The conflicts run starves a
# cluster, and the bench alone passes with this fault.
revision-compare-fail-test: $$(ECO_RTL) $(COMPARE_PLANTED_RTL)
	$(call compare_bench,base,$(RTL))
	$(call compare_bench,planted,$(COMPARE_PLANTED_RTL))
	! $(MAKE) --no-print-directory compare-port-traces COMPARE_FIRST=base COMPARE_SECOND=planted \
	  > $(COMPARE_BUILD)/planted/compare.log 2>&1
	cat $(COMPARE_BUILD)/planted/compare.log
	grep -E '^FAIL test=conflicts: core cycle [0-9]+ \([0-9.]+ ns\), port [a-z0-9_]+: ' $(COMPARE_BUILD)/planted/compare.log

$(COMPARE_PLANTED_RTL) &: $$(ECO_RTL) $(COMPARE_PLANT)
	rm -rf $(COMPARE_BUILD)/planted/rtl
	mkdir -p $(COMPARE_BUILD)/planted
	cp -r $(ECO_DIR)/rtl $(COMPARE_BUILD)/planted/rtl
	patch -p1 -s -d $(COMPARE_BUILD)/planted < $(COMPARE_PLANT)

# Both builds run each bench run with the tracer, and cmp compares the traces of each
# clock domain. The first difference ends the comparison with its run, cycle and ports.
# A run must also pass the bench on both builds, so that two runs cut short alike fail.
COMPARE_FIRST ?= base
COMPARE_SECOND ?= eco

compare-port-traces:
	@start=$$(date +%s.%N); runs=0; \
	for run in $(BENCH_RUNS); do \
	  name=$$(echo $$run | sed 's/^+//; s/ +/,/g'); \
	  for build in $(COMPARE_FIRST) $(COMPARE_SECOND); do \
	    mkdir -p $(COMPARE_BUILD)/$$build/traces; \
	    $(COMPARE_BUILD)/$$build/obj/Vviu_tb $$run +period_ns=$(BENCH_PERIOD) \
	      +port_trace=$(COMPARE_BUILD)/$$build/traces/$$name > $(COMPARE_BUILD)/$$build/traces/$$name.log 2>&1; \
	  done; \
	  for domain in core fabric; do \
	    first=$(COMPARE_BUILD)/$(COMPARE_FIRST)/traces/$${name}_$$domain.txt; \
	    second=$(COMPARE_BUILD)/$(COMPARE_SECOND)/traces/$${name}_$$domain.txt; \
	    if ! difference=$$(cmp $$first $$second 2>&1); then \
	      echo "$$difference"; \
	      line=$$(echo "$$difference" | sed -n 's/.* differ: byte [0-9]*, line \([0-9]*\)$$/\1/p'); \
	      if [ -z "$$line" ]; then \
	        echo "FAIL $$name: $$domain traces of $(COMPARE_FIRST) and $(COMPARE_SECOND) differ in length or are missing"; \
	        for trace in $$first $$second; do \
	          test -f $$trace && echo "$$trace ends at cycle $$(tail -n 1 $$trace | cut -d ' ' -f 1)"; \
	        done; \
	        exit 1; \
	      fi; \
	      awk -v line=$$line -v run=$$name -v domain=$$domain -v first=$(COMPARE_FIRST) -v second=$(COMPARE_SECOND) ' \
	        FNR == 1 { for (i = 1; i <= NF; i++) port[i] = $$i } \
	        FNR == line && NR == FNR { for (i = 1; i <= NF; i++) a[i] = $$i; fields = NF } \
	        FNR == line && NR != FNR { for (i = 1; i <= NF; i++) b[i] = $$i } \
	        END { for (i = 1; i <= fields; i++) if (a[i] != b[i]) \
	          printf "FAIL %s: %s cycle %s (%s ns), port %s: %s on %s, %s on %s\n", \
	            run, domain, a[1], a[2], port[i], a[i], first, b[i], second }' $$first $$second; \
	      exit 1; \
	    fi; \
	  done; \
	  for build in $(COMPARE_FIRST) $(COMPARE_SECOND); do \
	    log=$(COMPARE_BUILD)/$$build/traces/$$name.log; \
	    last=$$(grep -v -e '^- ' -e '^FIGURE ' $$log | tail -n 1); \
	    if [ "$$last" != "BENCH PASS" ] || grep -q -e '%Error' -e 'BENCH FAIL' $$log; then \
	      echo "FAIL $$name: the bench fails on $$build ($$log)"; exit 1; \
	    fi; \
	  done; \
	  traces=$(COMPARE_BUILD)/$(COMPARE_FIRST)/traces/$$name; \
	  echo "equal $$name: $$(( $$(wc -l < $${traces}_core.txt) - 1 )) core cycles, $$(( $$(wc -l < $${traces}_fabric.txt) - 1 )) fabric cycles"; \
	  rm -f $(COMPARE_BUILD)/$(COMPARE_FIRST)/traces/$${name}_*.txt $(COMPARE_BUILD)/$(COMPARE_SECOND)/traces/$${name}_*.txt; \
	  runs=$$((runs + 1)); \
	done; \
	test $$runs -gt 0 || { echo "FAIL no bench runs"; exit 1; }; \
	awk -v start=$$start -v end=$$(date +%s.%N) -v runs=$$runs \
	  'BEGIN { printf "%d runs equal at every port of viu_top in every cycle, %.1f s\n", runs, end - start }'
