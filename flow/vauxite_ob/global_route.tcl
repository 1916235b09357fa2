# Global-route layers and capacities

# Clock nets above the cell rows, as in the slice
set_routing_layers -signal M2-M7 -clock M4-M7

# Clock spacing
# The tree builder gives each tree's root net double spacing. Around the
# spine's event queues, where every entry has its own clock gate, those
# roots kept the global router in overflow rounds for over 20 minutes,
# dropping the rule from one or two nets a round. The rule is taken off
# every tree root here, ahead of routing.
set released 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] != "NULL" } {
    $net setNonDefaultRule NULL
    incr released
  }
}
utl::info FLW 976 "double spacing taken off $released clock nets"

# Capacity held back per layer
# The platform's 0.25 on every layer. Holding back M2 0.5 and M3 0.35, as the
# slice does, left more overflow than the spine's channels could clear.
set_global_routing_layer_adjustment M2-M7 0.25
