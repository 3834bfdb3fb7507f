# Flow stages of one block (make synth|floorplan|tapcell|power|global_place|place|cts|global_route|
# detail_route|eco|final|gds|views BLOCK=fte_slice) and their CI checks.
# A stage is redone when the content of its inputs changes: each stage has a stamp holding the hash of
# its inputs, rewritten only when that hash changes, and the stage's output depends on the stamp.

BLOCK ?= fte_slice
FLOW_THREADS ?= $(or $(THREADS),6)
FLOW_OUT ?= build/$(BLOCK)
FLOW_SETUP ?= flow/$(BLOCK)/setup.tcl

# FLOW_PLACE_REPAIR=0 leaves timing repair out of the place stage, for the CI checks of the placement
FLOW_PLACE_REPAIR ?= 1

flow_env = FLOW_BLOCK=$(BLOCK) FLOW_SETUP=$(FLOW_SETUP) FLOW_OUT=$(FLOW_OUT) FLOW_THREADS=$(FLOW_THREADS) \
	FLOW_PLACE_REPAIR=$(FLOW_PLACE_REPAIR) $(if $(FLOW_SETUP_FLOOR_PS),FLOW_SETUP_FLOOR_PS=$(FLOW_SETUP_FLOOR_PS)) TMPDIR=/tmp
flow_openroad = openroad -no_splash -threads $(FLOW_THREADS) -exit

flow_rtl = $(shell printf 'source $(FLOW_SETUP); puts $$rtl_files' | tclsh)
flow_common = $(FLOW_SETUP) $(wildcard flow/lib/*.tcl)

# FLOW_NETLIST takes a netlist synthesized elsewhere in place of the synthesis stage
synth_inputs = $(or $(FLOW_NETLIST),$(flow_rtl) flow/synth.tcl $(FLOW_SETUP) flow/lib/platform.tcl)
floorplan_inputs = $(FLOW_OUT)/1_synth.v flow/floorplan.tcl flow/$(BLOCK)/floorplan.tcl constraints/$(BLOCK).func.sdc $(flow_common)
tapcell_inputs = $(FLOW_OUT)/2_1_floorplan.odb flow/tapcell.tcl $(flow_common)
power_script = $(or $(wildcard flow/$(BLOCK)/power.tcl),flow/power.tcl)
power_inputs = $(FLOW_OUT)/2_2_tapcell.odb $(power_script) $(flow_common)
global_place_inputs = $(FLOW_OUT)/2_3_power.odb flow/global_place.tcl constraints/$(BLOCK).func.sdc $(flow_common)
place_inputs = $(FLOW_OUT)/3_1_global_place.odb flow/place.tcl constraints/$(BLOCK).func.sdc $(flow_common)
place_settings = $(if $(filter 0,$(FLOW_PLACE_REPAIR)),place_repair=0)
cts_inputs = $(FLOW_OUT)/3_place.odb flow/cts.tcl flow/$(BLOCK)/clock.tcl constraints/$(BLOCK).func.sdc $(flow_common)
global_route_inputs = $(FLOW_OUT)/4_cts.odb flow/global_route.tcl constraints/$(BLOCK).func.sdc $(flow_common)
detail_route_inputs = $(FLOW_OUT)/5_1_grt.odb flow/detail_route.tcl $(flow_common)
# Blocks whose setup sets eco_stage go through the ECO stage between routing and the final stage.
flow_eco = $(shell printf 'source $(FLOW_SETUP); puts [expr {[info exists eco_stage] ? $$eco_stage : 0}]' | tclsh)
eco_inputs = $(FLOW_OUT)/5_2_route.odb flow/extract.tcl flow/eco.tcl flow/$(BLOCK)/eco.tcl constraints/$(BLOCK).func.sdc $(flow_common)
final_source = $(if $(filter 1,$(flow_eco)),$(FLOW_OUT)/5_3_eco.odb,$(FLOW_OUT)/5_2_route.odb)
final_inputs = $(final_source) flow/final.tcl constraints/$(BLOCK).func.sdc $(flow_common)
gds_inputs = $(FLOW_OUT)/6_final.odb $(FLOW_OUT)/6_final.def flow/lib/def_short_ends.py $(flow_common)

# views of a hardened block, from its routed database once there is one
views_source = $(or $(wildcard $(FLOW_OUT)/6_final.odb),$(FLOW_OUT)/3_place.odb)
views_parasitics = $(if $(wildcard $(FLOW_OUT)/6_final.odb),$(FLOW_OUT)/6_final.spef)
views_inputs = $(views_source) $(views_parasitics) flow/$(BLOCK)/abstract.tcl constraints/$(BLOCK).func.sdc $(flow_common)
view_corners = slow typical fast

# platform files for the GDS, as the Tcl setup names them
flow_tcl = $(shell printf 'source flow/lib/platform.tcl; source $(FLOW_SETUP); puts [$(1)]' | tclsh)

.PHONY: synth floorplan tapcell power global_place place cts global_route detail_route eco final gds views image \
	check-place ci-synth ci-slice-place ci-place ci-early ci-check-placed ci-check-placed-case flow-force

# The top's stages, grid and views are in mk/flow_top.mk.
ifeq ($(BLOCK),fte_top)
synth floorplan tapcell power global_place place:
	$(MAKE) top-$(subst _,-,$@)
else

synth: $(FLOW_OUT)/1_synth.v
floorplan: $(FLOW_OUT)/2_1_floorplan.odb
tapcell: $(FLOW_OUT)/2_2_tapcell.odb
power: $(FLOW_OUT)/2_3_power.odb
global_place: $(FLOW_OUT)/3_1_global_place.odb
place: $(FLOW_OUT)/3_place.odb
cts: $(FLOW_OUT)/4_cts.odb
global_route: $(FLOW_OUT)/5_1_grt.odb
detail_route: $(FLOW_OUT)/5_2_route.odb
eco: $(FLOW_OUT)/5_3_eco.odb
final: $(FLOW_OUT)/6_final.odb
gds: $(FLOW_OUT)/6_final.gds
image: $(FLOW_OUT)/final.png
views: $(FLOW_OUT)/views/$(BLOCK).lef

$(FLOW_OUT)/stamps/%.hash: flow-force
	@mkdir -p $(@D)
	@hash=$$({ sha256sum $($*_inputs); $(if $($*_settings),echo '$($*_settings)';) } | sha256sum | cut -d' ' -f1); \
	if [ ! -f $@ ] || [ "$$(cat $@)" != "$$hash" ]; then echo $$hash > $@; fi

flow-force:

# run one stage, with its log, its run time and no output left behind on a failure
define flow_stage
	@mkdir -p $(FLOW_OUT)/logs $(FLOW_OUT)/reports
	@echo "flow: $(1) of $(BLOCK) in $(FLOW_OUT)"
	@start=$$(date +%s); \
	if $(flow_env) $(2) > $(FLOW_OUT)/logs/$(1).log 2>&1; then \
		seconds=$$(( $$(date +%s) - start )); \
		echo "$(1) $$seconds" >> $(FLOW_OUT)/reports/run_times.txt; \
		echo "flow: $(1) done in $$seconds s"; touch $@; \
	else \
		rm -f $@; tail -20 $(FLOW_OUT)/logs/$(1).log; \
		echo "flow: $(1) failed, see $(FLOW_OUT)/logs/$(1).log"; exit 1; \
	fi
endef

$(FLOW_OUT)/1_synth.v: $(FLOW_OUT)/stamps/synth.hash
ifdef FLOW_NETLIST
	$(call flow_stage,1_synth,cp $(FLOW_NETLIST) $(FLOW_OUT)/1_synth.v)
else
	$(call flow_stage,1_synth,yosys -c flow/synth.tcl)
endif

$(FLOW_OUT)/stamps/floorplan.hash: $(FLOW_OUT)/1_synth.v
$(FLOW_OUT)/2_1_floorplan.odb: $(FLOW_OUT)/stamps/floorplan.hash
	$(call flow_stage,2_1_floorplan,$(flow_openroad) flow/floorplan.tcl)

$(FLOW_OUT)/stamps/tapcell.hash: $(FLOW_OUT)/2_1_floorplan.odb
$(FLOW_OUT)/2_2_tapcell.odb: $(FLOW_OUT)/stamps/tapcell.hash
	$(call flow_stage,2_2_tapcell,$(flow_openroad) flow/tapcell.tcl)

$(FLOW_OUT)/stamps/power.hash: $(FLOW_OUT)/2_2_tapcell.odb
$(FLOW_OUT)/2_3_power.odb: $(FLOW_OUT)/stamps/power.hash
	$(call flow_stage,2_3_power,$(flow_openroad) $(power_script))

$(FLOW_OUT)/stamps/global_place.hash: $(FLOW_OUT)/2_3_power.odb
$(FLOW_OUT)/3_1_global_place.odb: $(FLOW_OUT)/stamps/global_place.hash
	$(call flow_stage,3_1_global_place,$(flow_openroad) flow/global_place.tcl)

$(FLOW_OUT)/stamps/place.hash: $(FLOW_OUT)/3_1_global_place.odb
$(FLOW_OUT)/3_place.odb: $(FLOW_OUT)/stamps/place.hash
	$(call flow_stage,3_place,$(flow_openroad) flow/place.tcl)

$(FLOW_OUT)/stamps/cts.hash: $(FLOW_OUT)/3_place.odb
$(FLOW_OUT)/4_cts.odb: $(FLOW_OUT)/stamps/cts.hash
	$(call flow_stage,4_cts,$(flow_openroad) flow/cts.tcl)

$(FLOW_OUT)/stamps/global_route.hash: $(FLOW_OUT)/4_cts.odb
$(FLOW_OUT)/5_1_grt.odb: $(FLOW_OUT)/stamps/global_route.hash
	$(call flow_stage,5_1_grt,$(flow_openroad) flow/global_route.tcl)

$(FLOW_OUT)/stamps/detail_route.hash: $(FLOW_OUT)/5_1_grt.odb
$(FLOW_OUT)/5_2_route.odb: $(FLOW_OUT)/stamps/detail_route.hash
	$(call flow_stage,5_2_route,$(flow_openroad) flow/detail_route.tcl)

# Two rounds (flow/eco.tcl): the second repairs on the extraction of the first one's result. The
# first round and its extraction log to 5_3_eco_round1.log, the last round to the stage's log, whose
# router count make check-router reads.
eco_round1_log = $(FLOW_OUT)/logs/5_3_eco_round1.log
$(FLOW_OUT)/stamps/eco.hash: $(FLOW_OUT)/5_2_route.odb
$(FLOW_OUT)/5_3_eco.odb: $(FLOW_OUT)/stamps/eco.hash
	$(call flow_stage,5_3_eco,FLOW_EXTRACT_DB=$(FLOW_OUT)/5_2_route.odb FLOW_EXTRACT_SPEF=$(FLOW_OUT)/5_3_eco.before.spef \
		$(flow_openroad) flow/extract.tcl > $(eco_round1_log) 2>&1 \
		&& $(flow_env) FLOW_ECO_ROUND=1 FLOW_ECO_ROUNDS=2 $(flow_openroad) flow/eco.tcl >> $(eco_round1_log) 2>&1 \
		&& $(flow_env) FLOW_EXTRACT_DB=$(FLOW_OUT)/5_3_eco.odb FLOW_EXTRACT_SPEF=$(FLOW_OUT)/5_3_eco.round2.spef \
			$(flow_openroad) flow/extract.tcl >> $(eco_round1_log) 2>&1 \
		&& $(flow_env) FLOW_ECO_ROUND=2 FLOW_ECO_ROUNDS=2 $(flow_openroad) flow/eco.tcl)

$(FLOW_OUT)/stamps/final.hash: $(final_source)
$(FLOW_OUT)/6_final.odb: $(FLOW_OUT)/stamps/final.hash
	$(call flow_stage,6_final,$(flow_openroad) flow/final.tcl)
$(FLOW_OUT)/6_final.def: $(FLOW_OUT)/6_final.odb

# klayout finds the technology's LEFs from the DEF's folder, so the technology is written in the
# block's folder next to the DEF, and the DEF must be streamed from there. The SRAMs have no
# layout in the platform, so their cells stay empty.
$(FLOW_OUT)/klayout.lyt: $(FLOW_SETUP) flow/lib/platform.tcl
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
		--output $@ --reference-dir $(FLOW_OUT) \
		--lef-files $(call flow_tcl,concat $$tech_lef [cell_lefs $$vts] [macro_lefs $$macros])

# KLayout reads a wire end whose last segment is shorter than half the wire width and has no
# extension differently from OpenROAD, and the GDS then missed metal of the database at such
# ends. They are streamed from a copy of the DEF that gives them the default extension.
$(FLOW_OUT)/stamps/gds.hash: $(FLOW_OUT)/6_final.odb
$(FLOW_OUT)/6_final.gds: $(FLOW_OUT)/stamps/gds.hash $(FLOW_OUT)/klayout.lyt flow/lib/def_short_ends.py
	python3 flow/lib/def_short_ends.py $(FLOW_OUT)/6_final.def $(FLOW_OUT)/6_final.stream.def
	$(call flow_stage,6_final_gds,GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(BLOCK) \
		-rd in_def=$(FLOW_OUT)/6_final.stream.def -rd in_files="$(call flow_tcl,cell_gds $$vts)" -rd seal_file= \
		-rd out_file=$(FLOW_OUT)/6_final.gds -rd tech_file=$(FLOW_OUT)/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py)

# Views, each corner in a session of its own: with several corners loaded, the fast view would get
# the slow clock-to-output.
$(FLOW_OUT)/stamps/views.hash: $(views_source)
$(FLOW_OUT)/views/$(BLOCK).lef: $(FLOW_OUT)/stamps/views.hash
	@mkdir -p $(@D)
	@for corner in $(view_corners); do \
		echo "flow: view $$corner of $(BLOCK) from $(notdir $(views_source))"; \
		$(flow_env) FLOW_CORNER=$$corner FLOW_VIEWS=$(@D) \
			$(flow_openroad) flow/$(BLOCK)/abstract.tcl > $(@D)/abstract_$$corner.log 2>&1 \
			|| { tail -20 $(@D)/abstract_$$corner.log; rm -f $@; exit 1; }; \
	done
	@touch $@

# The layout picture, drawn without a display, then cut to 32 colours so that it stays small
$(FLOW_OUT)/final.png: $(FLOW_OUT)/6_final.odb flow/image.tcl
	$(call flow_stage,image,QT_QPA_PLATFORM=offscreen $(flow_openroad) flow/image.tcl)
	convert $(FLOW_OUT)/final_full.png -colors 32 PNG8:$@

endif

# constraints in each mode, legal placement and supplies of the placed block
check-place: place
	@for mode in func shift; do \
		$(flow_env) FLOW_MODE=$$mode $(flow_openroad) flow/check_constraints.tcl > $(FLOW_OUT)/logs/check_$$mode.log 2>&1; \
		status=$$?; grep -E '^(MISS|check_constraints)' $(FLOW_OUT)/logs/check_$$mode.log; \
		[ $$status -eq 0 ] || exit 1; \
	done
	@$(flow_env) $(flow_openroad) flow/check_layout.tcl > $(FLOW_OUT)/logs/check_layout.log 2>&1; \
	status=$$?; grep -E '^(MISS|check_layout)' $(FLOW_OUT)/logs/check_layout.log; exit $$status

# The CI checks place the slice in a folder of their own and without timing repair, which they do
# not judge and which takes most of the stage's time. The checks of the placed slice take the
# placement as a prerequisite, so that make -j places it once before they start.
ci_out = build/ci/fte_slice
ci_place = $(MAKE) place BLOCK=fte_slice FLOW_OUT=$(ci_out) FLOW_PLACE_REPAIR=0

ci-synth:
	$(MAKE) synth BLOCK=fte_slice FLOW_OUT=$(ci_out)

ci-slice-place: ci-synth
	$(ci_place)

ci-place: ci-slice-place
	$(MAKE) check-place BLOCK=fte_slice FLOW_OUT=$(ci_out) FLOW_PLACE_REPAIR=0

ci-early: ci-slice-place
	signoff run signoff/fte_slice.toml --early $(ci_out)/3_place.odb -j $(FLOW_THREADS) --out build/ci/fte_slice.early

# The placed slice against its targets, and the check shown failing on a wrong copy of the settings
# (a 2:1 outline) that is placed from the same netlist in a folder of its own.
placed_case = tests/cases/fte_slice_outline_2to1
placed_case_out = $(ci_out)/cases/outline_2to1

ci-check-placed: ci-slice-place
	@mkdir -p $(ci_out)/logs
	@FLOW_OUT=$(ci_out) $(flow_openroad) flow/check_placed.tcl > $(ci_out)/logs/check_placed.log 2>&1; \
	status=$$?; grep -E '^(ok|MISS|check_placed| )' $(ci_out)/logs/check_placed.log; exit $$status

ci-check-placed-case: ci-synth
	@mkdir -p $(placed_case_out)/logs
	cp $(ci_out)/1_synth.v $(placed_case_out)/1_synth.v
	@for stage in floorplan tapcell power global_place place; do \
		FLOW_BLOCK=fte_slice FLOW_SETUP=$(placed_case)/setup.tcl FLOW_OUT=$(placed_case_out) FLOW_THREADS=$(FLOW_THREADS) \
			FLOW_PLACE_REPAIR=0 $(flow_openroad) flow/$$stage.tcl > $(placed_case_out)/logs/$$stage.log 2>&1 \
			|| { echo "case: $$stage failed"; exit 1; }; \
	done
	@FLOW_OUT=$(placed_case_out) $(flow_openroad) flow/check_placed.tcl > $(placed_case_out)/logs/check_placed.log 2>&1; \
	status=$$?; grep -E '^MISS|^check_placed' $(placed_case_out)/logs/check_placed.log; \
	if [ $$status -eq 1 ] && grep -q '^MISS outline' $(placed_case_out)/logs/check_placed.log; then \
		echo "case outline_2to1: check_placed failed on the outline, as expected"; \
	else \
		echo "case outline_2to1: check_placed did not fail on the outline"; exit 1; \
	fi

# The final block against the targets that sign-off does not measure, and the same check shown
# failing on a copy of the block with every third cell swapped to SLVT, and on a copy of the top
# with its floorplan broken (check-final-floorplan-case)
.PHONY: check-final check-final-case check-final-floorplan-case
check-final:
	@mkdir -p $(FLOW_OUT)/logs
	@$(flow_env) $(flow_openroad) flow/check_final.tcl > $(FLOW_OUT)/logs/check_final.log 2>&1; \
	status=$$?; grep -E '^(ok|MISS|check_final| )' $(FLOW_OUT)/logs/check_final.log; exit $$status

check-final-case:
	@mkdir -p $(FLOW_OUT)/logs
	@$(flow_env) FLOW_CHECK_SLVT_CASE=1 $(flow_openroad) flow/check_final.tcl > $(FLOW_OUT)/logs/check_final_case.log 2>&1; \
	status=$$?; grep -E '^(case|MISS)' $(FLOW_OUT)/logs/check_final_case.log; \
	if [ $$status -eq 1 ] && grep -q '^MISS SLVT' $(FLOW_OUT)/logs/check_final_case.log; then \
		echo "case slvt_share: check_final failed on the SLVT share, as expected"; \
	else \
		echo "case slvt_share: check_final did not fail on the SLVT share"; exit 1; \
	fi

# The detailed router's violation report of the routing stage that the final stage reads (the
# top's second clean-up pass, else the slice's ECO or its route), with its log: it passes only at
# zero violations (flow/check_router.py). A second clean-up pass with nothing to clean routes
# nothing and copies its source's report, whose log is then read. check-router-case shows the check
# failing on the report and log of a clean-up round that left 19, and on a copy that differs.
router_stage = $(if $(filter fte_top,$(BLOCK)),5_9_eco,$(basename $(notdir $(final_source))))
router_case = tests/cases/router_report
router_case_log = $(FLOW_OUT)/logs/check_router_case.log
.PHONY: check-router check-router-case
check-router:
	@mkdir -p $(FLOW_OUT)/logs
	@python3 flow/check_router.py --report $(FLOW_OUT)/reports/$(router_stage).drc.rpt \
		--log $(FLOW_OUT)/logs/$(router_stage).log > $(FLOW_OUT)/logs/check_router.log 2>&1; \
	status=$$?; cat $(FLOW_OUT)/logs/check_router.log; exit $$status

check-router-case:
	@mkdir -p $(FLOW_OUT)/logs
	@if python3 flow/check_router.py --report $(router_case)_shorts/5_8_eco.drc.rpt --log $(router_case)_shorts/5_8_eco.log; then \
		echo "case router_report_shorts: check_router passed 19 violations"; exit 1; \
	elif [ $$? -eq 1 ]; then echo "case router_report_shorts: check_router failed on the violations, as expected"; \
	else echo "case router_report_shorts: check_router failed for another reason"; exit 1; fi
	@if python3 flow/check_router.py --report $(router_case)_copy/5_9_eco.drc.rpt --log $(router_case)_copy/5_9_eco.log \
		> $(router_case_log) 2>&1; then \
		cat $(router_case_log); echo "case router_report_copy: check_router passed a report that is not its source's"; exit 1; \
	elif grep -q '^MISS router: .* routed nothing, but .* differs from' $(router_case_log); then \
		cat $(router_case_log); echo "case router_report_copy: check_router failed on the report that differs, as expected"; \
	else cat $(router_case_log); echo "case router_report_copy: check_router failed for another reason"; exit 1; fi

floorplan_case = tests/cases/fte_top_floorplan_breach.tcl
floorplan_case_misses = 'monitor keep-out.* instances inside' 'monitor keep-out.* shapes on M1 to M7' 'plain channels' \
	'slices' 'outline' 'register port' 'ICMP requests' 'clock, reset and test'

check-final-floorplan-case: BLOCK = fte_top
check-final-floorplan-case:
	@mkdir -p $(FLOW_OUT)/logs
	@$(flow_env) FLOW_CHECK_CASE=$(floorplan_case) $(flow_openroad) flow/check_final.tcl \
		> $(FLOW_OUT)/logs/check_final_floorplan_case.log 2>&1; \
	status=$$?; grep -E '^(case|MISS)' $(FLOW_OUT)/logs/check_final_floorplan_case.log; \
	absent=""; \
	for miss in $(floorplan_case_misses); do \
		grep -q "^MISS $$miss" $(FLOW_OUT)/logs/check_final_floorplan_case.log || absent="$$absent, $$miss"; \
	done; \
	if [ $$status -eq 1 ] && [ -z "$$absent" ]; then \
		echo "case floorplan_breach: check_final failed on each break of the floorplan, as expected"; \
	else \
		echo "case floorplan_breach: check_final did not fail on$${absent#,}"; exit 1; \
	fi
