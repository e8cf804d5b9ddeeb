UNITS_BUILD ?= build/units
VERILATOR ?= verilator
UNITS_VFLAGS ?= --binary --timing -j 4 -O2 -Wno-fatal
UNITS_RTL := rtl/viu_pkg.sv rtl/viu_fp_mul.sv rtl/viu_fp_add.sv rtl/viu_fp_recip.sv

.PHONY: fp-units-test

fp-units-test: $(UNITS_BUILD)/fp/Vfp_units_tb
	$(UNITS_BUILD)/fp/Vfp_units_tb +cases=tests/cases

$(UNITS_BUILD)/fp/Vfp_units_tb: $(UNITS_RTL) tests/fp_units_tb.sv
	mkdir -p $(UNITS_BUILD)/fp
	$(VERILATOR) $(UNITS_VFLAGS) --top-module fp_units_tb --Mdir $(UNITS_BUILD)/fp $^
