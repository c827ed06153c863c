# supply feed points at the block's edges, for IR analysis with the supply entering where the SoC's grid
# continues the block's; the grid is the same in every layout of the outline, so the base layout of
# record serves both speed grades
FEED_DEF ?= build/flow/final.def

.PHONY: feed-points

feed-points: signoff/feed_edges.toml signoff/feed_tm2.toml

signoff/feed_%.toml: $(FEED_DEF) scripts/feed_points.py
	python3 scripts/feed_points.py $(FEED_DEF) --feed $* -o $@
