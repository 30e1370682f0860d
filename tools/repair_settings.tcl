# repair keeps going on the ends within reach when some miss, and may spend area for speed, since the core is
# sized by the srams' stacks and has room
set_opt_config -close_reachable 1 -area_per_period 10
set_effort high

# every port keeps a buffer of its own, which sign-off asks at each port that switches
set_opt_config -keep_port_buffers 1

# rebuilt logic keeps to each cone's own leaves, since cones written anew from nearby nets left the Gardner
# error register undecided by the equivalence checker after 900 s
set_opt_config -keep_cones 1
