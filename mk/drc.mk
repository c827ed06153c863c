# the kit's full rule deck, its extra rules included, on one GDS; it runs for hours on this block, so
# make signoff leaves it out ([decks] extra_rules = false) and it runs by hand, alone or beside one other run
EXTRA_DRC_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc
EXTRA_DRC_GDS ?= $(BUILD)/final.gds
EXTRA_DRC_OUT ?= $(BUILD)/extra_drc/$(basename $(notdir $(EXTRA_DRC_GDS)))
EXTRA_DRC_THREADS ?= 4

.PHONY: extra-drc

extra-drc: $(EXTRA_DRC_GDS)
	rm -rf $(EXTRA_DRC_OUT) && mkdir -p $(EXTRA_DRC_OUT)
	klayout -b -r $(EXTRA_DRC_DECK) -rd input=$(EXTRA_DRC_GDS) -rd topcell=capon -rd run_mode=deep \
		-rd threads=$(EXTRA_DRC_THREADS) -rd report=$(EXTRA_DRC_OUT)/report.lyrdb \
		-rd log=$(EXTRA_DRC_OUT)/deck.log > $(EXTRA_DRC_OUT)/run.log 2>&1
	python3 scripts/drc_markers.py $(EXTRA_DRC_OUT)/report.lyrdb
