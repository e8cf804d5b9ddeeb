.PHONY: timer-model-test

# One OA222 whose six inputs carry one signal, timed by the router with the flat
# check's timer settings and by sign-off's timer, must arrive alike. The router's
# default, which times such inputs as switching together, must not: it read 110 ps
# more on a carry chain of the cluster, where sign-off's timer met setup.
timer-model-test: tests/cases/joint_inputs.v tests/cases/joint_inputs.tcl $(TIMER_MODEL)
	mkdir -p build/timer_model
	$(call time_session,tests/cases/joint_inputs.tcl,build/timer_model/check.log,TIMER_MODEL=$(TIMER_MODEL))
	$(call time_session,tests/cases/joint_inputs.tcl,build/timer_model/default.log,TIMER_MODEL=/dev/null)
	TIMER_MODEL=/dev/null sta -no_splash -exit tests/cases/joint_inputs.tcl > build/timer_model/signoff.log 2>&1
	for run in check default signoff; do \
	  grep -m 1 'data arrival time' build/timer_model/$$run.log | awk -v run=$$run '{ print run, $$1 }' || exit 1; \
	done > build/timer_model/arrivals.txt
	cat build/timer_model/arrivals.txt
	test $$(wc -l < build/timer_model/arrivals.txt) -eq 3
	awk '{ a[$$1] = $$2 } END { d = a["check"] - a["signoff"]; g = a["default"] - a["signoff"]; \
	  printf "check %+.2f ps, default %+.2f ps against sign-off\n", d, g; exit !(d < 0.5 && d > -0.5 && g > 5) }' \
	  build/timer_model/arrivals.txt
