BUILD := build/flow
THREADS := 8
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIGNOFF := signoff/capon.toml
LAST_STAGE ?= route

include tools/flow.mk
-include tools/sim.mk
-include mk/checks.mk

.PHONY: synth floorplan place cts grt route final picture early check slack routing equiv signoff ci
.DELETE_ON_ERROR:

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/place.odb
cts: $(BUILD)/cts.odb
grt: $(BUILD)/grt.odb
route: $(BUILD)/route.odb
final: $(BUILD)/final.def $(BUILD)/final.gds

FLOW_COMMON := flow/setup.tcl flow/settings.tcl flow/report.tcl constraints/capon_func.sdc constraints/capon_shift.sdc

$(BUILD)/logs:
	mkdir -p $@

$(BUILD)/synth.v: $(RTL_FILES) constraints/capon_func.sdc tools/synth.tcl | $(BUILD)/logs
	$(synthesize)

$(BUILD)/floorplan.odb: $(BUILD)/synth.v flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl $(FLOW_COMMON)
	$(call layout,floorplan,netlist)

$(BUILD)/place.odb: $(BUILD)/floorplan.odb flow/place.tcl flow/scan_stitch.tcl
	$(call layout,place,$<)

$(BUILD)/cts.odb: $(BUILD)/place.odb flow/cts.tcl
	$(call layout,cts,$<)

$(BUILD)/grt.odb: $(BUILD)/cts.odb flow/grt.tcl
	$(call layout,grt,$<)

$(BUILD)/route.odb: $(BUILD)/grt.odb flow/route.tcl
	$(call layout,route,$<)

$(BUILD)/final.def: $(BUILD)/route.odb flow/final.tcl
	$(call layout,final,$<)

$(BUILD)/final.gds: $(BUILD)/final.def scripts/gds.py
	klayout -zz -r scripts/gds.py -rd def_file=$< -rd gds_file=$@ > $(BUILD)/logs/gds.log 2>&1

# netlists of the synthesis and of a layout stage, each also without the scan outputs
$(BUILD)/synth_netlist.v: $(BUILD)/synth.v flow/netlist.tcl
	$(call layout,netlist,netlist,$@)

$(BUILD)/%_netlist.v: $(BUILD)/%.odb flow/netlist.tcl
	$(call layout,netlist,$<,$@)

picture: runs/capon_placed.png runs/capon_routed.png

# drawn large enough for the cells to show, then reduced
runs/capon_placed.png: $(BUILD)/place.def scripts/picture.tcl
	DEF=$< PNG=$(BUILD)/place.png QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/picture.tcl > $(BUILD)/logs/picture.log 2>&1
	magick $(BUILD)/place.png -resize 1200x -colors 32 $@

runs/capon_routed.png: $(BUILD)/final.def scripts/picture.tcl
	DEF=$< PNG=$(BUILD)/routed.png QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/picture.tcl > $(BUILD)/logs/picture_routed.log 2>&1
	magick $(BUILD)/routed.png -resize 1200x -colors 32 $@

# checks
early: $(BUILD)/place.odb
	signoff run $(SIGNOFF) --early $(BUILD)/place.def

check: $(BUILD)/place.odb
	python3 scripts/check_floorplan.py --def $(BUILD)/place.def --floorplan $(BUILD)/reports/floorplan/floorplan.json

slack: $(BUILD)/$(LAST_STAGE).odb
	python3 scripts/check_slack.py --report $(BUILD)/reports/$(LAST_STAGE)/wns.txt --pending signoff/pending

routing: $(BUILD)/route.odb
	python3 scripts/check_route.py --drc $(BUILD)/reports/route/drc.rpt --figures $(BUILD)/reports/route/route.txt --pending signoff/pending

equiv: $(BUILD)/$(LAST_STAGE)_netlist.v $(BUILD)/synth_netlist.v
	$(call equivalence,$<)

# the project's own checks come from mk/checks.mk; without that file the target own-checks is
# missing and this target fails
signoff: $(BUILD)/final.def $(BUILD)/final.gds
	status=0; signoff run $(SIGNOFF) || status=1; $(MAKE) own-checks || status=1; exit $$status

ci: $(BUILD)/$(LAST_STAGE).odb
	$(MAKE) -k slack routing early check equiv
