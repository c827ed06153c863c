# Command lines of the synthesis, layout and equivalence tools. The Makefile calls only these.

# the flow platform's copies of the kit's Liberty where it has them, as in sign-off
PLATFORM_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
KIT_SRAM_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
STDCELL_SLOW := $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_MASTERS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
SLOW_LIBS := $(STDCELL_SLOW) $(foreach m,$(SRAM_MASTERS),$(firstword $(wildcard $(PLATFORM_LIB)/$(m)_slow_1p08V_125C.lib) $(KIT_SRAM_LIB)/$(m)_slow_1p08V_125C.lib))

# synthesis: gatesyn at the slow corner, from a copy of the RTL that equivalence later reads too
#  $(call synthesize,OUT_DIR,RTL_FILES,DEFINES)
RTL_COPY = $(addprefix $(BUILD)/rtl_copy/,$(RTL_FILES))
synthesize = rm -rf $(1)/rtl_copy && mkdir -p $(1)/rtl_copy $(1)/logs && cp --parents $(2) $(1)/rtl_copy/ && \
	SYNTH_DEFINES="$(3)" gatesyn tools/synth.tcl $(1) $(THREADS) $(addprefix $(1)/rtl_copy/,$(2)) > $(1)/logs/synth.log 2>&1 \
	|| { tail -20 $(1)/logs/synth.log; exit 1; }

# layout: laypnr runs one flow/ script, from FLOW_INPUT (a database, a DEF or "netlist")
#  $(call layout,SCRIPT,INPUT,OUTPUT[,BUILD_DIR])
layout = mkdir -p $(or $(4),$(BUILD))/logs && FLOW_BUILD=$(or $(4),$(BUILD)) FLOW_INPUT=$(2) FLOW_OUTPUT=$(3) FLOW_HOOKS=tools/hooks \
	laypnr -exit -no_splash -threads $(THREADS) -log $(or $(4),$(BUILD))/logs/$(1).log flow/$(1).tcl > /dev/null 2>&1 \
	|| { grep -E 'ERROR|Error' $(or $(4),$(BUILD))/logs/$(1).log | tail -20; exit 1; }

comma := ,
space := $(subst ,, )
LIBERTY_LIST = [$(subst $(space),$(comma) ,$(foreach l,$(SLOW_LIBS),'$(l)'))]

# equivalence: eqcheck, in two proofs that chain
#  rtl: the synthesized netlist against the RTL, guided by the synthesis stages
#  layout: the last layout netlist against the synthesized one, register by register, with scan_en
#  held low and the scan outputs taken off both, since the chains exist only in the layout
# eqcheck refuses paths through a symbolic link and inputs in its working folder, so each proof
# runs in the real build folder with its inputs one folder below
#  $(call equivalence,LAYOUT_NETLIST[,SYNTH_DIR,RTL_FILES,DEFINES,PROOF_DIR]), by default the flow's own
EQUIV_DIR = $(realpath $(BUILD))/equiv
equiv_common = "verilog_design1_top: capon" "verilog_design2_top: capon" "liberty_files: $(LIBERTY_LIST)" \
	"clock: [clk, hclk]" "control_rule: off" "reset: {rst_n: 0, hresetn: 0}" "reset_cycles: 4" \
	"unset_registers: chosen_after_reset" "threads: $(THREADS)" "budget_wall_s: 900" "report_json: report.json"
equivalence = $(call prove,$(1),$(or $(2),$(BUILD)),$(or $(3),$(RTL_FILES)),$(if $(2),$(4),$(RTL_DEFINES)),$(or $(5),$(if $(2),$(realpath $(2))/equiv,$(EQUIV_DIR))))
prove = rm -rf $(5) && mkdir -p $(5)/rtl/in $(5)/layout/in && \
	gatesyn ref --top capon $(foreach d,$(4),-D $(d)) $(foreach l,$(SLOW_LIBS),--lib $(l)) -o $(5)/rtl/in/ref.v $(addprefix $(2)/rtl_copy/,$(3)) \
		> $(5)/equiv_ref.log 2>&1 && \
	cp $(2)/synth.v $(5)/rtl/in/capon.v && cp -r $(2)/hints $(5)/rtl/in/hints && \
	printf '%s\n' "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/capon.v', 'in/ref.v.boxes']" \
		$(equiv_common) "mode: replace" "golden_x: free" "coarse_cells: true" "hints: ['in/hints']" \
		> $(5)/rtl/job.yaml && \
	cp $(2)/synth_netlist_without_scan.v $(5)/layout/in/golden.v && \
	cp $(basename $(1))_without_scan.v $(5)/layout/in/capon.v && \
	printf '%s\n' "input_paths: [in/golden.v, in/capon.v]" $(equiv_common) "mode: replace" "constants: {scan_en: 0}" \
		> $(5)/layout/job.yaml && \
	for proof in rtl layout; do \
		( cd $(5)/$$proof && eqcheck --config job.yaml > log.txt 2>&1 ) \
		|| { echo "equivalence: $$proof proof failed"; tail -20 $(5)/$$proof/log.txt; exit 1; }; \
		grep -m1 Verdict $(5)/$$proof/log.txt; \
	done

# the layout proof of prove on a bad netlist, in the same job: it passes only when eqcheck ends with
# exit 1 and a difference, since exit 2 (no answer within budget_wall_s) decides nothing
#  $(call refute,LAYOUT_NETLIST,SYNTH_DIR,PROOF_DIR)
refute = rm -rf $(3) && mkdir -p $(3)/layout/in && proof=$$(realpath $(3))/layout && \
	cp $(2)/synth_netlist_without_scan.v $$proof/in/golden.v && \
	cp $(basename $(1))_without_scan.v $$proof/in/capon.v && \
	printf '%s\n' "input_paths: [in/golden.v, in/capon.v]" $(equiv_common) "mode: replace" "constants: {scan_en: 0}" \
		> $$proof/job.yaml && \
	{ ( cd $$proof && eqcheck --config job.yaml > log.txt 2>&1 ); status=$$?; \
	  grep -m1 'Found difference for' $$proof/log.txt; grep -m1 Verdict $$proof/log.txt; \
	  if [ $$status -eq 1 ] && grep -q 'Verdict: NOT-EQUIVALENT' $$proof/log.txt; then \
		echo "equivalence: bad input refuted"; \
	  else echo "equivalence: bad input not refuted (exit $$status)"; tail -5 $$proof/log.txt; exit 1; fi; }

# the ECO: laypnr runs eco/eco.tcl on the routed base database
eco_layout = FLOW_BUILD=$(BUILD) FLOW_INPUT=$(1) FLOW_HOOKS=tools/hooks \
	laypnr -exit -no_splash -threads $(THREADS) -log $(BUILD)/logs/eco.log eco/eco.tcl > /dev/null 2>&1 \
	|| { grep -E 'ERROR|Error' $(BUILD)/logs/eco.log | tail -20; exit 1; }

# closure figures of one stage's database
stage_figures = FLOW_BUILD=$(BUILD) FLOW_INPUT=$(1) FIGURE_STAGE=$(2) FIGURE_OUT=$(3) FLOW_HOOKS=tools/hooks \
	laypnr -exit -no_splash -threads $(THREADS) -log $(3).log scripts/stage_figures.tcl > /dev/null 2>&1 \
	|| { grep -E 'ERROR|Error' $(3).log | tail -20; exit 1; }

# ECO equivalence: the ECO layout's netlist against the base layout's, register by register, with
# scan_en held low and the scan outputs taken off both
eco_equivalence = rm -rf $(EQUIV_DIR)/eco && mkdir -p $(EQUIV_DIR)/eco/in && \
	cp $(1) $(EQUIV_DIR)/eco/in/golden.v && cp $(2) $(EQUIV_DIR)/eco/in/capon.v && \
	printf '%s\n' "input_paths: [in/golden.v, in/capon.v]" $(equiv_common) "mode: replace" "constants: {scan_en: 0}" \
		> $(EQUIV_DIR)/eco/job.yaml && \
	( cd $(EQUIV_DIR)/eco && eqcheck --config job.yaml > log.txt 2>&1 ) \
		|| { echo "equivalence: eco proof failed"; tail -20 $(EQUIV_DIR)/eco/log.txt; exit 1; }; \
	grep -m1 Verdict $(EQUIV_DIR)/eco/log.txt

# hand-off views: laypnr writes one corner's timing view a session
handoff_view = FLOW_INPUT=$(1) HANDOFF_CORNER=$(2) HANDOFF_DIR=$(3) HANDOFF_SDC="$(4)" HANDOFF_SPEF=$(5) \
	laypnr -exit -no_splash -threads $(THREADS) -log $(3)/handoff_$(2).log flow/handoff.tcl > /dev/null 2>&1 \
	|| { grep -E 'ERROR|Error' $(3)/handoff_$(2).log | tail -20; exit 1; }

# two RTL revisions against each other, in three proofs that chain: each revision's synthesized netlist
# against its RTL, guided by its synthesis stages, and the two netlists register by register, where a
# copy of a clock gate stands for the gate that it copies
#  $(call rtl_equivalence,RTL_FILES,GOLDEN_DEFINES,REVISED_DEFINES,PROOF_DIR[,NETLIST_KEYS])
#  NETLIST_KEYS: more job lines for the netlist proof, such as "clock_gates: as_enables", where a
#  clock gate of the revised netlist stands for a load enable of the golden one
rtl_equivalence = rm -rf $(4) && \
	$(call synthesize,$(4)/golden/synth,$(1),$(2)) && $(call synthesize,$(4)/revised/synth,$(1),$(3)) && \
	for side in golden revised; do \
		defines="$(2)"; [ $$side = revised ] && defines="$(3)"; \
		mkdir -p $(4)/$$side/rtl/in && \
		gatesyn ref --top capon $$(for d in $$defines; do printf -- '-D %s ' $$d; done) $(foreach l,$(SLOW_LIBS),--lib $(l)) \
			-o $(4)/$$side/rtl/in/ref.v $(addprefix $(4)/$$side/synth/rtl_copy/,$(1)) > $(4)/$$side/ref.log 2>&1 && \
		cp $(4)/$$side/synth/synth.v $(4)/$$side/rtl/in/capon.v && cp -r $(4)/$$side/synth/hints $(4)/$$side/rtl/in/hints && \
		printf '%s\n' "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/capon.v', 'in/ref.v.boxes']" \
			$(equiv_common) "mode: replace" "golden_x: free" "coarse_cells: true" "hints: ['in/hints']" \
			> $(4)/$$side/rtl/job.yaml && \
		( cd $(4)/$$side/rtl && eqcheck --config job.yaml > log.txt 2>&1 ) \
		|| { echo "equivalence: the $$side RTL proof failed"; tail -20 $(4)/$$side/rtl/log.txt; exit 1; }; \
		echo "$$side RTL: $$(grep -m1 Verdict $(4)/$$side/rtl/log.txt)"; \
	done && \
	mkdir -p $(4)/netlists/in && cp $(4)/golden/synth/synth.v $(4)/netlists/in/golden.v && \
	cp $(4)/revised/synth/synth.v $(4)/netlists/in/capon.v && \
	printf '%s\n' "input_paths: [in/golden.v, in/capon.v]" $(equiv_common) "mode: replace" "registers: paired" "cloned_gates: allow" $(5) \
		> $(4)/netlists/job.yaml && \
	( cd $(4)/netlists && eqcheck --config job.yaml > log.txt 2>&1 ) \
	|| { echo "equivalence: the netlist proof failed"; tail -20 $(4)/netlists/log.txt; exit 1; }; \
	echo "netlists: $$(grep -m1 Verdict $(4)/netlists/log.txt)"

# a mutant of the sign-off command's draw against the RTL it was drawn from, outputs alone compared
# (registers free), for a survivor that no test of the locked bench can reach: each side is
# synthesized, the mutant's RTL after one sed expression on one file
#  $(call mutant_equivalence,RTL_FILES,DEFINES,SED_EXPRESSION,FILE,PROOF_DIR)
mutant_equivalence = rm -rf $(5) && mkdir -p $(5)/mutant_rtl $(5)/proof/in && \
	cp --parents $(1) $(5)/mutant_rtl/ && sed -i '$(3)' $(5)/mutant_rtl/$(4) && \
	! cmp -s $(4) $(5)/mutant_rtl/$(4) && { diff $(4) $(5)/mutant_rtl/$(4) > $(5)/mutation.diff; true; } && \
	$(call synthesize,$(5)/golden,$(1),$(2)) && \
	$(call synthesize,$(5)/mutant,$(addprefix $(5)/mutant_rtl/,$(1)),$(2)) && \
	cp $(5)/golden/synth.v $(5)/proof/in/golden.v && cp $(5)/mutant/synth.v $(5)/proof/in/mutant.v && \
	printf '%s\n' "input_paths: [in/golden.v, in/mutant.v]" $(equiv_common) "mode: replace" "constants: {scan_en: 0}" \
		"clock_gates: as_enables" > $(5)/proof/job.yaml && \
	( cd $(5)/proof && eqcheck --config job.yaml > log.txt 2>&1 ) \
	|| { echo "mutant equivalence: not proved"; grep -m1 Verdict $(5)/proof/log.txt; exit 1; }; \
	echo "mutant equivalence: $$(grep -m1 Verdict $(5)/proof/log.txt)"
