# supply feed points at the TopMetal2 strap ends on the west and east edges, where the SoC's grid meets
# the block's supply pins; every revision shares the outline and grid of the base layout of record
FEED_DEF ?= build/flow/final.def

.PHONY: feed-points

feed-points: signoff/feed_tm2.toml

signoff/feed_%.toml: $(FEED_DEF) scripts/feed_points.py
	python3 scripts/feed_points.py $(FEED_DEF) --feed $* -o $@
