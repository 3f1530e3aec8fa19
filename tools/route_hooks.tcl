# the router's own command holds the clock trunks to their layer range
set_net_routing -layers $::env(CLOCK_TRUNK_LAYERS) [get_nets $::clock_trunk_nets]

# detailed routing takes the trunks first, and only without timing keeps
# them to their guides' layers
set ::trunk_route_args [list -first_nets $::clock_trunk_nets -no_timing]
