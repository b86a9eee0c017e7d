# DETAILED ROUTE
# With the macro clock buffers, one short between scan_in[0] and a seq_radius pin
# net at the spine edge's west end held the router for over 15 minutes without
# end, and rerouting the two nets left one short. After 5 minutes the markers go
# to the reroute rounds, and then to up to three further calls, which go on from
# the wires around the knot.
set route_time_limit 300
set route_extra_calls 3
