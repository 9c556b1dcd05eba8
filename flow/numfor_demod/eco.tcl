# banned cells replaced alone or with the inverters next to them (alone, in_context), and area
# recovered after the replacement (0, 1)
set eco_replacement in_context
set eco_area_recovery 0

# share of the frozen placed instances, in percent, that the ECO's own changes may take, the slack
# that a buffer or cell must keep to be removed or sized down, and the most loads and the widest
# spread (um, x plus y) of a buffer that is removed
set eco_change_share 3.6
set eco_recovery_setup_floor 0.6
set eco_recovery_hold_floor 0.15
set eco_recovery_fanout 2
set eco_recovery_span 40.0
set eco_recovery_margin 0.3

# frozen cells may be sized where a path misses this setup slack at the slow corner after the
# replacements are sized (0 turns it off). The flow reads the LLR merge's output paths up to about
# 0.2 ns better than sign-off after the kit update, so the rescue keeps 0.3 ns.
set eco_setup_rescue 1
set eco_rescue_margin 0.3
