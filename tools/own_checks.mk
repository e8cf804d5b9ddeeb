# four-state simulation, compiled and run at once: $(1) file list, $(2) top, $(3) log, $(4) defines
define simulate_rtl
timeout $(OWN_SIM_SECONDS) poppy sim -f $(1) --top $(2) --threads $(THREADS) --seed 1 $(addprefix -D,$(4)) > $(3) 2>&1
endef

# the same with netlists on the kit's cell models, whose timing is left out
define simulate_netlist
timeout $(OWN_SIM_SECONDS) poppy sim -f $(1) --top $(2) --threads $(THREADS) --seed 1 -nospecify $(addprefix -D,$(4)) > $(3) 2>&1
endef

# a timing session of OpenROAD commands in the router: $(1) script, $(2) log, $(3) settings
define time_session
$(3) timeout $(OWN_TIMING_SECONDS) laypnr -threads $(THREADS) -exit $(1) > $(2) 2>&1
endef
