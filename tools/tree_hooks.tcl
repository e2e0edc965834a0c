# Layout steps of the top's H-tree whose options are the layout tool's own

# Nets held to a range of routing layers and routed ahead of the others. The
# length limit is far above any of them, and only gives them that priority.
proc route_first_on_layers {layers nets} {
  set_net_routing -layers $layers -max_length 1000 {*}$nets
}
