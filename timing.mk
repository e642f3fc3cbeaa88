# slack by unit and the worst path of each port prefix on a sign-off run, setup at SS and hold at FF, for
# the run records
TIMING_RUN ?= $(PART_RUN)
TIMING_SCRIPT = CLK_PERIOD_PS=$(CLK_PERIOD_PS) $(CHECK_RUN) scripts/timing_summary.tcl

.PHONY: timing-summary timing-summary-test

timing-summary:
	@mkdir -p $(CHECKS)
	for corner in SS FF; do \
	    TIMING_RUN=$(TIMING_RUN) TIMING_CORNER=$$corner $(TIMING_SCRIPT) > $(CHECKS)/timing_summary.$$corner.log 2>&1 \
	        || { tail -5 $(CHECKS)/timing_summary.$$corner.log; exit 1; }; \
	    grep '^timing_summary' $(CHECKS)/timing_summary.$$corner.log; \
	done

# The first fault run takes a run folder without parasitics. In the second, scan_en is held off in mode
# func, so a row of its own has no path.
timing-summary-test:
	@mkdir -p $(CHECKS)/timing_summary_test/layout
	test -f $(TIMING_RUN)/layout/final.def
	ln -sf $(abspath $(TIMING_RUN)/layout/final.def) $(CHECKS)/timing_summary_test/layout/final.def
	! TIMING_RUN=$(CHECKS)/timing_summary_test TIMING_CORNER=FF $(TIMING_SCRIPT) > $(CHECKS)/timing_summary_test.log 2>&1
	grep 'timing_summary: no .*FF.spef' $(CHECKS)/timing_summary_test.log
	! TIMING_RUN=$(TIMING_RUN) TIMING_CORNER=SS TIMING_PORTS=scan_en $(TIMING_SCRIPT) \
	    > $(CHECKS)/timing_summary_port_test.log 2>&1
	grep 'timing_summary: no setup path from scan_en in$$' $(CHECKS)/timing_summary_port_test.log
