# Power split (runs/power_split.rst): the sign-off command's power check of one configuration on
# the whole workload run and on each of its phases, each window in a run of its own with its own
# output folder, so that no run empties another's reports.
#
# The windows are the workload's phases as the top level's ports show them, printed by
# tb/lp/capon_lp_checks.sv (FIGURE lp_start_ns and lp_acc_end_ns) in an RTL run of the locked
# workload at 7.692 ns; the revisions are cycle for cycle alike at the ports, so they hold for
# the netlists and for the low-power revision:
#   bringup       0 to the START write: bring-up, ID and register reads, 4,096 steering writes
#   accumulation  START to the last snapshot beat before the first pixel
#   imaging       from there to the end: loading, factorization and imaging of 16 gates
#
#   make power-split SPLIT_CONFIG=signoff/capon_change.toml SPLIT_NAME=change
SPLIT_CONFIG ?= signoff/capon_change.toml
SPLIT_NAME ?= change
# the netlist whose names give each unnamed cell its unit
SPLIT_NETLIST ?= build/flow/change/final_netlist.v
SPLIT_OUT ?= build/split
SPLIT_CORES ?= 3
SPLIT_START_NS ?= 690433
SPLIT_ACC_END_NS ?= 757935
SPLIT_PHASES := whole bringup accumulation imaging
split_window_whole :=
split_window_bringup := from_ns = 0\nto_ns = $(SPLIT_START_NS)\n
split_window_accumulation := from_ns = $(SPLIT_START_NS)\nto_ns = $(SPLIT_ACC_END_NS)\n
split_window_imaging := from_ns = $(SPLIT_ACC_END_NS)\n

.PHONY: power-split power-split-table

$(SPLIT_OUT)/$(SPLIT_NAME)_%.toml: $(SPLIT_CONFIG)
	mkdir -p $(SPLIT_OUT)
	printf 'include = ["$(SPLIT_CONFIG)"]\n$(if $(split_window_$*),\n[power]\n$(split_window_$*))' > $@

$(SPLIT_OUT)/$(SPLIT_NAME)_%/report.json: $(SPLIT_OUT)/$(SPLIT_NAME)_%.toml
	signoff run $< --only power -j $(SPLIT_CORES) --out $(SPLIT_OUT)/$(SPLIT_NAME)_$* > $(SPLIT_OUT)/$(SPLIT_NAME)_$*.log 2>&1; \
	  tail -3 $(SPLIT_OUT)/$(SPLIT_NAME)_$*.log; test -s $@

power-split: $(foreach p,$(SPLIT_PHASES),$(SPLIT_OUT)/$(SPLIT_NAME)_$(p)/report.json)
	python3 scripts/power_split.py --name $(SPLIT_NAME) --out $(SPLIT_OUT) --netlist $(SPLIT_NETLIST) \
	  --phases $(SPLIT_PHASES) > $(SPLIT_OUT)/$(SPLIT_NAME)_split.txt
	cat $(SPLIT_OUT)/$(SPLIT_NAME)_split.txt
