# Leros-FTE build: simulation, models, the flow and sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := help
THREADS ?= 6
export TMPDIR := /tmp

-include mk/*.mk

.PHONY: help function function-slice function-top ci-early-top

help:
	@echo "make ci        the checks that run at every landing"
	@echo "make bench     the testbench on the RTL"
	@echo "make xcheck    the four-state reset check in Icarus"
	@echo "make model     the Murphi models (outside CI)"
	@echo "make place BLOCK=fte_slice   the flow through global placement"
	@echo "make signoff   every level from RTL to GDS and the sign-off runs (hours)"

# function checks of both levels, each in its own folder
FUNCTION_THREADS ?= $(THREADS)
function_checks := lock,design,bench,coverage,mutants

function: function-slice function-top

function-slice:
	signoff run signoff/fte_slice.toml --only $(function_checks) -j $(FUNCTION_THREADS) --out build/ci/fte_slice.function

function-top:
	signoff run signoff/fte_top.toml --only $(function_checks) -j $(FUNCTION_THREADS) --out build/ci/fte_top.function

# the top's constraints on its synthesized netlist, with the slices as black boxes
ci-early-top: top-synth
	signoff run signoff/fte_top.toml --early build/fte_top/1_synth.v -j $(FLOW_THREADS) --out build/ci/fte_top.early

# The checks of every landing (make ci), run side by side as jobs. Each job writes its own log
# under build/ci/logs, and a failing job's last lines are printed when it ends. After a failure,
# every job that does not need the failed one still runs, and make ci then fails.

# Thread shares within the build machine's 15 cores. The top's function run takes longest and gets
# the most. The two slice placements (the CI's own and the outline case) run together, and the short
# checks of the placed slice take one thread each, so that no more than 15 threads are asked for at
# any time.
CI_TOP_THREADS ?= 7
CI_SLICE_THREADS ?= 3
CI_PLACE_THREADS ?= 2
CI_CHECK_THREADS ?= 1
CI_JOBS ?= 12

ci_logs := build/ci/logs
ci_jobs := fte_top.function fte_slice.function xcheck merge_gds router_case fte_top.early fte_slice.synth \
	fte_slice.place fte_slice.check_place fte_slice.early fte_slice.check_placed fte_slice.outline_case

.PHONY: ci ci-jobs $(ci_jobs:%=ci-job-%)

ci:
	@rm -rf $(ci_logs)
	@mkdir -p $(ci_logs)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j $(CI_JOBS) --output-sync=target ci-jobs; \
	status=$$?; \
	printf 'ci: %-24s %s\n' job "result, seconds"; \
	for job in $(ci_jobs); do \
		if [ -f $(ci_logs)/$$job.result ]; then \
			printf 'ci: %-24s %s\n' $$job "$$(cat $(ci_logs)/$$job.result)"; \
		else \
			printf 'ci: %-24s not run\n' $$job; status=1; \
		fi; \
	done; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 0 ]; then echo "ci: PASS in $$seconds s"; else echo "ci: FAIL in $$seconds s"; exit 1; fi

ci-jobs: $(ci_jobs:%=ci-job-%)

# one job, its output in its own log: ci_job,NAME,COMMAND
define ci_job
	@mkdir -p $(ci_logs); start=$$(date +%s); begin=$$(date +%T); \
	if $(2) > $(ci_logs)/$(1).log 2>&1; then \
		seconds=$$(( $$(date +%s) - start )); echo "pass $$seconds" > $(ci_logs)/$(1).result; \
		echo "ci: $(1) passed in $$seconds s ($$begin to $$(date +%T))"; \
	else \
		seconds=$$(( $$(date +%s) - start )); echo "FAIL $$seconds" > $(ci_logs)/$(1).result; \
		tail -n 40 $(ci_logs)/$(1).log; \
		echo "ci: $(1) FAILED after $$seconds s ($$begin to $$(date +%T)), see $(ci_logs)/$(1).log"; exit 1; \
	fi
endef

# function checks of both levels
ci-job-fte_top.function:
	$(call ci_job,fte_top.function,$(MAKE) function-top FUNCTION_THREADS=$(CI_TOP_THREADS))

ci-job-fte_slice.function:
	$(call ci_job,fte_slice.function,$(MAKE) function-slice FUNCTION_THREADS=$(CI_SLICE_THREADS))

# four-state check, the GDS merge case and the router report's case
ci-job-xcheck:
	$(call ci_job,xcheck,$(MAKE) xcheck)

ci-job-merge_gds:
	$(call ci_job,merge_gds,$(MAKE) check-merge-gds)

ci-job-router_case:
	$(call ci_job,router_case,$(MAKE) check-router-case)

# top synthesis and its early sign-off
ci-job-fte_top.early:
	$(call ci_job,fte_top.early,$(MAKE) ci-early-top FLOW_THREADS=$(CI_CHECK_THREADS))

# The slice is synthesized once. Its placement and the outline case both start from that netlist,
# and the checks of the placed slice wait for the placement.
ci-job-fte_slice.synth:
	$(call ci_job,fte_slice.synth,$(MAKE) ci-synth FLOW_THREADS=$(CI_PLACE_THREADS))

ci-job-fte_slice.place: ci-job-fte_slice.synth
	$(call ci_job,fte_slice.place,$(MAKE) ci-slice-place FLOW_THREADS=$(CI_PLACE_THREADS))

ci-job-fte_slice.outline_case: ci-job-fte_slice.synth
	$(call ci_job,fte_slice.outline_case,$(MAKE) ci-check-placed-case FLOW_THREADS=$(CI_PLACE_THREADS))

ci-job-fte_slice.check_place: ci-job-fte_slice.place
	$(call ci_job,fte_slice.check_place,$(MAKE) ci-place FLOW_THREADS=$(CI_CHECK_THREADS))

ci-job-fte_slice.early: ci-job-fte_slice.place
	$(call ci_job,fte_slice.early,$(MAKE) ci-early FLOW_THREADS=$(CI_CHECK_THREADS))

ci-job-fte_slice.check_placed: ci-job-fte_slice.place
	$(call ci_job,fte_slice.check_placed,$(MAKE) ci-check-placed FLOW_THREADS=$(CI_CHECK_THREADS))
