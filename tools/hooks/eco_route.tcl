# Incremental placement and routing of the ECO steps by laypnr's follow_edits: its first call opens a session that
# records the edits, and its second legalizes the cells that changed, routes the nets that changed, globally and in
# detail, and extracts the routed design again for timing.
proc eco_route_begin {} {
  follow_edits
}

proc eco_route_finish {} {
  set result [follow_edits -detailed -extract_args [list -ext_model_file $::env(RCX_RULES)]]
  puts "routed the edits: $result"
  if {![dict exists $result violations] || [dict get $result violations] > 0} {
    error "the edits left routing violations"
  }
}

# Keeps nets to a range of routing layers, which the routers and later repairs follow as far as they can; laypnr's
# set_net_routing.
proc eco_route_layers {nets bottom top} {
  set_net_routing -layers $bottom-$top [get_nets $nets]
}
