# RTL simulation: the Verilator testbench runs and the Icarus four-state check

SIM_BUILD := build/sim
SIM_RTL := rtl/fte_pkg.sv $(filter-out rtl/fte_pkg.sv,$(wildcard rtl/*.sv)) $(wildcard rtl/models/*.sv)
SIM_CELLS := tb/ICGx1_ASAP7_75t_R.sv tb/DFFHQNx1_ASAP7_75t_R.sv tb/AO22x1_ASAP7_75t_R.sv
SIM_BENCH := tb/fte_tb_pkg.sv tb/fte_tb.sv
SIM_PERIOD_NS := 0.909
SIM_TESTS := workload latency hazards wheel limits second_review backpressure registers \
             reset_core reset_cfg reset_transfer reset_random
SIM_EXE := $(SIM_BUILD)/obj/Vfte_tb

.PHONY: bench bench-build bench-run xcheck

$(SIM_EXE): $(SIM_RTL) $(SIM_CELLS) $(SIM_BENCH)
	mkdir -p $(SIM_BUILD)
	verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module fte_tb -Mdir $(SIM_BUILD)/obj -o Vfte_tb \
	  $(SIM_RTL) $(SIM_CELLS) $(SIM_BENCH) > $(SIM_BUILD)/build.log 2>&1 \
	  || (tail -n 40 $(SIM_BUILD)/build.log; exit 1)

bench-build: $(SIM_EXE)

# every run from the project's root; Verilator's own closing lines start with '- '
bench: $(SIM_EXE)
	@status=0; \
	for test in $(SIM_TESTS); do \
	  $(SIM_EXE) +test=$$test +period_ns=$(SIM_PERIOD_NS) > $(SIM_BUILD)/$$test.log 2>&1; \
	  code=$$?; \
	  last=$$(grep -v '^- ' $(SIM_BUILD)/$$test.log | tail -n 1); \
	  printf '%-16s %s\n' "$$test" "$$last"; \
	  if [ $$code -ne 0 ] || [ "$$last" != "BENCH PASS" ] || \
	     grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $(SIM_BUILD)/$$test.log; then status=1; fi; \
	done; \
	exit $$status

bench-run: $(SIM_EXE)
	@test -n "$(TEST)" || (echo "usage: make bench-run TEST=name"; exit 1)
	$(SIM_EXE) +test=$(TEST) +period_ns=$(SIM_PERIOD_NS) | tee $(SIM_BUILD)/$(TEST).log
	@grep -v '^- ' $(SIM_BUILD)/$(TEST).log | tail -n 1 | grep -qx 'BENCH PASS'

# four-state check of the control outputs
xcheck: $(SIM_RTL) $(SIM_CELLS) tb/fte_xcheck_tb.sv
	mkdir -p $(SIM_BUILD)
	iverilog -g2012 -o $(SIM_BUILD)/xcheck.vvp -s fte_xcheck_tb \
	  tb/fte_xcheck_tb.sv $(SIM_RTL) $(SIM_CELLS)
	vvp -n $(SIM_BUILD)/xcheck.vvp | tee $(SIM_BUILD)/xcheck.log
	@tail -n 1 $(SIM_BUILD)/xcheck.log | grep -qx 'PASS'
