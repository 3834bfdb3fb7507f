# Hand-off to chip integration from the final databases of both levels (make handoff), and its
# checks seen failing on bad inputs (make handoff-case)
#
#   make handoff HANDOFF_BUILD=/path/to/build HANDOFF_FLAT=/path/to/flat HANDOFF_OUT=/path/to/handoff

HANDOFF_BUILD ?= build
HANDOFF_OUT ?= $(HANDOFF_BUILD)/handoff
HANDOFF_WORK ?= $(HANDOFF_OUT)_work
HANDOFF_FLAT ?= $(HANDOFF_BUILD)/flat
HANDOFF_THREADS ?= 2
HANDOFF_JOBS ?= 2

handoff_top = $(HANDOFF_BUILD)/fte_top
handoff_slice = $(HANDOFF_BUILD)/fte_slice

# Each hand-off file and its source in the build. A name of - marks a source that is read and not
# copied. None of them is a prerequisite: as targets they would send make back through the flow
# whenever a flow file had changed since the build.
handoff_sources = \
	gds/fte_top.gds=$(handoff_top)/6_final.gds \
	gds/fte_slice.gds=$(handoff_slice)/6_final.gds \
	lef/fte_top.lef=$(handoff_top)/views/fte_top.lef \
	lef/fte_slice.lef=$(handoff_slice)/views/fte_slice.lef \
	$(foreach level,fte_top fte_slice,$(foreach corner,slow typical fast, \
		lib/$(level)_$(corner).lib=$(HANDOFF_BUILD)/$(level)/views/$(level)_$(corner).lib)) \
	netlist/fte_top.v=$(handoff_top)/6_final.v \
	netlist/fte_slice.v=$(handoff_slice)/6_final.v \
	spef/fte_top.spef=$(handoff_top)/6_final.spef \
	spef/fte_slice.spef=$(handoff_slice)/6_final.spef \
	-=$(handoff_top)/6_final.odb -=$(handoff_slice)/6_final.odb \
	-=$(handoff_top)/6_final.def -=$(handoff_slice)/6_final.def

handoff_corners = slow typical fast
handoff_top_sdc = $(foreach mode,func shift,$(foreach corner,$(handoff_corners),$(HANDOFF_OUT)/sdc/fte_top.$(mode).$(corner).sdc))
handoff_sdc = $(handoff_top_sdc) $(subst fte_top.,fte_slice.,$(handoff_top_sdc))
handoff_pins = $(HANDOFF_OUT)/pins/fte_top.pins.csv $(HANDOFF_OUT)/pins/fte_slice.pins.csv
handoff_runs = func_slow func_fast shift_slow shift_fast
handoff_sta = $(foreach run,$(handoff_runs),$(HANDOFF_WORK)/sta_flat_$(run).log)
handoff_sta_top = $(foreach run,$(handoff_runs),$(HANDOFF_WORK)/sta_top_$(run).log)
handoff_record = $(HANDOFF_WORK)/sources.txt

.PHONY: handoff handoff-sources handoff-files handoff-case

# The top's views for chip integration are not part of make signoff, which judges the layout: in the
# build folder of make signoff they are written here first, from its final database.
handoff:
	@rm -f $(HANDOFF_OUT)/MANIFEST.txt
	$(if $(filter build,$(HANDOFF_BUILD)),@$(MAKE) --no-print-directory top-views)
	@$(MAKE) --no-print-directory handoff-sources
	@$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) handoff-files
	python3 flow/handoff/sta_check.py --flat $(HANDOFF_FLAT) --signoff $(HANDOFF_BUILD)/signoff/fte_top/report.json \
		--runs $(HANDOFF_WORK) --out $(HANDOFF_OUT)/sta_check.txt
	python3 flow/handoff/manifest.py write --build $(HANDOFF_BUILD) --flat $(HANDOFF_FLAT) --sources $(handoff_record) \
		--out $(HANDOFF_OUT)

# The sources are recorded by path, size and time, and copied again when the record changes. The
# files written from them depend on the record, so that a rebuilt level or another build folder
# redoes them.
handoff-sources:
	@mkdir -p $(HANDOFF_WORK) $(HANDOFF_OUT)
	@for pair in $(handoff_sources); do \
		source=$${pair#*=}; \
		[ -f $$source ] || { echo "handoff: no $$source, which make signoff (and make top-views) writes" >&2; exit 1; }; \
		echo "$${pair%%=*} $$(realpath $$source) $$(stat -c '%s %Y' $$source)"; \
	done > $(handoff_record).new
	python3 flow/handoff/manifest.py check --build $(HANDOFF_BUILD) --sources $(handoff_record).new
	@changed=$$(cmp -s $(handoff_record).new $(handoff_record) || echo 1); \
	while read name source size seconds; do \
		[ "$$name" = - ] && continue; \
		if [ -n "$$changed" ] || [ ! -f $(HANDOFF_OUT)/$$name ]; then \
			echo "handoff: $$name from $$source"; \
			mkdir -p $$(dirname $(HANDOFF_OUT)/$$name) && cp -p $$source $(HANDOFF_OUT)/$$name || exit 1; \
		fi; \
	done < $(handoff_record).new
	@if cmp -s $(handoff_record).new $(handoff_record); then rm $(handoff_record).new; \
	else mv $(handoff_record).new $(handoff_record); fi

handoff-files: $(handoff_sdc) $(handoff_pins) $(HANDOFF_OUT)/netlist/fte_top_flat.v $(HANDOFF_OUT)/README.txt \
	$(HANDOFF_OUT)/sta_flat.tcl $(HANDOFF_OUT)/sta_top.tcl $(handoff_sta) $(handoff_sta_top)

# Stand-alone SDC of a mode and corner, e.g. sdc/fte_slice.shift.fast.sdc: the slice's from its final
# database, the top's on the flat design with the reference register that flat timing and the top's
# sign-off choose
handoff_mode = $(word 1,$(subst ., ,$*))
handoff_corner = $(word 2,$(subst ., ,$*))

$(HANDOFF_OUT)/sdc/fte_slice.%.sdc: $(handoff_record) flow/handoff/write_sdc.tcl flow/handoff/sdc_file.tcl \
		constraints/fte_slice.func.sdc constraints/fte_slice.shift.sdc
	@mkdir -p $(@D) $(HANDOFF_WORK)/logs
	@echo "handoff: $(@F) from $(handoff_slice)/6_final.odb"
	@FLOW_BLOCK=fte_slice FLOW_SETUP=flow/fte_slice/setup.tcl FLOW_OUT=$(handoff_slice) FLOW_THREADS=$(HANDOFF_THREADS) \
		TMPDIR=/tmp HANDOFF_MODE=$(handoff_mode) HANDOFF_CORNER=$(handoff_corner) HANDOFF_SDC=$@ \
		openroad -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff/write_sdc.tcl \
		> $(HANDOFF_WORK)/logs/sdc_fte_slice.$*.log 2>&1 \
		|| { tail -20 $(HANDOFF_WORK)/logs/sdc_fte_slice.$*.log; rm -f $@; echo "handoff: $(@F) failed"; exit 1; }

$(HANDOFF_OUT)/sdc/fte_top.%.sdc: $(handoff_record) flow/handoff/write_flat_sdc.tcl flow/handoff/sdc_file.tcl \
		constraints/fte_top.func.sdc constraints/fte_top.shift.sdc $(HANDOFF_OUT)/netlist/fte_top_flat.v
	@mkdir -p $(@D) $(HANDOFF_WORK)/logs
	@echo "handoff: $(@F) from the flat netlist"
	@HANDOFF_MODE=$(handoff_mode) HANDOFF_CORNER=$(handoff_corner) HANDOFF_SDC=$@ \
		HANDOFF_SDC_COPY=$(HANDOFF_WORK)/logs/fte_top.$*.read.sdc HANDOFF_NETLIST=$(HANDOFF_OUT)/netlist/fte_top_flat.v \
		HANDOFF_TOP_SPEF=$(HANDOFF_OUT)/spef/fte_top.spef HANDOFF_SLICE_SPEF=$(HANDOFF_OUT)/spef/fte_slice.spef \
		sta -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff/write_flat_sdc.tcl \
		> $(HANDOFF_WORK)/logs/sdc_fte_top.$*.log 2>&1 \
		|| { tail -20 $(HANDOFF_WORK)/logs/sdc_fte_top.$*.log; rm -f $@; echo "handoff: $(@F) failed"; exit 1; }

$(HANDOFF_OUT)/pins/%.pins.csv: $(handoff_record) flow/handoff/pin_table.py
	@mkdir -p $(@D)
	python3 flow/handoff/pin_table.py $(HANDOFF_BUILD)/$*/6_final.def --out $@

# The flat netlist holds each module once: the slice's, then the top's.
$(HANDOFF_OUT)/netlist/fte_top_flat.v: $(HANDOFF_OUT)/netlist/fte_slice.v $(HANDOFF_OUT)/netlist/fte_top.v
	cat $^ > $@.partial
	@twice=$$(grep -h '^module ' $@.partial | sort | uniq -d); \
	if [ -n "$$twice" ]; then echo "handoff: modules defined twice: $$twice"; rm $@.partial; exit 1; fi
	@mv $@.partial $@

$(HANDOFF_OUT)/README.txt $(HANDOFF_OUT)/sta_flat.tcl $(HANDOFF_OUT)/sta_top.tcl: $(HANDOFF_OUT)/%: flow/handoff/%
	cp $< $@

# flat timing from the hand-off's files alone, one session a mode and corner
$(HANDOFF_WORK)/sta_flat_%.log: $(HANDOFF_OUT)/sta_flat.tcl $(HANDOFF_OUT)/netlist/fte_top_flat.v $(handoff_top_sdc) \
		$(handoff_record)
	@echo "handoff: flat timing $* from $(HANDOFF_OUT)"
	@STA_MODE=$(word 1,$(subst _, ,$*)) STA_CORNER=$(word 2,$(subst _, ,$*)) \
		sta -no_splash -threads $(HANDOFF_THREADS) -exit $(HANDOFF_OUT)/sta_flat.tcl > $@.partial 2>&1 \
		|| { tail -20 $@.partial; echo "handoff: flat timing $* failed, see $@.partial"; exit 1; }
	@mv $@.partial $@
	@grep '^sta_flat:' $@

# the top alone with the slices as their Liberty views, from the same files
$(HANDOFF_WORK)/sta_top_%.log: $(HANDOFF_OUT)/sta_top.tcl $(handoff_top_sdc) $(handoff_record)
	@echo "handoff: top timing $* from $(HANDOFF_OUT)"
	@STA_MODE=$(word 1,$(subst _, ,$*)) STA_CORNER=$(word 2,$(subst _, ,$*)) \
		sta -no_splash -threads $(HANDOFF_THREADS) -exit $(HANDOFF_OUT)/sta_top.tcl > $@.partial 2>&1 \
		|| { tail -20 $@.partial; echo "handoff: top timing $* failed, see $@.partial"; exit 1; }
	@mv $@.partial $@
	@grep '^sta_top:' $@

# The comparisons must fail on the two figures that lie 1.5 ps off, one flat and one of the top
# alone, and on nothing else. The pin table must refuse a pin that lies on no edge of the die, and
# the source check sign-off reports whose constraints are not the checkout's.
handoff_sta_case = tests/cases/handoff_sta_shifted
handoff_pin_case = tests/cases/handoff_pin_off_edge.def
handoff_source_case = tests/cases/handoff_changed_source

handoff-case:
	@mkdir -p $(HANDOFF_WORK)/case
	@python3 flow/handoff/sta_check.py --flat $(handoff_sta_case)/flat \
		--signoff $(handoff_sta_case)/signoff/fte_top/report.json --runs $(handoff_sta_case)/runs \
		--out $(HANDOFF_WORK)/case/sta_check.txt > /dev/null; \
	status=$$?; grep '^FAIL' $(HANDOFF_WORK)/case/sta_check.txt; \
	if [ $$status -eq 1 ] && [ "$$(grep -c '^FAIL' $(HANDOFF_WORK)/case/sta_check.txt)" = 2 ] \
		&& grep -q '^FAIL difference: shift fast hold' $(HANDOFF_WORK)/case/sta_check.txt \
		&& grep -q '^FAIL difference: top func fast hold' $(HANDOFF_WORK)/case/sta_check.txt; then \
		echo "case handoff_sta_shifted: the comparisons failed on the two shifted figures, as expected"; \
	else \
		echo "case handoff_sta_shifted: the comparisons did not fail on the two shifted figures alone"; exit 1; \
	fi
	@python3 flow/handoff/pin_table.py $(handoff_pin_case) --out $(HANDOFF_WORK)/case/pins.csv \
		2> $(HANDOFF_WORK)/case/pins.log; \
	status=$$?; cat $(HANDOFF_WORK)/case/pins.log; \
	if [ $$status -eq 1 ] && grep -q 'pin inside_pin on M5 touches 0 edges' $(HANDOFF_WORK)/case/pins.log; then \
		echo "case handoff_pin_off_edge: the pin table refused the pin off the edge, as expected"; \
	else \
		echo "case handoff_pin_off_edge: the pin table did not refuse the pin off the edge"; exit 1; \
	fi
	@python3 flow/handoff/manifest.py check --build $(handoff_source_case) --sources $(handoff_source_case)/sources.txt \
		2> $(HANDOFF_WORK)/case/sources.log; \
	status=$$?; cat $(HANDOFF_WORK)/case/sources.log; \
	if [ $$status -eq 1 ] && grep -q 'constraints/fte_slice.func.sdc differs' $(HANDOFF_WORK)/case/sources.log; then \
		echo "case handoff_changed_source: the source check refused the constraints, as expected"; \
	else \
		echo "case handoff_changed_source: the source check did not refuse the constraints"; exit 1; \
	fi
