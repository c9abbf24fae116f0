# layout steps that need the place-and-route tool's own commands

# nets held to a range of routing layers by both routers
proc hold_nets_on_layers {nets layers} {
  set_net_routing -layers $layers [lmap net $nets { get_nets [$net getName] }]
}
