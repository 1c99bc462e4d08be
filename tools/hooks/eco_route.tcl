# Incremental placement and routing of the ECO steps by laypnr's follow_edits: its first call opens a session that
# records the edits, and its second legalizes the cells that changed, routes the nets that changed, globally and in
# detail, and extracts the routed design again for timing.
proc eco_route_begin {} {
  follow_edits
}

proc eco_route_finish {} {
  set result [follow_edits -detailed -extract_args [list -ext_model_file $::env(RCX_RULES)]]
  puts "routed the edits: $result"
  if {![dict exists $result violations]} {
    error "the router gave no count of violations"
  }
  # follow_edits stops the detailed router after a few passes. What it leaves, a further run of the router and then
  # laypnr's finish_route mend, and the wires are extracted again.
  if {[dict get $result violations] > 0} {
    detailed_route -droute_end_iter 40 -verbose 1
    set left [finish_route]
    puts "finish_route: $left violations left"
    if {$left > 0} {
      error "the edits left $left routing violations"
    }
    extract_parasitics -ext_model_file $::env(RCX_RULES)
  }
}
