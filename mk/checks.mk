include tools/scan.mk

CHECK_DEF ?= $(BUILD)/final.def
CHECK_NETLIST ?= $(BUILD)/final.v
CHECK_SYNTH ?= $(BUILD)/synth.v
# extracted for a routed layout, estimated before routing
CHECK_PARASITICS ?= extracted
CHECK_THREADS ?= 2
CHECK_TIME_LIMIT ?= 3600
# named by the layout's folder and stage, so that the base and ECO layouts keep their own results
CHECK_DIR = build/checks/$(notdir $(patsubst %/,%,$(dir $(CHECK_DEF))))_$(basename $(notdir $(CHECK_DEF)))

.PHONY: own-checks clock-slew clock-skew hold-buffers utilization outline scan-shift sram-leads

# two sessions of two threads at a time
OWN_CHECKS := clock-slew clock-skew hold-buffers utilization outline scan-shift
ifneq ($(GRADE),130)
OWN_CHECKS += sram-leads
endif
own-checks:
	$(MAKE) -k -j2 --output-sync=target $(OWN_CHECKS)

# clock tables, one for each mode and corner
CLOCK_SDC_func := $(FUNC_SDC)
CLOCK_SDC_shift := $(SHIFT_SDC)
CLOCK_MODES := func shift
CLOCK_CORNERS := slow typ fast
spef_of = $(if $(filter extracted,$(CHECK_PARASITICS)),$(CHECK_DIR)/parasitics/$(1).spef,$(if $(filter estimated,$(CHECK_PARASITICS)),,$(error CHECK_PARASITICS is extracted or estimated)))

$(CHECK_DIR)/parasitics/%.spef: $(CHECK_DEF) scripts/extract.tcl
	mkdir -p $(@D)
	CHECK_DEF=$< CHECK_CORNER=$* CHECK_SPEF=$@.part \
		timeout $(CHECK_TIME_LIMIT) openroad -no_splash -threads $(CHECK_THREADS) -exit scripts/extract.tcl > $(@D)/$*.log 2>&1 \
		|| { tail -5 $(@D)/$*.log; exit 1; }
	mv $@.part $@

define clock_table
$(CHECK_DIR)/clock/$(1)_$(2).tsv: $(CHECK_DEF) scripts/clock_tree.tcl $(CLOCK_SDC_$(1)) $(call spef_of,$(2))
	mkdir -p $$(@D)
	CHECK_DEF=$(CHECK_DEF) CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_SDC=$(CLOCK_SDC_$(1)) \
		CHECK_SPEF=$(call spef_of,$(2)) CHECK_TABLE=$$@.part \
		timeout $(CHECK_TIME_LIMIT) openroad -no_splash -threads $(CHECK_THREADS) -exit scripts/clock_tree.tcl > $$(@D)/$(1)_$(2).log 2>&1 \
		|| { tail -5 $$(@D)/$(1)_$(2).log; exit 1; }
	mv $$@.part $$@
endef
$(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS),$(eval $(call clock_table,$(mode),$(corner)))))

CLOCK_TABLES = $(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS),$(CHECK_DIR)/clock/$(mode)_$(corner).tsv))
FUNC_TABLES = $(foreach corner,$(CLOCK_CORNERS),$(CHECK_DIR)/clock/func_$(corner).tsv)

# the specification's 0.75 ns on clock nets, at every pin of both trees
clock-slew: $(CLOCK_TABLES)
	python3 scripts/check_clock_slew.py $^ --limit 0.75 --sdc $(CLOCK_SDC_func) $(CLOCK_SDC_shift)

# 0.9 ns keeps every SRAM read path within its budget even where its read register is the earliest one
clock-skew: $(FUNC_TABLES)
	python3 scripts/check_clock_skew.py $^ --limit 0.9

hold-buffers:
	python3 scripts/check_area.py hold-buffers --def $(CHECK_DEF) --limit 0.02

utilization:
	python3 scripts/check_area.py utilization --def $(CHECK_DEF) --synth $(CHECK_SYNTH) --target 0.56 --tolerance 0.01 \
		$(if $(PIN_RECORD),--outline-of $(PIN_RECORD))

outline:
	python3 scripts/check_area.py outline --def $(CHECK_DEF) --aspect-min 3.5 --aspect-max 4.5

# each memory's lead over its own read registers at the slow corner, derated, on extracted clocks:
# at 7.0 ns the covariance read needs 0.55 ns and the steering read 0.35 ns; at 7.692 ns (the
# low-power revision) the same reads have 0.692 ns more, so no lead is needed there and the bar is
# each read's own setup slack
SRAM_LEAD_MINIMUMS := --minimum RM_IHPSG13_2P_512x32=0.55 --minimum RM_IHPSG13_1P_512x64=0.35
ifeq ($(GRADE),lp)
SRAM_LEAD_MINIMUMS :=
endif
$(CHECK_DIR)/sram_leads.tsv: $(CHECK_DEF) scripts/sram_leads.tcl $(CLOCK_SDC_func) $(call spef_of,slow)
	CHECK_DEF=$(CHECK_DEF) CHECK_SDC=$(CLOCK_SDC_func) CHECK_SPEF=$(call spef_of,slow) CHECK_TABLE=$@.part \
		timeout $(CHECK_TIME_LIMIT) openroad -no_splash -threads $(CHECK_THREADS) -exit scripts/sram_leads.tcl > $(CHECK_DIR)/sram_leads.log 2>&1 \
		|| { tail -5 $(CHECK_DIR)/sram_leads.log; exit 1; }
	mv $@.part $@

sram-leads: $(CHECK_DIR)/sram_leads.tsv
	python3 scripts/check_sram_leads.py $< $(SRAM_LEAD_MINIMUMS)

# scan shift through every chain of the netlist, in the order that the layout stitched
$(CHECK_DIR)/scan/chains.txt: $(CHECK_DEF) scripts/scan_chains.py
	mkdir -p $(@D)
	python3 scripts/scan_chains.py --def $< --output $@.part --order $(@D)/order.txt
	mv $@.part $@

# the netlist is no prerequisite, so that a check never starts a layout stage
scan-shift: $(CHECK_DIR)/scan/chains.txt tb/scan/scan_tb.sv
	$(call scan_shift,$(CHECK_NETLIST),$<,$(CHECK_DIR)/scan/shift.log)

# the ECO targets bind through the ECO constraints alone, since the locked limits set the base's
# 40 ps and 1.2 ns first; the layout is no prerequisite, so that the check never starts the ECO
ECO_CONFIG ?= $(ECO_SIGNOFF)
ECO_DEF ?= $(BUILD)/eco.def
.PHONY: eco-targets
eco-targets:
	python3 scripts/check_eco_targets.py --config $(ECO_CONFIG) --def $(ECO_DEF) \
		--hold-uncertainty 0.06 --max-transition 0.75 --work build/checks/eco_targets

# the worst setup path of each cause that the 143 MHz trial grouped, for the run records
$(CHECK_DIR)/path_causes.tsv: $(CHECK_DEF) scripts/path_causes.tcl $(CLOCK_SDC_func) $(call spef_of,slow)
	CHECK_DEF=$(CHECK_DEF) CHECK_SDC=$(CLOCK_SDC_func) CHECK_SPEF=$(call spef_of,slow) CHECK_TABLE=$@.part \
		timeout $(CHECK_TIME_LIMIT) openroad -no_splash -threads $(CHECK_THREADS) -exit scripts/path_causes.tcl > $(CHECK_DIR)/path_causes.log 2>&1 \
		|| { tail -5 $(CHECK_DIR)/path_causes.log; exit 1; }
	mv $@.part $@

.PHONY: path-causes
path-causes: $(CHECK_DIR)/path_causes.tsv
	cat $<

# closure figures of each stage's database in the build, one row each, for the closure table of the
# grade's record (scripts/stage_figures.tcl); the databases are read as they stand and never rebuilt
# here, and a missing one fails
FIGURE_STAGES := place cts grt route eco
$(BUILD)/reports/stage_figures/%.tsv: scripts/stage_figures.tcl
	@test -f $(BUILD)/$*.odb || { echo "stage-figures: $(BUILD)/$*.odb is missing"; exit 1; }
	@mkdir -p $(@D)
	$(call stage_figures,$(BUILD)/$*.odb,$*,$@)

stage-figures: $(foreach stage,$(FIGURE_STAGES),$(BUILD)/reports/stage_figures/$(stage).tsv)
	@head -1 $< > $(BUILD)/reports/stage_figures.tsv
	@for stage in $(FIGURE_STAGES); do tail -n +2 $(BUILD)/reports/stage_figures/$$stage.tsv; done >> $(BUILD)/reports/stage_figures.tsv
	@column -t -s "$$(printf '\t')" $(BUILD)/reports/stage_figures.tsv
.PHONY: stage-figures
