# DETAILED ROUTE
# With the macro clock buffers, one short between the pin nets scan_in[0] and
# seq_radius[39] on the spine edge held the router for over 15 minutes without
# end. After 10 minutes the markers go to the reroute rounds, which route the
# nets of a knot again from their guides.
set route_time_limit 600
