# Sign-off of both levels from RTL: the slice to GDS and views, the top to GDS on those views, the
# sign-off command on each level, and the project's own checks of the targets that the command does
# not measure (four-state reset check, SLVT share, clock tree figures, the top's floorplan, the
# router's last violation report, scan flush, flat timing with the port budgets).
# Every step runs even when an earlier one fails, and the target fails if any did.
#
# Steps that read the same finished level run side by side: the slice's sign-off run beside the
# top's flow (SIDE_THREADS), and the own checks beside the top's sign-off run. A side step's output
# goes to its log under build/signoff and is printed when it ends.
#
#   make signoff            3 hours 52 minutes on 13 + 2 threads (commit 254db57, from RTL)
#   make signoff RECORD=1   adds the sign-off rows to runs/signoff.csv
#   make signoff RELEASE=1  runs the sign-off command with its release bars (--release) at both levels;
#                           it compares the figures with runs/signoff.csv, so RECORD=1 is a run of its own

signoff_out := build/signoff
ifeq ($(RECORD)$(RELEASE),11)
$(error RECORD=1 and RELEASE=1: the sign-off command records only in a run of its own)
endif
signoff_record = $(if $(filter 1,$(RECORD)),--record) $(if $(filter 1,$(RELEASE)),--release)
SIDE_THREADS ?= 3

.PHONY: signoff signoff-slice signoff-slice-flow signoff-slice-run signoff-top signoff-top-flow \
	signoff-top-run signoff-own

signoff-slice-flow:
	$(MAKE) gds views image BLOCK=fte_slice

signoff-slice-run:
	signoff run signoff/fte_slice.toml -j $(THREADS) $(signoff_record) --out $(signoff_out)/fte_slice

signoff-slice: signoff-slice-flow
	$(MAKE) signoff-slice-run

signoff-top-flow:
	$(MAKE) top-gds

signoff-top-run:
	signoff run signoff/fte_top.toml -j $(THREADS) $(signoff_record) --out $(signoff_out)/fte_top

signoff-top: signoff-top-flow
	$(MAKE) signoff-top-run

signoff-own:
	$(MAKE) check-final BLOCK=fte_slice
	$(MAKE) check-final BLOCK=fte_top FLOW_SETUP=flow/fte_top/setup.tcl FLOW_OUT=build/fte_top
	$(MAKE) check-final-floorplan-case FLOW_SETUP=flow/fte_top/setup.tcl FLOW_OUT=build/fte_top
	$(MAKE) check-router BLOCK=fte_slice
	$(MAKE) check-router BLOCK=fte_top FLOW_SETUP=flow/fte_top/setup.tcl FLOW_OUT=build/fte_top
	$(MAKE) scan-flush
	$(MAKE) flat-timing
	$(MAKE) xcheck

# one step in the background, its output in its log: side_step,NAME,TARGET
side_step = mkdir -p $(signoff_out); \
	{ $(MAKE) $(2) > $(signoff_out)/$(1).log 2>&1; echo $$? > $(signoff_out)/$(1).rc; } &

side_wait = wait; cat $(signoff_out)/$(1).log; \
	[ "$$(cat $(signoff_out)/$(1).rc)" = 0 ] || failed="$$failed $(1)"

signoff:
	@failed=""; rm -f $(signoff_out)/*.rc; \
	$(MAKE) signoff-slice-flow || failed="$$failed signoff-slice-flow"; \
	$(call side_step,signoff-slice-run,signoff-slice-run THREADS=$(SIDE_THREADS)) \
	$(MAKE) signoff-top-flow || failed="$$failed signoff-top-flow"; \
	$(call side_wait,signoff-slice-run); \
	$(call side_step,signoff-own,signoff-own) \
	$(MAKE) signoff-top-run || failed="$$failed signoff-top-run"; \
	$(call side_wait,signoff-own); \
	if [ -n "$$failed" ]; then echo "signoff: failed in$$failed"; exit 1; fi; \
	echo "signoff: every step passed"
