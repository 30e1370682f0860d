# repair keeps going on the ends within reach when some miss
set_opt_config -close_reachable 1
set_effort high

# cell area and power count against the release's goals, so repair takes the default price of speed in area, and
# setup repair gives the slack beyond its target back for area and power
set_opt_config -spend_slack 1

# every port keeps a buffer of its own, which sign-off asks at each port that switches
set_opt_config -keep_port_buffers 1

# rebuilt logic keeps to each cone's own leaves, since cones written anew from nearby nets left the Gardner
# error register undecided by the equivalence checker after 900 s
set_opt_config -keep_cones 1

# estimates foretell the extraction from the rules that the sign-off's extractor reads, also after the flow's
# scripts set the platform's wire values
set_extraction_rules_file $::env(RCX_RULES) -flow
