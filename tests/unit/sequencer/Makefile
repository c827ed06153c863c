ROOT      := $(abspath ../../..)
BUILD     ?= $(ROOT)/build/sequencer/unit
SCHED_PKG ?= $(ROOT)/rtl/capon_sched_pkg.sv
SRAM_DIR  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
VFLAGS    := --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL

SRAM_MODELS := $(SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(SRAM_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist.v
CELL_DIR    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
LIB_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
TOP_MODELS  := $(SRAM_MODELS) \
               $(SRAM_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
               $(SRAM_DIR)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
               $(SRAM_DIR)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
               $(CELL_DIR)/verilog/sg13g2_udp.v \
               $(CELL_DIR)/verilog/sg13g2_stdcell.v
RTL         := $(ROOT)/rtl/capon_sched_pkg.sv $(filter-out %/capon_sched_pkg.sv,$(wildcard $(ROOT)/rtl/*.sv))

.PHONY: all frame_seq frame_seq_stalls steer_mem elaborate smoke

all: frame_seq frame_seq_stalls steer_mem elaborate smoke

$(BUILD)/frame_seq/Vframe_seq_tb: frame_seq_tb.sv $(ROOT)/rtl/frame_seq.sv $(SCHED_PKG)
	mkdir -p $(BUILD)
	verilator $(VFLAGS) --top-module frame_seq_tb --Mdir $(BUILD)/frame_seq \
	  $(SCHED_PKG) $(ROOT)/rtl/frame_seq.sv frame_seq_tb.sv

$(BUILD)/steer_mem/Vsteer_mem_tb: steer_mem_tb.sv $(ROOT)/rtl/steer_mem.sv $(ROOT)/rtl/sram_1p_512x64.sv $(SCHED_PKG)
	mkdir -p $(BUILD)
	verilator $(VFLAGS) --top-module steer_mem_tb --Mdir $(BUILD)/steer_mem \
	  $(SCHED_PKG) $(SRAM_MODELS) $(ROOT)/rtl/sram_1p_512x64.sv $(ROOT)/rtl/steer_mem.sv steer_mem_tb.sv

frame_seq: $(BUILD)/frame_seq/Vframe_seq_tb
	$< | tee $(BUILD)/frame_seq.log
	grep -qx "BENCH PASS" $(BUILD)/frame_seq.log
	! grep -qE "BENCH FAIL|ERROR|Assertion" $(BUILD)/frame_seq.log

frame_seq_stalls: $(BUILD)/frame_seq/Vframe_seq_tb
	$< +stalls | tee $(BUILD)/frame_seq_stalls.log
	grep -qx "BENCH PASS" $(BUILD)/frame_seq_stalls.log
	! grep -qE "BENCH FAIL|ERROR|Assertion" $(BUILD)/frame_seq_stalls.log

steer_mem: $(BUILD)/steer_mem/Vsteer_mem_tb
	$< | tee $(BUILD)/steer_mem.log
	grep -qx "BENCH PASS" $(BUILD)/steer_mem.log
	! grep -qE "BENCH FAIL|ERROR|Assertion" $(BUILD)/steer_mem.log

# the whole top, elaborated with the macros and the clock gate cell as black boxes
elaborate:
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/elaborate.log -p "\
	  read_liberty -lib $(CELL_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
	  read_liberty -lib $(LIB_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib; \
	  read_liberty -lib $(LIB_DIR)/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib; \
	  read_liberty -lib $(LIB_DIR)/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib; \
	  read_slang $(RTL) --top capon; hierarchy -check -top capon; proc; check -assert; stat"

$(BUILD)/smoke/Vcapon_smoke_tb: capon_smoke_tb.sv $(RTL)
	mkdir -p $(BUILD)
	verilator $(VFLAGS) --timescale 1ns/1ps --top-module capon_smoke_tb --Mdir $(BUILD)/smoke \
	  $(RTL) $(TOP_MODELS) capon_smoke_tb.sv

$(BUILD)/smoke_case/pixels.hex: smoke_case.py $(wildcard $(ROOT)/model/*.py)
	python3 smoke_case.py $(BUILD)/smoke_case

smoke: $(BUILD)/smoke/Vcapon_smoke_tb $(BUILD)/smoke_case/pixels.hex
	cd $(ROOT) && $< +case=$(BUILD)/smoke_case | tee $(BUILD)/smoke.log
	grep -qx "BENCH PASS" $(BUILD)/smoke.log
	! grep -qE "BENCH FAIL|ERROR|Assertion" $(BUILD)/smoke.log
