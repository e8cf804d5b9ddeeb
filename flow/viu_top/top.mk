CLUSTER_LEF := build/viu_cluster/views/viu_cluster.lef
CLUSTER_LIB_SLOW := build/viu_cluster/views/viu_cluster_slow.lib
CLUSTER_LIB_FAST := build/viu_cluster/views/viu_cluster_fast.lib
export CLUSTER_LEF CLUSTER_LIB_SLOW CLUSTER_LIB_FAST


.PHONY: viu_top-congestion viu_top-picture floorplan-check-test hub-check-test pin-check-test

# the top's stages read the cluster's abstract and timing views
$(STAMPS)/viu_top.1_floorplan.sum: $(CLUSTER_LEF) $(CLUSTER_LIB_SLOW)
$(STAMPS)/viu_top.4_cts.sum $(STAMPS)/viu_top.5_route.sum $(STAMPS)/viu_top.6_final.sum: $(CLUSTER_LIB_FAST)
$(STAMPS)/viu_top.4_cts.sum: flow/viu_top/chains.tcl
$(STAMPS)/viu_top.5_route.sum: flow/viu_top/pin_knots.tcl

# floorplan and scan targets of a placed level, with the cluster's abstract at the top
%-floorplan-check: build/%/3_place.def scripts/check_floorplan.tcl
	mkdir -p build/$*/logs
	FLOORPLAN_DEF=$< FLOORPLAN_LEFS="$(if $(filter viu_top,$*),$(CLUSTER_LEF))" \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > build/$*/logs/floorplan_check.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL) |passed, ' build/$*/logs/floorplan_check.log; exit $$status

# Committed pins of a level from the routed DEF of a release, for instance
# make viu_top-pins PIN_DEF=build/viu_top/6_final.def PIN_RELEASE=1.0
# The top's DEF is read with the cluster's abstract, or with PIN_LEFS where given.
PIN_LEFS ?= $(CLUSTER_LEF)
%-pins: scripts/write_pins.tcl flow/common/pins.tcl
	test -n "$(PIN_DEF)" -a -n "$(PIN_RELEASE)" || (echo "make $@ needs PIN_DEF and PIN_RELEASE"; exit 1)
	mkdir -p build/$*/logs
	PIN_DEF=$(PIN_DEF) PIN_RELEASE=$(PIN_RELEASE) PIN_FILE=flow/$*/pins.tcl PIN_LEFS="$(if $(filter viu_top,$*),$(PIN_LEFS))" \
	  openroad -no_init -no_splash -exit scripts/write_pins.tcl > build/$*/logs/write_pins.log 2>&1 \
	  || (tail -20 build/$*/logs/write_pins.log; exit 1)
	tail -1 build/$*/logs/write_pins.log

# pins and die of a level's placed DEF, or of PIN_CHECK_DEF, against its committed pins
%-pin-check: $$(or $$(PIN_CHECK_DEF),build/$$*/3_place.def) scripts/check_pins.tcl flow/common/pins.tcl flow/%/pins.tcl
	mkdir -p build/$*/logs
	PIN_DEF=$< PIN_LEFS="$(if $(filter viu_top,$*),$(CLUSTER_LEF))" \
	  openroad -no_init -no_splash -exit scripts/check_pins.tcl > build/$*/logs/pin_check.log 2>&1; \
	  status=$$?; grep -E '^(  |PASS |FAIL |[0-9]+ passed, )' build/$*/logs/pin_check.log; exit $$status

# global route of the placed top in OpenROAD, for the congestion map of the band
viu_top-congestion: build/viu_top/3_place.def flow/viu_top/congestion.tcl
	mkdir -p build/viu_top/logs
	FLOORPLAN_DEF=$< RESULTS_DIR=build/viu_top QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) \
	  -exit flow/viu_top/congestion.tcl > build/viu_top/logs/congestion.log 2>&1 \
	  || (tail -20 build/viu_top/logs/congestion.log; exit 1)
	grep -E '^band:' build/viu_top/logs/congestion.log

# picture of the routed top from its DEF
viu_top-picture: build/viu_top/6_final.def flow/viu_top/picture.tcl
	mkdir -p build/viu_top/logs
	LAYOUT_DEF=$< RESULTS_DIR=build/viu_top QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) \
	  -exit flow/viu_top/picture.tcl > build/viu_top/logs/picture.log 2>&1 \
	  || (tail -20 build/viu_top/logs/picture.log; exit 1)

# the floorplan check must fail on a pin that sits on the notch
floorplan-check-test: tests/cases/floorplan_notch_pin.def scripts/check_floorplan.tcl
	mkdir -p build/floorplan_check
	! FLOORPLAN_DEF=$< openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > build/floorplan_check/notch_pin.log 2>&1
	grep -E '^FAIL notch: .*pin hsel' build/floorplan_check/notch_pin.log
	grep -E '^FAIL pins: .*hsel on notch' build/floorplan_check/notch_pin.log
	grep -E '^[0-9]+ passed, [1-9][0-9]* failed' build/floorplan_check/notch_pin.log

# the floorplan check must fail on the placed top with its hub region moved 13.52 um
# south, 20 um from the inner corner of the L
hub-check-test: build/viu_top/3_place.def scripts/check_floorplan.tcl $(CLUSTER_LEF)
	mkdir -p build/floorplan_check
	perl -pe 's/^(\s+- hub \( \d+ )(\d+)( \) \( \d+ )(\d+)( \) \+ TYPE FENCE ;)$$/$$1 . ($$2 - 13520) . $$3 . ($$4 - 13520) . $$5/e and $$done = 1; END { exit !$$done }' \
	  $< > build/floorplan_check/hub_far.def
	! FLOORPLAN_DEF=build/floorplan_check/hub_far.def FLOORPLAN_LEFS="$(CLUSTER_LEF)" \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > build/floorplan_check/hub_far.log 2>&1
	grep -E '^FAIL hub: .* 20\.00 um from the inner corner' build/floorplan_check/hub_far.log
	grep -E '^[0-9]+ passed, [1-9][0-9]* failed' build/floorplan_check/hub_far.log

# the pin check must fail on the cluster's placed DEF with req_grant moved 0.096 um east
pin-check-test: build/viu_cluster/3_place.def scripts/check_pins.tcl flow/viu_cluster/pins.tcl
	mkdir -p build/pin_check
	perl -0777 -pe 's/(- req_grant \+ NET req_grant .*?\+ PLACED \( )(\d+)/$$1 . ($$2 + 96)/se or die "no req_grant\n"' \
	  $< > build/pin_check/req_grant_moved.def
	! PIN_DEF=build/pin_check/req_grant_moved.def openroad -no_init -no_splash -exit scripts/check_pins.tcl \
	  > build/pin_check/req_grant_moved.log 2>&1
	grep -E '^  req_grant: M5 at \(' build/pin_check/req_grant_moved.log
	grep -E '^FAIL pins: 1 of [0-9]+ ports differ from the file: req_grant$$' build/pin_check/req_grant_moved.log
	grep -E '^PASS die: ' build/pin_check/req_grant_moved.log
