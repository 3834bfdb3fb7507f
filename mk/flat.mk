# Flat timing of the top with every slice from its own netlist and parasitics (make flat-timing), the
# port budget check seen failing on a tightened budget file (make flat-timing-case), and the endpoint
# and insert path checks seen failing on a shorter setup window (make flat-timing-case-clock)

FLAT_TOP_NETLIST ?= build/fte_top/6_final.v
FLAT_TOP_SPEF ?= build/fte_top/6_final.spef
FLAT_SLICE_NETLIST ?= build/fte_slice/6_final.v
FLAT_SLICE_SPEF ?= build/fte_slice/6_final.spef
FLAT_OUT ?= build/flat
FLAT_THREADS ?= 2

# FLAT_TOP_CLOCK=ideal stands in for the top's clock tree until it has one
FLAT_TOP_CLOCK ?= tree
FLAT_IDEAL_SLEW_PS ?= 30

# a placed top's netlist and estimated parasitics, for FLAT_TOP_NETLIST and FLAT_TOP_SPEF
FLAT_TOP_ODB ?= build/fte_top/3_place.odb

flat_runs = func_slow func_fast shift_slow shift_fast
flat_inputs = $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_SLICE_NETLIST) $(FLAT_SLICE_SPEF)
flat_settings = $(flat_inputs) $(FLAT_TOP_CLOCK) $(FLAT_IDEAL_SLEW_PS)
flat_env = FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF) \
	FLAT_TOP_CLOCK=$(FLAT_TOP_CLOCK) FLAT_IDEAL_SLEW_PS=$(FLAT_IDEAL_SLEW_PS) FLAT_CASE=
flat_sta = /usr/bin/time -f 'elapsed_s %e max_rss_kb %M' -o $(@D)/time.txt sta -no_splash -threads $(FLAT_THREADS) -exit
flat_case = tests/cases/flat_tight_budgets.tcl
flat_clock_case = tests/cases/flat_tight_clock.tcl

.PHONY: flat-timing flat-check flat-timing-case flat-timing-case-clock flat-top-parasitics flat-force

flat-timing: $(foreach run,$(flat_runs) slice_alone_fast slice_alone_slow,$(FLAT_OUT)/$(run)/summary.txt)
	python3 flow/flat/budgets.py --runs $(FLAT_OUT) --out $(FLAT_OUT)

flat-check:
	python3 flow/flat/budgets.py --runs $(FLAT_OUT) --out $(FLAT_OUT)

# The sessions are redone when an input's content, a script or a setting changes.
$(FLAT_OUT)/stamps/inputs.hash: flat-force
	@for file in $(flat_inputs); do [ -f $$file ] || { echo "flat: missing input $$file"; exit 1; }; done
	@mkdir -p $(@D)
	@hash=$$({ sha256sum $(flat_inputs) flow/flat/timing.tcl flow/flat/top_sdc.tcl flow/flat/slice_alone.tcl \
		constraints/fte_top.*.sdc constraints/fte_slice.*.sdc flow/lib/platform.tcl; echo '$(flat_settings)'; } \
		| sha256sum | cut -d' ' -f1); \
	if [ ! -f $@ ] || [ "$$(cat $@)" != "$$hash" ]; then echo $$hash > $@; fi

flat-force:

# one session a mode and corner, each with its own log, run time and memory
$(FLAT_OUT)/%/summary.txt: $(FLAT_OUT)/stamps/inputs.hash
	@mkdir -p $(@D)
	@rm -f $@
	@echo "flat: $* in $(@D)"
	@if $(flat_env) FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) FLAT_RUN=$(@D) \
		$(flat_sta) flow/flat/timing.tcl > $(@D)/sta.log 2>&1; then \
		grep -E '^flat:' $(@D)/sta.log; \
	else \
		tail -20 $(@D)/sta.log; rm -f $@; echo "flat: $* failed, see $(@D)/sta.log"; exit 1; \
	fi

# the slice alone at each corner, for hold inside it against the flat run (fast) and for the slack of
# each of its ports against its budget (both)
$(FLAT_OUT)/slice_alone_%/summary.txt: $(FLAT_OUT)/stamps/inputs.hash
	@mkdir -p $(@D)
	@if FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF) FLAT_MODE=func FLAT_CORNER=$* \
		FLAT_RUN=$(@D) $(flat_sta) flow/flat/slice_alone.tcl > $(@D)/sta.log 2>&1; then \
		grep -E '^flat:' $(@D)/sta.log > $@; cat $@; \
	else \
		tail -20 $(@D)/sta.log; rm -f $@; echo "flat: slice alone failed, see $(@D)/sta.log"; exit 1; \
	fi

# The check on the same runs with a tightened budget file must fail on the budgets, and on nothing
# else.
flat-timing-case: $(foreach run,$(flat_runs) slice_alone_fast slice_alone_slow,$(FLAT_OUT)/$(run)/summary.txt)
	@mkdir -p $(FLAT_OUT)/case
	@python3 flow/flat/budgets.py --runs $(FLAT_OUT) --out $(FLAT_OUT)/case \
		--budgets func $(flat_case) --budgets shift $(flat_case) > $(FLAT_OUT)/case/check.log; \
	status=$$?; grep '^FAIL' $(FLAT_OUT)/case/check.log | head -5; \
	if [ $$status -eq 1 ] && grep -q '^FAIL budget' $(FLAT_OUT)/case/check.log \
		&& ! grep -q -E '^FAIL (missing|section|parse)' $(FLAT_OUT)/case/check.log; then \
		echo "case flat_tight_budgets: the budget check failed on the budgets, as expected"; \
	else \
		echo "case flat_tight_budgets: the budget check did not fail on the budgets alone"; exit 1; \
	fi

# The function mode at the slow corner again with the case file read after the SDC. The check runs on
# that session and the others of flat-timing, with a latency bound of 10 cycles, and must fail on the
# endpoints, on the insert paths' setup and on their cycle count, and on nothing that would say it
# could not run.
flat_clock_case_runs = func_fast shift_slow shift_fast slice_alone_fast slice_alone_slow

$(FLAT_OUT)/case_clock/func_slow/summary.txt: $(FLAT_OUT)/stamps/inputs.hash $(flat_clock_case)
	@mkdir -p $(@D)
	@rm -f $@
	@echo "flat: func_slow with $(flat_clock_case) in $(@D)"
	@if $(flat_env) FLAT_CASE=$(flat_clock_case) FLAT_MODE=func FLAT_CORNER=slow FLAT_RUN=$(@D) \
		$(flat_sta) flow/flat/timing.tcl > $(@D)/sta.log 2>&1; then \
		grep -E '^flat:' $(@D)/sta.log; \
	else \
		tail -20 $(@D)/sta.log; rm -f $@; echo "flat: case session failed, see $(@D)/sta.log"; exit 1; \
	fi

flat-timing-case-clock: $(foreach run,$(flat_clock_case_runs),$(FLAT_OUT)/$(run)/summary.txt) \
		$(FLAT_OUT)/case_clock/func_slow/summary.txt
	@for run in $(flat_clock_case_runs); do ln -sfn ../$$run $(FLAT_OUT)/case_clock/$$run; done
	@python3 flow/flat/budgets.py --runs $(FLAT_OUT)/case_clock --out $(FLAT_OUT)/case_clock --latency-bound 10 \
		> $(FLAT_OUT)/case_clock/check.log; \
	status=$$?; log=$(FLAT_OUT)/case_clock/check.log; grep -E '^FAIL (endpoint|latency)' $$log | head -5; \
	if [ $$status -eq 1 ] && grep -q '^FAIL endpoint' $$log && grep -q '^FAIL latency: .* over the bound' $$log \
		&& grep -q '^FAIL latency: .* insert path setup' $$log \
		&& ! grep -q -E '^FAIL (missing|section|parse)' $$log; then \
		echo "case flat_tight_clock: the check failed on the endpoints and the insert paths, as expected"; \
	else \
		echo "case flat_tight_clock: the check did not fail on the endpoints and the insert paths alone"; exit 1; \
	fi

# A top that is only placed: its netlist and placement-estimated parasitics
flat-top-parasitics:
	@mkdir -p $(FLAT_OUT)/top
	FLAT_THREADS=$(FLAT_THREADS) FLAT_OUT=$(FLAT_OUT)/top FLAT_TOP_ODB=$(FLAT_TOP_ODB) TMPDIR=/tmp \
		openroad -no_splash -threads $(FLAT_THREADS) -exit flow/flat/top_parasitics.tcl > $(FLAT_OUT)/top/parasitics.log 2>&1 \
		|| { tail -20 $(FLAT_OUT)/top/parasitics.log; exit 1; }
	@echo "flat: $(FLAT_OUT)/top/fte_top.v and fte_top.spef from $(FLAT_TOP_ODB)"
