# Simulator command line of the scan shift check, included by mk/checks.mk.
# The netlist runs in four states with the kit's cell and SRAM models of tools/sim.mk and without
# their specify blocks, so each flop starts unknown and only the chains can fill it.

SCAN_SIM_THREADS ?= 2

# $(1) netlist, $(2) chain table, $(3) log
scan_shift = $(if $(SIM_MODELS),,$(error tools/sim.mk must be included for the cell models)) \
	timeout 600 poppy sim --timescale 1ns/1ps -nospecify --threads $(SCAN_SIM_THREADS) --build-threads $(SCAN_SIM_THREADS) \
		--top scan_tb --seed 1 tb/scan/scan_tb.sv $(1) $(SIM_MODELS) +chains=$(2) > $(3) 2>&1; \
	status=$$?; grep '^chain\|SCAN\|ERROR' $(3) | tail -12; \
	[ $$status -eq 0 ] && grep -q '^SCAN PASS' $(3)
