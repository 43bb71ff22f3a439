# a length bound puts a net ahead of the others in both routers
foreach {name length} $::clock_nets {
    set_net_routing -max_length $length [get_nets [string map {[ \\[ ] \\]} $name]]
}
# a release's own clock steps before the first global route, where its flow names a script for them
if {[info exists ::env(ROUTE_CLOCKS_SCRIPT)] && $::env(ROUTE_CLOCKS_SCRIPT) ne ""} {
    source $::env(ROUTE_CLOCKS_SCRIPT)
}
