#!/usr/bin/env tclsh
# Writes the ECO revision's north-edge pin order to constraints/sas_link_eco.pins.csv from the base revision's order.
# Run from the project's root.
set base constraints/sas_link.pins.csv
set revised constraints/sas_link_eco.pins.csv

# GROUPS, WEST TO EAST
# Transport channels 2 and 3 move about 150 um west, each into the free stretch of edge after the next lane column west
# of its own. Every other group keeps its place.
set order {serdes0 serdes4 egress0 ingress0 egress2 ingress2 serdes1 serdes5 egress1 ingress1 egress3 ingress3 control
  serdes2 serdes6 serdes3 serdes7 ahb}

# BASE ORDER
set channel [open $base]
set rows {}
set header ""
foreach line [split [read $channel] \n] {
  if {$line eq "" || [string match #* $line]} continue
  if {$header eq ""} {
    set header $line
    continue
  }
  lassign [split $line ,] number port group side layer
  dict lappend rows $group [list $port $side $layer]
}
close $channel
if {$header ne "order,port,group,side,layer"} {
  error "$base: header '$header' is not order,port,group,side,layer"
}
if {[lsort [dict keys $rows]] ne [lsort $order]} {
  error "$base holds the groups [dict keys $rows], not those of the ECO revision's order"
}

# REVISED ORDER
set channel [open $revised w]
puts $channel "# Written by eco/write_pin_order.tcl from constraints/sas_link.pins.csv, west to east along the north edge"
puts $channel $header
set number 0
foreach group $order {
  foreach row [dict get $rows $group] {
    lassign $row port side layer
    puts $channel [join [list [incr number] $port $group $side $layer] ,]
  }
}
close $channel
puts "sas_link ECO revision: $number pins"
