# metal-only change on both layouts of record: spare cells and new Metal1 to Metal4 wiring alone
CHANGE_FILE ?= change/err_irq.txt
CHANGE_BUILD := $(BUILD)/change
CHANGE_LAYERS := Metal1,Via1,Metal2,Via2,Metal3,Via3,Metal4
CHANGE_SCRIPTS := scripts/metal_change.py scripts/layout_def.py scripts/metal_change_route.tcl scripts/metal_change_timing.tcl
REVISION_final := base
REVISION_eco := eco

.PHONY: change change-check

change: $(CHANGE_BUILD)/final.def $(CHANGE_BUILD)/final.gds $(CHANGE_BUILD)/eco.def $(CHANGE_BUILD)/eco.gds

$(CHANGE_BUILD)/%.def: $(BUILD)/%.def $(CHANGE_FILE) $(CHANGE_SCRIPTS)
	mkdir -p $(@D)
	python3 scripts/metal_change.py --def $< --change $(CHANGE_FILE) --revision $(REVISION_$*) \
		--work $(CHANGE_BUILD)/$* --output $@ --threads $(THREADS)

$(CHANGE_BUILD)/%.gds: $(CHANGE_BUILD)/%.def scripts/gds.py
	klayout -zz -r scripts/gds.py -rd def_file=$< -rd gds_file=$@ > $(CHANGE_BUILD)/gds_$*.log 2>&1

# each changed layout against its layout of record: the DEF, the GDS layers, and the router's rule
# check and the kit's deck over the window of the change
change-check: $(foreach revision,final eco,change-check-$(revision))

change-check-%: $(CHANGE_BUILD)/%.def $(CHANGE_BUILD)/%.gds $(BUILD)/%.gds
	status=0; \
	python3 scripts/check_metal_change.py --record $(BUILD)/$*.def --changed $(CHANGE_BUILD)/$*.def \
		--report $(CHANGE_BUILD)/$*/nets.txt || status=1; \
	klayout -zz -r scripts/gds_layers.py -rd record=$(BUILD)/$*.gds -rd changed=$(CHANGE_BUILD)/$*.gds \
		-rd allowed=$(CHANGE_LAYERS) -rd report=$(CHANGE_BUILD)/$*/layers.txt || status=1; \
	python3 scripts/check_metal_change_drc.py --record $(BUILD)/$*.def --changed $(CHANGE_BUILD)/$*.def \
		--window $(CHANGE_BUILD)/$*/window.txt --work $(CHANGE_BUILD)/$*/drc \
		--gds-record $(BUILD)/$*.gds --gds-changed $(CHANGE_BUILD)/$*.gds || status=1; \
	exit $$status

# the changed base layout's own layout proof against a bad input, which it must refute: the copy of
# the netlist has the inverter that drives the interrupt-source register's D (change/err_irq.txt,
# inv_0) turned into a buffer, so irq rises after reset
FAULT_INSTANCE := spare_113_inv_0
FAULT_MASTER := sg13g2_buf_2
FAULT_PINS := Y=X
CHANGE_FAULT ?= $(CHANGE_BUILD)/fault

.PHONY: change-equiv-fault

change-equiv-fault: $(CHANGE_BUILD)/final_netlist.v $(CHANGE_BUILD)/synth_netlist.v scripts/netlist_fault.py
	rm -rf $(CHANGE_FAULT)/netlist && mkdir -p $(CHANGE_FAULT)/netlist
	for netlist in final_netlist final_netlist_without_scan; do \
		python3 scripts/netlist_fault.py --netlist $(CHANGE_BUILD)/$$netlist.v --output $(CHANGE_FAULT)/netlist/$$netlist.v \
			--instance $(FAULT_INSTANCE) --master $(FAULT_MASTER) $(addprefix --pin ,$(FAULT_PINS)) || exit 1; \
	done
	$(call refute,$(CHANGE_FAULT)/netlist/final_netlist.v,$(CHANGE_BUILD),$(CHANGE_FAULT)/equiv)
