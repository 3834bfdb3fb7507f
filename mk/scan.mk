# Scan flush of the final netlists (make scan-flush), and the check shown failing on broken copies
# of the slice's netlist (make scan-flush-case)

SCAN_BUILD := build/scan
SCAN_THREADS ?= 2

# The routed netlists once the flow has written them, else netlists written here from the placed
# databases. They are read as they stand and never rebuilt from here, so that a flush does not
# start the flow.
SCAN_SLICE_NETLIST ?= $(or $(wildcard build/fte_slice/6_final.v),$(SCAN_BUILD)/fte_slice_place.v)
SCAN_TOP_NETLIST ?= $(or $(wildcard build/fte_top/6_final.v),$(SCAN_BUILD)/fte_top_place.v)

# Shift mode as the shift constraints set it. The top takes clk_scan through its clock muxes with
# test_mode high, and the slice sees the shift clock on its own clk pin. Every other input is low.
SCAN_SLICE_MODE := clk=shift_clock scan_en=scan_enable
SCAN_TOP_MODE := clk_scan=shift_clock scan_en=scan_enable test_mode=1\'b1

# random bits shifted after the 0011 fill, beyond the longest chain, and the seed of the random state
SCAN_TAIL ?= 256
SCAN_SEED ?= 1

SCAN_BENCH := tb/scan/scan_flush_tb.sv
SCAN_MODELS := $(wildcard rtl/models/*.sv)
SCAN_VERILATOR := verilator --binary --timing -j $(SCAN_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	--x-initial unique --x-assign unique --top-module scan_flush_tb

.PHONY: scan-flush scan-flush-slice scan-flush-top scan-flush-case scan-flush-one

scan-flush: scan-flush-slice scan-flush-top

# $(1) level: its netlist from the placed database, when that is newer
define scan_place_netlist
	@test -f build/$(1)/3_place.odb || { echo "scan-flush: build/$(1) has neither 6_final.v nor 3_place.odb"; exit 1; }
	@mkdir -p $(SCAN_BUILD)
	@if [ ! -f $(SCAN_BUILD)/$(1)_place.v ] || [ build/$(1)/3_place.odb -nt $(SCAN_BUILD)/$(1)_place.v ]; then \
	  echo "scan-flush: writing $(SCAN_BUILD)/$(1)_place.v from build/$(1)/3_place.odb"; \
	  SCAN_DB=build/$(1)/3_place.odb SCAN_NETLIST=$(SCAN_BUILD)/$(1)_place.v \
	    openroad -no_splash -threads 1 -exit tb/scan/scan_netlist.tcl > $(SCAN_BUILD)/$(1)_place.log 2>&1 \
	    || { tail -n 20 $(SCAN_BUILD)/$(1)_place.log; rm -f $(SCAN_BUILD)/$(1)_place.v; exit 1; }; \
	fi
endef

# Chains traced from the netlist, then the flush. Verilator has two states only, so it flushes from
# three initial states (all zeros, all ones and random), and a bit after the fill that hangs on the
# initial state, which would be X in four states, shows as a mismatch in at least one run. Icarus
# (SCAN_SIMULATOR=icarus) starts from X in four states, but takes about 35 ms a cycle on the slice
# and is too slow for the top.
SCAN_SIMULATOR ?= verilator
$(if $(filter verilator icarus,$(SCAN_SIMULATOR)),,$(error SCAN_SIMULATOR must be verilator or icarus))

scan_run_folder = $(SCAN_BUILD)/$(1)$(if $(filter icarus,$(SCAN_SIMULATOR)),_icarus)
scan_chain_count = $$(wc -l < $(1)/chains.txt)

# build: $(1) netlists, $(2) run folder; flush: $(1) run folder, $(2) initial state
scan_states_verilator := 0 1 2
scan_build_verilator = $(SCAN_VERILATOR) -DSCAN_CHAINS=$(call scan_chain_count,$(2)) -Mdir $(2)/obj -o Vscan_flush \
	$(SCAN_BENCH) $(2)/scan_dut.sv $(2)/cells.v $(SCAN_MODELS) $(1)
scan_flush_verilator = $(1)/obj/Vscan_flush +chains=$(1)/chains.txt +tail=$(SCAN_TAIL) \
	+verilator+rand+reset+$(2) +verilator+seed+$(SCAN_SEED)

scan_states_icarus := x
scan_build_icarus = iverilog -g2012 -DSCAN_CHAINS=$(call scan_chain_count,$(2)) -s scan_flush_tb -o $(2)/scan_flush.vvp \
	$(SCAN_BENCH) $(2)/scan_dut.sv $(2)/cells.v $(SCAN_MODELS) $(1)
scan_flush_icarus = vvp -n $(1)/scan_flush.vvp +chains=$(1)/chains.txt +tail=$(SCAN_TAIL)

# $(1) level, $(2) netlists with the level's own first, $(3) shift mode, $(4) run folder
define scan_run
	@rm -rf $(4)
	@mkdir -p $(4)
	@for netlist in $(2); do test -f $$netlist || { echo "scan-flush $(1): no $$netlist"; exit 1; }; done
	@echo "scan-flush $(1): tracing $(firstword $(2))"
	@tclsh tb/scan/scan_trace.tcl $(4) $(1) $(2) -- $(3) | tee $(4)/trace.log; exit $${PIPESTATUS[0]}
	@SCAN_CELLS=$(4)/cells.v SCAN_NETLISTS="$(2)" TMPDIR=/tmp yosys -q -l $(4)/cells.log -c tb/scan/scan_cells.tcl
	@echo "scan-flush $(1): building the simulation in $(SCAN_SIMULATOR)"
	@start=$$(date +%s); \
	$(call scan_build_$(SCAN_SIMULATOR),$(2),$(4)) > $(4)/build.log 2>&1 || { tail -n 40 $(4)/build.log; exit 1; }; \
	echo "scan-flush $(1): built in $$(( $$(date +%s) - start )) s"
	@status=0; \
	for state in $(scan_states_$(SCAN_SIMULATOR)); do \
	  start=$$(date +%s); \
	  $(call scan_flush_$(SCAN_SIMULATOR),$(4),$$state) > $(4)/flush_$$state.log 2>&1; \
	  code=$$?; \
	  grep -E '^(chain|SCAN|[0-9]+ shift)' $(4)/flush_$$state.log | sed "s/^/initial state $$state: /"; \
	  echo "initial state $$state: ran in $$(( $$(date +%s) - start )) s"; \
	  if [ $$code -ne 0 ] || ! grep -qx 'SCAN FLUSH PASS' $(4)/flush_$$state.log; then status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "scan-flush $(1): PASS"; else echo "scan-flush $(1): FAIL"; fi; \
	exit $$status
endef

scan-flush-slice:
	$(if $(filter $(SCAN_BUILD)/fte_slice_place.v,$(SCAN_SLICE_NETLIST)),$(call scan_place_netlist,fte_slice))
	$(call scan_run,fte_slice,$(SCAN_SLICE_NETLIST),$(SCAN_SLICE_MODE),$(call scan_run_folder,fte_slice))

scan-flush-top:
	$(if $(filter $(SCAN_BUILD)/fte_slice_place.v,$(SCAN_SLICE_NETLIST)),$(call scan_place_netlist,fte_slice))
	$(if $(filter $(SCAN_BUILD)/fte_top_place.v,$(SCAN_TOP_NETLIST)),$(call scan_place_netlist,fte_top))
	$(call scan_run,fte_top,$(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST),$(SCAN_TOP_MODE),$(call scan_run_folder,fte_top))

# Each case edits a copy of the slice's netlist, and the target passes only when the check fails on
# it for the expected reason: the trace on an SI taken from the D net, the flush on an SE tied low.
scan_case_dir := $(SCAN_BUILD)/cases

scan-flush-case:
	$(if $(filter $(SCAN_BUILD)/fte_slice_place.v,$(SCAN_SLICE_NETLIST)),$(call scan_place_netlist,fte_slice))
	@mkdir -p $(scan_case_dir)
	@status=0; \
	for case in scan_shift_from_data scan_enable_tied_low; do \
	  tclsh tests/cases/$$case/break.tcl $(SCAN_SLICE_NETLIST) $(scan_case_dir)/$$case.v || exit 1; \
	  $(MAKE) --no-print-directory scan-flush-one SCAN_CASE=$$case > $(scan_case_dir)/$$case.log 2>&1; \
	  code=$$?; \
	  grep -E 'BROKEN|mismatches|scan-flush fte_slice' $(scan_case_dir)/$$case.log | grep -v ' 0 mismatches'; \
	  case $$case in \
	    scan_shift_from_data) expected='^chain [0-9]+: BROKEN' ;; \
	    scan_enable_tied_low) expected='^scan-flush fte_slice: FAIL' ;; \
	  esac; \
	  if [ $$code -ne 0 ] && grep -qE "$$expected" $(scan_case_dir)/$$case.log; then \
	    echo "case $$case: the check failed, as expected"; \
	  else \
	    echo "case $$case: the check did not report the break"; status=1; \
	  fi; \
	done; \
	exit $$status

scan-flush-one:
	$(call scan_run,fte_slice,$(scan_case_dir)/$(SCAN_CASE).v,$(SCAN_SLICE_MODE),$(scan_case_dir)/$(SCAN_CASE))
