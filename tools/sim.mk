# Simulator command lines: the top-level testbench in Verilator and the
# four-state reset check in Poppy. Included by the top Makefile; every path is
# relative to the repository root.

PDK_ROOT ?= /opt/pdk
SIM_OUT ?= build/bench
SIM_JOBS ?= 2
SIM_PYTHON ?= python3
# the RTL revision: design.json (changed) or design_record.json (the layouts of record)
SIM_DESIGN ?= design.json

SRAM_VERILOG = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_VERILOG = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# the kit's models of the macros and of the clock-gate cell
SIM_MODELS = \
	$(SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SRAM_VERILOG)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	$(SRAM_VERILOG)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
	$(SRAM_VERILOG)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(CELL_VERILOG)/sg13g2_udp.v \
	$(CELL_VERILOG)/sg13g2_stdcell.v

design_list = $(shell $(SIM_PYTHON) -c "import json; d = json.load(open('$(SIM_DESIGN)')); print(' '.join($(1)))")
SIM_RTL = $(call design_list,d['files'])
SIM_BENCH = $(call design_list,d['bench']['files'])
SIM_TOP = $(call design_list,[d['bench']['top']])
SIM_PERIOD = $(call design_list,[str(d['clocks'][0]['period_ns'])])
# SIM_DROP_DEFINES leaves defines of the description out, for a check's bad input
SIM_DROP_DEFINES ?=
# SIM_ADD_DEFINES adds defines to the description's, for a check's bad input
SIM_ADD_DEFINES ?=
SIM_DEFINES = $(addprefix -D,$(filter-out $(SIM_DROP_DEFINES),$(call design_list,d.get('defines') or [])) $(SIM_ADD_DEFINES))

# same switches as the sign-off build, so run times compare
VERILATOR_FLAGS = --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	-Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
	--x-initial unique --x-assign unique -j $(SIM_JOBS) \
	--MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

.PHONY: bench bench-build bench-run xstate reset-bound-run lp-gate-run

bench-build: $(SIM_OUT)/obj/$(SIM_TOP)

$(SIM_OUT)/obj/$(SIM_TOP): $(SIM_DESIGN) $(SIM_RTL) $(SIM_BENCH)
	mkdir -p $(SIM_OUT)
	verilator $(VERILATOR_FLAGS) $(SIM_DEFINES) --top-module $(SIM_TOP) -Mdir $(SIM_OUT)/obj -o $(SIM_TOP) \
		$(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) > $(SIM_OUT)/build.log 2>&1 || (tail -30 $(SIM_OUT)/build.log; false)

# one run: make bench-run RUN="+test=workload"
bench-run: bench-build
	$(SIM_OUT)/obj/$(SIM_TOP) +verilator+seed+1 $(RUN) +period_ns=$(SIM_PERIOD)

# every run of the description, each judged by its last line, with its cpu time
bench: bench-build
	@$(SIM_PYTHON) -c "import json; [print(r) for r in json.load(open('$(SIM_DESIGN)'))['bench']['plusargs']]" | { \
	  failed=0; total=0; \
	  while read -r args; do \
	    name=$$(echo "$$args" | tr -d '+' | tr ' =' ',='); \
	    log=$(SIM_OUT)/run.$$name.log; \
	    $(SIM_OUT)/obj/$(SIM_TOP) +verilator+seed+1 $$args +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	    verdict=$$(grep -v '^- \|^FIGURE\|^ *$$' $$log | tail -1); \
	    cpu=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $$log | tail -1); \
	    total=$$(echo "$$total + $${cpu:-0}" | bc); \
	    printf '%-40s %8s s  %s\n' "$$name" "$$cpu" "$$verdict"; \
	    [ "$$verdict" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	  done; \
	  echo "total cpu $$total s, $$failed failed"; [ $$failed -eq 0 ]; }

# four-state: no control output unknown after reset; XSTATE_ARGS=+no_reset shows the check failing
XSTATE_FLAGS = --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= --top xstate_tb --seed 1
XSTATE_ARGS ?=
xstate:
	mkdir -p $(SIM_OUT)
	poppy sim $(XSTATE_FLAGS) $(SIM_DEFINES) $(SIM_RTL) $(SIM_MODELS) tb/xstate_tb.sv $(XSTATE_ARGS) > $(SIM_OUT)/xstate.log 2>&1; \
		status=$$?; tail -5 $(SIM_OUT)/xstate.log; exit $$status

# reset bound: reads of REG_ID at leads of 30 to 85 ns after rst_n rises, at 70 positions of the
# core clock, judged against the interface's 35 ns and 80 ns (tests/reset_bound/reset_bound_tb.sv)
RESET_BOUND_OUT ?= $(SIM_OUT)/reset_bound
reset-bound-run:
	rm -rf $(RESET_BOUND_OUT) && mkdir -p $(RESET_BOUND_OUT)
	verilator $(VERILATOR_FLAGS) $(SIM_DEFINES) --top-module reset_bound_tb -Mdir $(RESET_BOUND_OUT)/obj -o reset_bound_tb \
		$(SIM_RTL) $(SIM_MODELS) tests/reset_bound/reset_bound_tb.sv > $(RESET_BOUND_OUT)/build.log 2>&1 \
		|| (tail -30 $(RESET_BOUND_OUT)/build.log; false)
	$(RESET_BOUND_OUT)/obj/reset_bound_tb +verilator+seed+1 +period_ns=$(SIM_PERIOD) > $(RESET_BOUND_OUT)/run.log 2>&1; \
		grep -E '^(MISS|trial|clk period|RESET BOUND)' $(RESET_BOUND_OUT)/run.log | tail -12; \
		[ "$$(grep '^RESET BOUND' $(RESET_BOUND_OUT)/run.log | tail -1)" = "RESET BOUND PASS" ]

# the low-power revision's clock-gate checks (tb/lp/capon_lp_checks.sv) on a netlist, in four states
# with the kit's cell and SRAM models, so that each clock-gate cell carries its monitor; one run of
# the description's bench: LP_NETLIST, LP_RUN (its plusargs), LP_LOG. It passes on exit 0 with
# BENCH PASS last and no ERROR, and, where LP_FRAMES is 1, with a frame judged by the gate rules.
LP_FRAMES ?= 1
lp-gate-run:
	mkdir -p $(dir $(LP_LOG))
	timeout 1800 poppy sim --timescale 1ns/1ps -nospecify --threads 4 --build-threads 4 --top $(SIM_TOP) --seed 1 \
		-DFUNCTIONAL -DUNIT_DELAY= $(SIM_BENCH) $(LP_NETLIST) $(SIM_MODELS) $(LP_RUN) +period_ns=$(SIM_PERIOD) \
		> $(LP_LOG) 2>&1; \
	status=$$?; grep '^lp checks\|ERROR\|^BENCH' $(LP_LOG) | tail -6; \
	[ $$status -eq 0 ] && [ "$$(grep -v '^ *$$' $(LP_LOG) | tail -1)" = "BENCH PASS" ] && ! grep -q 'ERROR' $(LP_LOG) \
		&& { [ "$(LP_FRAMES)" != 1 ] || grep -q '^lp checks: frame' $(LP_LOG); }
