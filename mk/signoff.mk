# Sign-off of both levels from RTL: the slice to GDS and views, the top to GDS on those views, the
# sign-off command on each level, and the project's own checks of the targets that the command does
# not measure (SLVT share, clock tree figures, scan flush, flat timing with the port budgets).
# Every step runs even when an earlier one fails, and the target fails if any did.
#
#   make signoff            about three hours on 8 threads
#   make signoff RECORD=1   adds the sign-off rows to runs/signoff.csv

signoff_out := build/signoff
signoff_record = $(if $(filter 1,$(RECORD)),--record)

.PHONY: signoff signoff-slice signoff-top signoff-own

signoff-slice:
	$(MAKE) gds views image BLOCK=fte_slice
	signoff run signoff/fte_slice.toml -j $(THREADS) $(signoff_record) --out $(signoff_out)/fte_slice

signoff-top:
	$(MAKE) top-gds
	signoff run signoff/fte_top.toml -j $(THREADS) $(signoff_record) --out $(signoff_out)/fte_top

signoff-own:
	$(MAKE) check-final BLOCK=fte_slice
	$(MAKE) check-final BLOCK=fte_top FLOW_SETUP=flow/fte_top/setup.tcl FLOW_OUT=build/fte_top
	$(MAKE) scan-flush
	$(MAKE) flat-timing

signoff:
	@failed=""; \
	for step in signoff-slice signoff-top signoff-own; do \
		$(MAKE) $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed in$$failed"; exit 1; fi; \
	echo "signoff: every step passed"
