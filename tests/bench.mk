BENCH_BUILD ?= build/bench
BENCH_VERILATOR ?= verilator
BENCH_DESIGN ?= designs/viu_top.json
BENCH_RTL = rtl/viu_pkg.sv $(filter-out rtl/viu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_MODELS = $(sort $(wildcard models/*.sv))
BENCH_EXTRA ?=
BENCH_FILES = $(BENCH_RTL) $(BENCH_MODELS) tb/viu_ref_pkg.sv tb/viu_tb.sv $(BENCH_EXTRA)
BENCH_PERIOD ?= 1.0

# the runs and defines of the design's bench, one plusargs entry a run
BENCH_RUNS := $(shell python3 -c "import json; print(' '.join(chr(34) + run + chr(34) for run in json.load(open('$(BENCH_DESIGN)'))['bench']['plusargs']))")
BENCH_DEFINES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('$(BENCH_DESIGN)'))['bench'].get('defines', [])))")

.PHONY: bench bench-build

bench-build: $(BENCH_BUILD)/obj/Vviu_tb

$(BENCH_BUILD)/obj/Vviu_tb: $(BENCH_FILES)
	mkdir -p $(BENCH_BUILD)
	$(BENCH_VERILATOR) --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  $(addprefix +define+,$(BENCH_DEFINES)) \
	  --top-module viu_tb -Mdir $(BENCH_BUILD)/obj -o Vviu_tb $(BENCH_FILES) > $(BENCH_BUILD)/build.log 2>&1 \
	  || { tail -40 $(BENCH_BUILD)/build.log; exit 1; }

# a run passes when its last line, before the simulator's own report, is BENCH PASS
bench: $(BENCH_BUILD)/obj/Vviu_tb
	@failed=0; logs=; start=$$(date +%s.%N); \
	for run in $(BENCH_RUNS); do \
	  name=$$(echo $$run | sed 's/^+//; s/ +/,/g'); \
	  log=$(BENCH_BUILD)/$$name.log; \
	  logs="$$logs $$log"; \
	  $(BENCH_BUILD)/obj/Vviu_tb $$run +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  last=$$(grep -v -e '^- ' -e '^FIGURE ' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q -e '%Error' -e 'BENCH FAIL' $$log; then \
	    echo "pass  $$name"; \
	  else \
	    echo "FAIL  $$name ($$log)"; failed=1; \
	  fi; \
	done; \
	awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "all runs: %.1f s\n", end - start }'; \
	grep -h '^FIGURE' $$logs || true; \
	exit $$failed
