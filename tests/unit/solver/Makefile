ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/solver/unit
CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
VFLAGS := --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style

LANE_RTL := $(CELLS)/sg13g2_udp.v $(CELLS)/sg13g2_stdcell.v \
            $(ROOT)/rtl/capon_sched_pkg.sv $(ROOT)/rtl/clock_gate.sv \
            $(ROOT)/rtl/recip_unit.sv $(ROOT)/rtl/solve_lane.sv

CHECK = grep -qx "BENCH PASS" $(1) && ! grep -qE "BENCH FAIL|Assertion|%Error" $(1)
REFUSE = grep -q "BENCH FAIL" $(1) && ! grep -qx "BENCH PASS" $(1)

.PHONY: all vectors fresh schedule bounds recip lane6 lane7 lane8 pix_out32 pix_out16 pix_out20 bad

all: fresh schedule bounds recip lane6 lane7 lane8 pix_out32 pix_out16 pix_out20 bad

vectors:
	cd $(ROOT) && python3 tests/unit/solver/gen_vectors.py

# the committed vectors and the slot package are what the model and the
# schedule generator give now
fresh:
	cd $(ROOT) && python3 tests/unit/solver/gen_vectors.py --out $(BUILD)/cases > /dev/null
	diff -r -q $(BUILD)/cases $(ROOT)/tests/cases/solver

# the schedule meets every check, and steering reads moved so that lane 7
# loads a word too late or lane 0 reloads a hold register too early must fail
schedule:
	cd $(ROOT) && python3 model/schedule.py --no-write
	cd $(ROOT) && ! python3 model/schedule.py --no-write --move-steer 7,24
	cd $(ROOT) && ! python3 model/schedule.py --no-write --move-steer 0,-65

# the reciprocal's 29-bit Z and U hold every case, and 28 bits must not
bounds:
	python3 recip_bounds.py
	! python3 recip_bounds.py --bits 28

$(BUILD)/recip/Vrecip_unit_tb: recip_unit_tb.sv $(ROOT)/rtl/recip_unit.sv
	mkdir -p $(BUILD)
	verilator $(VFLAGS) --top-module recip_unit_tb --Mdir $(BUILD)/recip \
	  $(ROOT)/rtl/recip_unit.sv recip_unit_tb.sv > $(BUILD)/recip_build.log 2>&1

$(BUILD)/lane%/Vsolve_lane_tb: solve_lane_tb.sv $(LANE_RTL)
	mkdir -p $(BUILD)
	verilator $(VFLAGS) -GLANES=$* --top-module solve_lane_tb --Mdir $(BUILD)/lane$* \
	  $(LANE_RTL) solve_lane_tb.sv > $(BUILD)/lane$*_build.log 2>&1

PIX_RTL := $(CELLS)/sg13g2_udp.v $(CELLS)/sg13g2_stdcell.v \
           $(ROOT)/rtl/clock_gate.sv $(ROOT)/rtl/pix_out.sv

$(BUILD)/pix_out%/Vpix_out_tb: pix_out_tb.sv $(PIX_RTL)
	mkdir -p $(BUILD)
	verilator $(VFLAGS) -GDEPTH=$* --top-module pix_out_tb --Mdir $(BUILD)/pix_out$* \
	  $(PIX_RTL) pix_out_tb.sv > $(BUILD)/pix_out$*_build.log 2>&1

recip: $(BUILD)/recip/Vrecip_unit_tb
	cd $(ROOT) && $< > $(BUILD)/recip.log 2>&1; tail -4 $(BUILD)/recip.log
	$(call CHECK,$(BUILD)/recip.log)

lane6 lane7 lane8: lane%: $(BUILD)/lane%/Vsolve_lane_tb
	cd $(ROOT) && $< +seed=1 > $(BUILD)/lane$*_seed1.log 2>&1; tail -4 $(BUILD)/lane$*_seed1.log
	$(call CHECK,$(BUILD)/lane$*_seed1.log)
	cd $(ROOT) && $< +seed=2 +skip=40 > $(BUILD)/lane$*_seed2.log 2>&1; tail -4 $(BUILD)/lane$*_seed2.log
	$(call CHECK,$(BUILD)/lane$*_seed2.log)

pix_out32 pix_out16 pix_out20: pix_out%: $(BUILD)/pix_out%/Vpix_out_tb
	cd $(ROOT) && $< > $(BUILD)/pix_out$*.log 2>&1; tail -4 $(BUILD)/pix_out$*.log
	$(call CHECK,$(BUILD)/pix_out$*.log)

# every bench must fail once on a corrupted expectation
bad: $(BUILD)/recip/Vrecip_unit_tb $(BUILD)/lane6/Vsolve_lane_tb $(BUILD)/pix_out32/Vpix_out_tb
	cd $(ROOT) && $(BUILD)/recip/Vrecip_unit_tb +corrupt > $(BUILD)/recip_bad.log 2>&1; tail -3 $(BUILD)/recip_bad.log
	$(call REFUSE,$(BUILD)/recip_bad.log)
	cd $(ROOT) && $(BUILD)/lane6/Vsolve_lane_tb +seed=1 +corrupt > $(BUILD)/lane_bad.log 2>&1; tail -3 $(BUILD)/lane_bad.log
	$(call REFUSE,$(BUILD)/lane_bad.log)
	cd $(ROOT) && $(BUILD)/pix_out32/Vpix_out_tb +corrupt > $(BUILD)/pix_out_bad.log 2>&1; tail -3 $(BUILD)/pix_out_bad.log
	$(call REFUSE,$(BUILD)/pix_out_bad.log)
