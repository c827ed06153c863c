BUILD := build/flow
THREADS := 8
# two RTL revisions: the layouts of record implement design_record.json, and the changed revisions
# (the error interrupt, a metal-only change on them) design.json, which defines CAPON_ERR_IRQ
DESIGN := design_record.json
CHANGE_DESIGN := design.json
design_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')
design_defines = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)")).get("defines") or []))')
RTL_FILES := $(call design_files,$(DESIGN))
RTL_DEFINES := $(call design_defines,$(DESIGN))
SIGNOFF := signoff/capon.toml
ECO_SIGNOFF := signoff/capon_eco.toml
# --record after a change that moves the recorded figures
SIGNOFF_FLAGS ?=
LAST_STAGE ?= route

include tools/flow.mk
-include tools/sim.mk
-include mk/checks.mk
include mk/change.mk

.PHONY: synth floorplan place cts grt route final eco handoff picture early check slack routing equiv eco-frozen eco-equiv change-equiv signoff record-checksums ci
.DELETE_ON_ERROR:

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/place.odb
cts: $(BUILD)/cts.odb
grt: $(BUILD)/grt.odb
route: $(BUILD)/route.odb
final: $(BUILD)/final.def $(BUILD)/final.gds
eco: $(BUILD)/eco.def $(BUILD)/eco.gds

FLOW_COMMON := flow/setup.tcl flow/settings.tcl flow/report.tcl constraints/capon_func.sdc constraints/capon_shift.sdc tools/hooks/setup.tcl

$(BUILD)/logs:
	mkdir -p $@

$(BUILD)/synth.v: $(RTL_FILES) $(DESIGN) constraints/capon_func.sdc tools/synth.tcl | $(BUILD)/logs
	$(call synthesize,$(BUILD),$(RTL_FILES),$(RTL_DEFINES))

$(BUILD)/floorplan.odb: $(BUILD)/synth.v flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl $(FLOW_COMMON)
	$(call layout,floorplan,netlist)

$(BUILD)/place.odb: $(BUILD)/floorplan.odb flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl
	$(call layout,place,$<)

$(BUILD)/cts.odb: $(BUILD)/place.odb flow/cts.tcl
	$(call layout,cts,$<)

$(BUILD)/grt.odb: $(BUILD)/cts.odb flow/grt.tcl
	$(call layout,grt,$<)

$(BUILD)/route.odb: $(BUILD)/grt.odb flow/route.tcl
	$(call layout,route,$<)

$(BUILD)/final.def: $(BUILD)/route.odb flow/final.tcl
	$(call layout,final,$<)

$(BUILD)/final.odb: $(BUILD)/final.def ;

$(BUILD)/final.gds: $(BUILD)/final.def scripts/gds.py
	klayout -zz -r scripts/gds.py -rd def_file=$< -rd gds_file=$@ > $(BUILD)/logs/gds.log 2>&1

# ECO revision, on the routed base database
$(BUILD)/eco.def: $(BUILD)/final.def eco/eco.tcl eco/settings.tcl eco/capon_eco.sdc $(FLOW_COMMON)
	$(call eco_layout,$(BUILD)/final.odb)

$(BUILD)/eco.odb: $(BUILD)/eco.def ;

$(BUILD)/eco.gds: $(BUILD)/eco.def scripts/gds.py
	klayout -zz -r scripts/gds.py -rd def_file=$< -rd gds_file=$@ > $(BUILD)/logs/gds_eco.log 2>&1

# netlists of the synthesis and of a layout stage, each also without the scan outputs
$(BUILD)/synth_netlist.v: $(BUILD)/synth.v flow/netlist.tcl
	$(call layout,netlist,netlist,$@)

$(BUILD)/%_netlist.v: $(BUILD)/%.odb flow/netlist.tcl
	$(call layout,netlist,$<,$@)

# changed revisions: the error interrupt, wired into the spare cells of each layout of record, and
# the changed RTL synthesized afresh for their equivalence
CHANGE := $(BUILD)/change
CHANGE_FILES := $(call design_files,$(CHANGE_DESIGN))
CHANGE_DEFINES := $(call design_defines,$(CHANGE_DESIGN))

$(CHANGE)/synth.v: $(CHANGE_FILES) $(CHANGE_DESIGN) constraints/capon_func.sdc tools/synth.tcl
	$(call synthesize,$(CHANGE),$(CHANGE_FILES),$(CHANGE_DEFINES))

$(CHANGE)/synth_netlist.v: $(CHANGE)/synth.v flow/netlist.tcl
	$(call layout,netlist,netlist,$@,$(CHANGE))

$(CHANGE)/%_netlist.v: $(CHANGE)/%.def flow/netlist.tcl
	$(call layout,netlist,$<,$@,$(CHANGE))

# each changed layout against the changed RTL, through its own synthesis
change-equiv: change-equiv-final change-equiv-eco

change-equiv-%: $(CHANGE)/%_netlist.v $(CHANGE)/synth_netlist.v
	$(call equivalence,$<,$(CHANGE),$(CHANGE_FILES),$(CHANGE_DEFINES),$(realpath $(CHANGE))/equiv_$*)

# hand-off views of both delivered revisions, the metal-only changes of the layouts of record: GDS,
# LEF, Liberty at three corners, netlists, SPEF and SDC
HANDOFF := build/handoff
HANDOFF_CORNERS := slow typ fast
DELIVERED_base := $(CHANGE)/final
DELIVERED_eco := $(CHANGE)/eco
SDC_base := constraints/capon_func.sdc
SDC_eco := constraints/capon_func.sdc eco/capon_eco.sdc

define handoff_rules
$(HANDOFF)/$(1)/capon_$(2).spef: $(DELIVERED_$(1)).def scripts/extract.tcl
	mkdir -p $$(@D)
	CHECK_DEF=$$< CHECK_CORNER=$(2) CHECK_SPEF=$$@.part openroad -no_splash -threads $(THREADS) -exit scripts/extract.tcl \
		> $$(@D)/extract_$(2).log 2>&1 || { tail -5 $$(@D)/extract_$(2).log; exit 1; }
	mv $$@.part $$@

$(HANDOFF)/$(1)/capon_$(2).lib: $(DELIVERED_$(1)).def $(HANDOFF)/$(1)/capon_$(2).spef flow/handoff.tcl $(SDC_$(1))
	$$(call handoff_view,$(DELIVERED_$(1)).def,$(2),$$(@D),$(SDC_$(1)),$(HANDOFF)/$(1)/capon_$(2).spef)
endef
$(foreach revision,base eco,$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_rules,$(revision),$(corner)))))

$(HANDOFF)/%/capon.gds: $(CHANGE)/final.gds $(CHANGE)/eco.gds
	mkdir -p $(@D)
	cp $(DELIVERED_$*).gds $@

handoff: $(foreach revision,base eco,$(HANDOFF)/$(revision)/capon.gds $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(revision)/capon_$(corner).lib))

picture: runs/capon_placed.png runs/capon_routed.png runs/capon_spares.png runs/capon_change.png

# drawn large enough for the cells to show, then reduced
runs/capon_placed.png: $(BUILD)/place.def scripts/picture.tcl
	DEF=$< PNG=$(BUILD)/place.png QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/picture.tcl > $(BUILD)/logs/picture.log 2>&1
	magick $(BUILD)/place.png -resize 1200x -colors 32 $@

runs/capon_routed.png: $(BUILD)/final.def scripts/picture.tcl
	DEF=$< PNG=$(BUILD)/routed.png QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/picture.tcl > $(BUILD)/logs/picture_routed.log 2>&1
	magick $(BUILD)/routed.png -resize 1200x -colors 32 $@

# spare clusters over the SRAMs, from the base layout
runs/capon_spares.png: $(BUILD)/final.def scripts/spare_map.py
	python3 scripts/spare_map.py --def $< --svg $(BUILD)/spares.svg
	magick -font DejaVu-Sans $(BUILD)/spares.svg $@

# the window of the metal-only change on the base revision: wiring added and removed on Metal1 to Metal4
runs/capon_change.png: $(CHANGE)/final.gds $(BUILD)/final.gds scripts/change_picture.py
	klayout -zz -r scripts/change_picture.py -rd record=$(BUILD)/final.gds -rd changed=$(CHANGE)/final.gds \
		-rd window=$(CHANGE)/final/window.txt -rd svg=$(BUILD)/change.svg > $(BUILD)/logs/change_picture.log 2>&1
	magick -font DejaVu-Sans $(BUILD)/change.svg -colors 32 $@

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

# the ECO keeps every SRAM where the base layout has it, and its netlist equals the base layout's
eco-frozen: $(BUILD)/eco.def
	python3 scripts/check_eco_frozen.py --base $(BUILD)/final.def --eco $(BUILD)/eco.def --count 14

eco-equiv: $(BUILD)/eco_netlist.v $(BUILD)/final_netlist.v
	$(call eco_equivalence,$(BUILD)/final_netlist_without_scan.v,$(BUILD)/eco_netlist_without_scan.v)

# the layouts of record, and the DEF and GDS checksums under which they were signed off
RECORD_LAYOUTS := $(BUILD)/final.def $(BUILD)/final.gds $(BUILD)/eco.def $(BUILD)/eco.gds
RECORD_SUMS := runs/layouts_of_record.sha256
CHANGED_LAYOUTS := $(CHANGE)/final.def $(CHANGE)/final.gds $(CHANGE)/eco.def $(CHANGE)/eco.gds
CHANGE_SIGNOFF := signoff/capon_change.toml
ECO_CHANGE_SIGNOFF := signoff/capon_eco_change.toml
# 1 signs off the layouts of record again even where they are byte for byte those signed off
RECORD_SIGNOFF ?= 0

# the layouts of record (unless their checksums show them signed off already), then both changed
# revisions, each by the sign-off command and the project's own checks, then the ECO's frozen,
# equivalence and target checks and the change's comparison, equivalence and target checks; the own
# checks come from mk/checks.mk, and without that file the target own-checks is missing and this
# target fails
# the changed revisions' configurations name the changed RTL's own synthesis as their synthesized netlist
signoff: $(RECORD_LAYOUTS) $(CHANGED_LAYOUTS) $(CHANGE)/synth.v $(CHANGE)/final_netlist.v $(CHANGE)/eco_netlist.v
	status=0; \
	if [ "$(RECORD_SIGNOFF)" != 1 ] && sha256sum --check --strict $(RECORD_SUMS); then \
		echo "layouts of record: byte for byte those of $(RECORD_SUMS), not signed off again"; \
	else \
		signoff run $(SIGNOFF_FLAGS) $(SIGNOFF) || status=1; \
		$(MAKE) own-checks || status=1; \
		signoff run $(SIGNOFF_FLAGS) $(ECO_SIGNOFF) || status=1; \
		$(MAKE) own-checks CHECK_DEF=$(BUILD)/eco.def CHECK_NETLIST=$(BUILD)/eco.v || status=1; \
		$(MAKE) -k eco-frozen eco-equiv eco-targets || status=1; \
	fi; \
	signoff run $(SIGNOFF_FLAGS) $(CHANGE_SIGNOFF) || status=1; \
	$(MAKE) own-checks CHECK_DEF=$(CHANGE)/final.def CHECK_NETLIST=$(CHANGE)/final_netlist.v || status=1; \
	signoff run $(SIGNOFF_FLAGS) $(ECO_CHANGE_SIGNOFF) || status=1; \
	$(MAKE) own-checks CHECK_DEF=$(CHANGE)/eco.def CHECK_NETLIST=$(CHANGE)/eco_netlist.v || status=1; \
	$(MAKE) -k change-check change-equiv || status=1; \
	$(MAKE) eco-targets ECO_CONFIG=$(ECO_CHANGE_SIGNOFF) ECO_DEF=$(CHANGE)/eco.def || status=1; \
	exit $$status

# after the layouts of record are signed off
record-checksums: $(RECORD_LAYOUTS)
	{ echo "# DEF and GDS of the layouts of record as signed off, written by make record-checksums"; \
	  sha256sum $(RECORD_LAYOUTS); } > $(RECORD_SUMS)

ci: $(BUILD)/$(LAST_STAGE).odb
	$(MAKE) -k slack routing early check equiv eco-frozen eco-equiv eco-targets
