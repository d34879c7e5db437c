# Fanout limit for the lane's design repairs
# Sourced ahead of the repairs at placement and at global route. The
# placement's wire estimate read 119 ps of slew on the payload stage's output
# enable (75 loads over 25 x 27 um), global route 241 ps, and the routed
# lane's extraction 270 to 350 ps against the 320 ps limit, so a slew limit
# alone leaves such nets to chance. The limit holds in the flow only; the
# lane's constraints set none.
set_max_fanout $::env(LANE_MAX_FANOUT) [current_design]
puts "fanout: repairs hold nets to $::env(LANE_MAX_FANOUT) loads"
