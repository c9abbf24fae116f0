# Layout steps that need the place-and-route tool's own commands. The flow's scripts call
# these procedures by the project's names, and flow/setup.tcl sources this file.

# nets held to a range of routing layers by both routers
proc hold_nets_on_layers {nets layers} {
  set_net_routing -layers $layers [lmap net $nets { get_nets [$net getName] }]
}

# extraction by the kit's pattern rules
proc use_extraction_rules {file} {
  set_extraction_rules_file $file
}

# routed wires checked for opens and dangling pieces
proc check_routed_wires {} {
  check_wiring
}

# clock nets resized and buffered on their routed wires to a slew limit, in ps
proc repair_clock_slew_on_routes {max_slew route_args} {
  repair_clock_tree -max_slew $max_slew -route_args $route_args
}

# setup and hold repaired on extracted wires, each round routed again; with all_gains,
# late registers may also take an earlier clock
proc repair_timing_on_routes {setup_margin hold_margin route_args {all_gains 0}} {
  set gains [expr {$all_gains ? {-all_gains} : {}}]
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin {*}$gains \
    -route_args $route_args
}
