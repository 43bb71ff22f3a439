# a length bound puts a net ahead of the others in both routers
foreach {name length} $::clock_nets {
    set_net_routing -max_length $length [get_nets [string map {[ \\[ ] \\]} $name]]
}
