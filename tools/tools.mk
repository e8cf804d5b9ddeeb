SLOW_LIBS = $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2*.lib*)) \
	$(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# synthesis of one level: $(1) level, $(2) folder (build/synth/LEVEL), $(3) sources (the RTL)
define synthesize
	mkdir -p $(or $(2),build/synth/$(1))
	gatesyn tools/synth.tcl $(1) $(or $(2),build/synth/$(1)) $(or $(3),$(RTL)) > $(or $(2),build/synth/$(1))/synth.log 2>&1 \
	  || (tail -20 $(or $(2),build/synth/$(1))/synth.log; exit 1)
endef

# the place-and-route tool's own repair of a routed design, which finish.tcl sources
export ROUTED_REPAIR := $(CURDIR)/tools/hooks/routed_repair.tcl

# the timer's settings that make the flat timing check compute delays as sign-off does
export TIMER_MODEL := $(CURDIR)/tools/hooks/timer_model.tcl

# the place-and-route tool's own command that makes a routed design take on a new
# netlist, which the ECO stage sources
export TAKE_NETLIST := $(CURDIR)/tools/hooks/take_netlist.tcl
$(STAMPS)/viu_top_eco.6_final.sum: tools/hooks/take_netlist.tcl

# the routed repair of the ECO stage, bounded to the cells that the stage leaves open
export ECO_ROUTED_REPAIR := $(CURDIR)/tools/hooks/eco_routed_repair.tcl
$(STAMPS)/viu_top_eco.6_final.sum: tools/hooks/eco_routed_repair.tcl
$(STAMPS)/viu_top.6_final.sum: tools/hooks/routed_repair.tcl

# one stage of place and route: $(1) level, $(2) stage script, $(3) input database or netlist, $(4) log name, $(5) more settings
define place_and_route
	mkdir -p build/$(1)/logs
	LEVEL=$(1) RESULTS_DIR=build/$(1) THREADS=$(THREADS) SDC_FILE=constraints/$(1).sdc $(5) $(if $(filter %.v,$(3)),NETLIST,STAGE_IN)=$(3) \
	  laypnr -threads $(THREADS) -exit $(2) > build/$(1)/logs/$(4).log 2>&1 \
	  || (tail -30 build/$(1)/logs/$(4).log; exit 1)
endef

# equivalence of a layout netlist with the RTL, scan outputs left out of both: $(1) level, $(2) netlist, $(3) synthesis folder
define equivalence
	rm -rf build/$(1)/eqcheck
	mkdir -p build/$(1)/eqcheck/in/lib
	for lib in $(SLOW_LIBS); do \
	  case $$lib in *.gz) zcat $$lib > build/$(1)/eqcheck/in/lib/$$(basename $$lib .gz) ;; *) cp $$lib build/$(1)/eqcheck/in/lib/ ;; esac; \
	done
	gatesyn ref --top $(1) $(addprefix --lib ,$(SLOW_LIBS)) $(if $(filter viu_top,$(1)),--blackbox viu_cluster) \
	  --remove-port scan_out --threads $(THREADS) -o build/$(1)/eqcheck/in/ref.v $(RTL) > build/$(1)/eqcheck/ref.log 2>&1 \
	  || (tail -20 build/$(1)/eqcheck/ref.log; exit 1)
	perl -0pe 's/,\s*scan_out(?=\s*[,)])//; s/\boutput\s+(\[\d+:\d+\]\s*)?scan_out\s*;/wire $$1scan_out;/' $(2) > build/$(1)/eqcheck/in/net.v
	cp -r $(3)/stages build/$(1)/eqcheck/in/stages
	cd $$(realpath build/$(1)/eqcheck) && eqcheck --config $(CURDIR)/tools/equiv_$(1).yaml > run.log 2>&1 \
	  || (tail -30 run.log; exit 1)
	tail -5 build/$(1)/eqcheck/run.log
endef

# tools of the flow that the machine must provide
.PHONY: tools-check
tools-check:
	@for tool in gatesyn laypnr eqcheck; do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
