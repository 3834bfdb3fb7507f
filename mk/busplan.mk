# Bus plan tables, and the insert latency on the netlists of both levels

BUSPLAN_BUILD ?= build
BUSPLAN_OUT ?= $(BUSPLAN_BUILD)/busplan
BUSPLAN_THREADS ?= 2
BUSPLAN_DOC ?= doc/bus_plan_segments.rst

busplan_top_odb = $(BUSPLAN_BUILD)/fte_top/6_final.odb
busplan_slice_odb = $(BUSPLAN_BUILD)/fte_slice/6_final.odb
busplan_top_netlist = $(BUSPLAN_BUILD)/fte_top/6_final.v
busplan_top_spef = $(BUSPLAN_BUILD)/fte_top/6_final.spef
busplan_slice_netlist = $(BUSPLAN_BUILD)/fte_slice/6_final.v
busplan_slice_spef = $(BUSPLAN_BUILD)/fte_slice/6_final.spef
busplan_sessions = func_slow func_fast shift_slow shift_fast
busplan_timing_inputs = $(busplan_top_netlist) $(busplan_top_spef) $(busplan_slice_netlist) $(busplan_slice_spef) \
	flow/busplan/slack.tcl flow/flat/top_sdc.tcl constraints/fte_top.func.sdc constraints/fte_top.shift.sdc

.PHONY: bus-plan bus-plan-case latency-netlist latency-netlist-case

bus-plan: $(BUSPLAN_OUT)/ports.tsv $(foreach session,$(busplan_sessions),$(BUSPLAN_OUT)/slack_$(session).csv)
	python3 flow/busplan/tables.py --runs $(BUSPLAN_OUT) --top-netlist $(busplan_top_netlist) --out $(BUSPLAN_DOC)

# segments and their timing queries, traced on the top's routed database
$(BUSPLAN_OUT)/segments.tsv: $(busplan_top_odb) flow/busplan/segments.tcl flow/busplan/walk.tcl
	@mkdir -p $(@D)
	BUSPLAN_OUT=$(@D) BUSPLAN_TOP_ODB=$< openroad -no_splash -threads $(BUSPLAN_THREADS) -exit flow/busplan/segments.tcl \
		> $(@D)/segments.log 2>&1 || { tail -20 $(@D)/segments.log; rm -f $@; exit 1; }

$(BUSPLAN_OUT)/queries.tcl: $(BUSPLAN_OUT)/segments.tsv
	@test -s $@

# each slice port to its port register, on the slice's routed database
$(BUSPLAN_OUT)/ports.tsv: $(busplan_slice_odb) flow/busplan/ports.tcl flow/busplan/walk.tcl
	@mkdir -p $(@D)
	BUSPLAN_OUT=$(@D) BUSPLAN_SLICE_ODB=$< openroad -no_splash -threads $(BUSPLAN_THREADS) -exit flow/busplan/ports.tcl \
		> $(@D)/ports.log 2>&1 || { tail -20 $(@D)/ports.log; rm -f $@; exit 1; }

# One flat session a mode and corner, about 8 GB each, so make runs them one after the other
# unless told otherwise.
$(BUSPLAN_OUT)/slack_%.csv: $(BUSPLAN_OUT)/queries.tcl $(busplan_timing_inputs)
	BUSPLAN_MODE=$(word 1,$(subst _, ,$*)) BUSPLAN_CORNER=$(word 2,$(subst _, ,$*)) BUSPLAN_OUT=$(@D) \
		BUSPLAN_QUERIES=$< BUSPLAN_TOP_NETLIST=$(busplan_top_netlist) BUSPLAN_TOP_SPEF=$(busplan_top_spef) \
		BUSPLAN_SLICE_NETLIST=$(busplan_slice_netlist) BUSPLAN_SLICE_SPEF=$(busplan_slice_spef) \
		sta -no_splash -threads $(BUSPLAN_THREADS) -exit flow/busplan/slack.tcl > $(@D)/slack_$*.log 2>&1 \
		|| { grep -v '^Warning' $(@D)/slack_$*.log | tail -20; rm -f $@; exit 1; }

# A slack file that lacks one query's row must stop the tables.
bus-plan-case:
	@mkdir -p $(BUSPLAN_OUT)/case
	@if python3 flow/busplan/tables.py --runs tests/cases/busplan_missing_query --top-netlist \
		tests/cases/busplan_missing_query/segments.tsv --out $(BUSPLAN_OUT)/case/segments.rst > $(BUSPLAN_OUT)/case/tables.log; \
	then cat $(BUSPLAN_OUT)/case/tables.log; echo "case busplan_missing_query: the tables were written"; exit 1; \
	elif grep -q 'without a row' $(BUSPLAN_OUT)/case/tables.log; then \
		cat $(BUSPLAN_OUT)/case/tables.log; echo "case busplan_missing_query: failed on the missing row, as expected"; \
	else cat $(BUSPLAN_OUT)/case/tables.log; echo "case busplan_missing_query: failed for another reason"; exit 1; fi

# Insert latency: the bench's latency run on the RTL, then this testbench on the RTL and on the top's
# netlist with the slice's netlist in all eight instances, zero delay in Icarus
busplan_latency = $(BUSPLAN_OUT)/latency
busplan_models = $(FLOW_HOME)/platforms/asap7/verilog/stdcell

latency-netlist:
	@mkdir -p $(busplan_latency)
	$(MAKE) --no-print-directory bench-run TEST=latency SIM_BUILD=$(busplan_latency)/bench > $(busplan_latency)/bench.log 2>&1 \
		|| { tail -20 $(busplan_latency)/bench.log; exit 1; }
	iverilog -g2012 -o $(busplan_latency)/rtl.vvp -s latency_tb tb/netlist/latency_tb.sv $(SIM_RTL) $(SIM_CELLS) \
		> $(busplan_latency)/rtl_build.log 2>&1 || { tail -20 $(busplan_latency)/rtl_build.log; exit 1; }
	vvp -n $(busplan_latency)/rtl.vvp > $(busplan_latency)/rtl.log
	python3 tb/netlist/prepare.py --models $(busplan_models) --out $(busplan_latency)/netlist \
		$(busplan_top_netlist) $(busplan_slice_netlist)
	iverilog -g2012 -o $(busplan_latency)/netlist.vvp -s latency_tb tb/netlist/latency_tb.sv \
		$(busplan_latency)/netlist/fte_top.v $(busplan_latency)/netlist/fte_slice.v $(busplan_latency)/netlist/cell_variants.v \
		$(wildcard $(busplan_models)/asap7sc7p5t_*.v) $(wildcard rtl/models/*.sv) \
		> $(busplan_latency)/netlist_build.log 2>&1 || { tail -20 $(busplan_latency)/netlist_build.log; exit 1; }
	vvp -n $(busplan_latency)/netlist.vvp > $(busplan_latency)/netlist.log
	python3 tb/netlist/latency_check.py --bench $(busplan_latency)/bench/latency.log --rtl $(busplan_latency)/rtl.log \
		--netlist $(busplan_latency)/netlist.log

# A netlist run with one slice at 13 cycles must fail the check.
latency-netlist-case:
	@mkdir -p $(busplan_latency)
	@if python3 tb/netlist/latency_check.py --bench tests/cases/busplan_latency/bench.log \
		--rtl tests/cases/busplan_latency/rtl.log --netlist tests/cases/busplan_latency/netlist.log \
		> $(busplan_latency)/case.log; \
	then cat $(busplan_latency)/case.log; echo "case busplan_latency: the check passed a slice at 13 cycles"; exit 1; \
	elif grep -q '^FAIL latency: slice 5 takes more than 12 cycles' $(busplan_latency)/case.log; then \
		cat $(busplan_latency)/case.log; echo "case busplan_latency: failed on slice 5, as expected"; \
	else cat $(busplan_latency)/case.log; echo "case busplan_latency: failed for another reason"; exit 1; fi
