# Command lines of the synthesis, layout and equivalence tools. The Makefile calls only these.

KIT_STDCELL := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
KIT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MASTERS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
SLOW_LIBS := $(KIT_STDCELL)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach m,$(SRAM_MASTERS),$(KIT_SRAM)/lib/$(m)_slow_1p08V_125C.lib)

# synthesis: gatesyn at the slow corner
synthesize = gatesyn tools/synth.tcl $(BUILD) $(THREADS) $(RTL_FILES) > $(BUILD)/logs/synth.log 2>&1 || { tail -20 $(BUILD)/logs/synth.log; exit 1; }

# layout: laypnr runs one flow/ script, from FLOW_INPUT (a database or "netlist")
layout = FLOW_BUILD=$(BUILD) FLOW_INPUT=$(2) FLOW_OUTPUT=$(3) FLOW_HOOKS=tools/hooks \
	laypnr -exit -no_splash -threads $(THREADS) -log $(BUILD)/logs/$(1).log flow/$(1).tcl > /dev/null 2>&1 \
	|| { grep -E 'ERROR|Error' $(BUILD)/logs/$(1).log | tail -20; exit 1; }

# equivalence: eqcheck of the last layout netlist against the RTL
# the scan outputs are taken off both designs and scan_en is held low, since the chains exist only in
# the layout; runs in the real folder, with every input one folder below it
EQUIV_DIR = $(realpath $(BUILD))/equiv
equivalence = rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/ref $(EQUIV_DIR)/net && \
	gatesyn ref --top capon $(foreach l,$(SLOW_LIBS),--lib $(l)) \
		$(foreach k,0 1 2 3 4 5 6 7,--remove-port 'scan_out[$(k)]') \
		-o $(EQUIV_DIR)/ref/ref.v $(RTL_FILES) > $(BUILD)/logs/equiv_ref.log 2>&1 && \
	cp $(1) $(EQUIV_DIR)/net/capon.v && \
	printf '%s\n' \
		"input_paths: [['ref/ref.v', 'ref/ref.v.boxes'], ['net/capon.v', 'ref/ref.v.boxes']]" \
		"verilog_design1_top: capon" \
		"verilog_design2_top: capon" \
		"liberty_files: ['$(KIT_STDCELL)/lib/sg13g2_stdcell_slow_1p08V_125C.lib']" \
		"mode: replace" \
		"golden_x: free" \
		"coarse_cells: true" \
		"clock: [clk, hclk]" \
		"control_rule: off" \
		"constants: {scan_en: 0}" \
		"threads: $(THREADS)" \
		"budget_wall_s: 1500" \
		"report_json: report.json" > $(EQUIV_DIR)/job.yaml && \
	cd $(EQUIV_DIR) && eqcheck --config job.yaml > log.txt 2>&1 \
	|| { tail -30 $(EQUIV_DIR)/log.txt; exit 1; }
