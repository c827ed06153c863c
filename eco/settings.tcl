# repair targets on the flow's extraction
# sign-off times the slow corner with the maximum RC rules, which read transitions about a tenth
# slower than the flow's nominal extraction, so transition is repaired to 0.6 ns
# the base layout meets the ECO's hold at both corners, so the hold margin only keeps what it has
# setup keeps the routed repair's 0.15 ns, which covers the setup that sign-off's parasitics take
set eco_setup_margin 0.15
set eco_hold_margin 0.03
set eco_slew_margin 20
