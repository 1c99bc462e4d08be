# MOVED PINS AND THEIR PORT CELLS
# Moves the pins of the groups in ECO_MOVED_GROUPS west by ECO_PIN_SHIFT um, keeping their shapes and order. The ports
# come from the ECO revision's pin order file, and the pins west to east must then follow that file. Every top port
# has a buffer at its pin, and these buffers, or a hold buffer that stands in for one, are placed again under the new
# pins, so that the long wire runs from a buffer and not from the port. The hook ECO_ROUTE_TCL legalizes them and
# routes what changed. Writes ECO_OUTPUT.
source $::env(PROJECT_DIR)/eco/load.tcl
source $::env(PROJECT_DIR)/eco/changes.tcl
source $::env(ECO_ROUTE_TCL)
eco_load $::env(RESULTS_DIR)/$::env(ECO_INPUT)
set before [eco_cells]
eco_route_begin
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set shift [expr {round($::env(ECO_PIN_SHIFT) * $dbu)}]

proc read_order {file} {
  set channel [open $file]
  set rows {}
  foreach line [split [read $channel] \n] {
    if {$line eq "" || [string match #* $line] || [string match order,* $line]} continue
    lappend rows [split $line ,]
  }
  close $channel
  return $rows
}
set order [read_order $::env(ECO_PIN_ORDER)]

# SHAPES
set moved {}
foreach row $order {
  lassign $row number port group side layer
  if {$group ni $::env(ECO_MOVED_GROUPS)} continue
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "$port of $::env(ECO_PIN_ORDER) is no port"
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
    error "$port has other than one pin shape"
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  if {[[$box getTechLayer] getName] ne $layer} {
    error "$port lies on [[$box getTechLayer] getName], not on $layer"
  }
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 - $shift}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  place_pin -pin_name $port -layer $layer -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
    -pin_size [list [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
  lappend moved $bterm
}
puts "moved [llength $moved] pins of $::env(ECO_MOVED_GROUPS) west by [expr {double($shift) / $dbu}] um"

# ORDER
set north {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  lappend north [list [$bterm getName] [expr {[$box xMin] + [$box xMax]}]]
}
set found [lmap entry [lsort -integer -index 1 $north] {lindex $entry 0}]
set wanted [lmap row $order {lindex $row 1}]
if {$found ne $wanted} {
  foreach a $found b $wanted {
    if {$a ne $b} {
      error "pins west to east differ from $::env(ECO_PIN_ORDER) first at $a, where it has $b"
    }
  }
}

# WIRES
foreach bterm $moved {
  set wire [[$bterm getNet] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# PORT CELLS
# ECO_PORT_CELLS set to 0 leaves them where they stand, to measure the move of the pins alone.
# The base keeps a strip free of cells under each landing span, which is given up here.
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
# The highest row under the north edge
set top_row ""
foreach row [$block getRows] {
  if {$top_row eq "" || [lindex [$row getOrigin] 1] > [lindex [$top_row getOrigin] 1]} {
    set top_row $row
  }
}
set row_y [lindex [$top_row getOrigin] 1]
set site_width [[$top_row getSite] getWidth]

set ports [lmap bterm $moved {$bterm getName}]

set placed 0
foreach port [expr {$::env(ECO_PORT_CELLS) ? $ports : {}}] {
  set bterm [$block findBTerm $port]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set cells {}
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      error "$port reaches the block [$inst getName] without a buffer"
    }
    set signals [lmap mterm [$master getMTerms] {
      expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getName]}
    }]
    if {[llength $signals] != 2} {
      error "$port reaches [$inst getName] ([$master getName]), which is no buffer"
    }
    lappend cells $inst
  }
  foreach inst $cells {
    # The base kept its port buffers from sizing; the moved ones now drive long nets and are sized with the rest
    $inst setDoNotTouch 0
    set width [[$inst getMaster] getWidth]
    set x [expr {($pin_x - $width / 2) / $site_width * $site_width}]
    $inst setLocation $x $row_y
    $inst setOrient [$top_row getOrient]
    $inst setPlacementStatus PLACED
    incr placed
  }
}
puts "placed $placed port cells under the [llength $ports] moved pins"

# BASE REPEATERS
# The base's own repeaters ran each moved net from its logic to the old pin. Left in, they would take the net there and
# back: an output of ingress channel 3, whose register stands 17 um from its new pin, ran 160 um east to the old pin
# and 150 um back. A run of plain buffers between the port cell and the logic, each driving the next alone, is taken
# out, so the port cell joins the logic's own net. Hold buffers on an input stay, since the input's short path needs
# them at FF.
proc plain_buffer {inst} {
  set master [$inst getMaster]
  if {![regexp {^(BUF|HB)} [$master getName]] || [$inst isDoNotTouch]} {
    return 0
  }
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  expr {$signals == 2}
}

proc buffer_pin {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {($direction eq "input") == [$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no $direction pin"
}

proc net_loads {net} {
  lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

set unwound {}
foreach port [expr {$::env(ECO_PORT_CELLS) ? $ports : {}}] {
  set bterm [$block findBTerm $port]
  foreach iterm [[$bterm getNet] getITerms] {
    set cell [$iterm getInst]
    if {[$bterm getIoType] eq "OUTPUT"} {
      # Back from the port cell's input, through buffers that drive nothing else
      set net [[buffer_pin $cell input] getNet]
      while {1} {
        set driver ""
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver [$other getInst]
          }
        }
        if {$driver eq "" || ![plain_buffer $driver] || [llength [net_loads $net]] != 1 || [$net isSpecial]} break
        lappend unwound [$driver getName]
        set net [[buffer_pin $driver input] getNet]
      }
    } else {
      # On from the port cell's output, through buffers that are their net's only load
      set net [[buffer_pin $cell output] getNet]
      while {1} {
        set loads [net_loads $net]
        if {[llength $loads] != 1 || $net eq "NULL"} break
        set load [[lindex $loads 0] getInst]
        if {![plain_buffer $load] || [string match hold* [$load getName]]} break
        lappend unwound [$load getName]
        set net [[buffer_pin $load output] getNet]
      }
    }
  }
}
if {[llength $unwound]} {
  remove_buffers {*}$unwound
}
puts "took out [llength $unwound] base repeaters on the moved nets"

# LONG NETS
# Each moved port cell now drives, or is driven by, a net of about 150 um to the channel logic, which took up to 250 ps
# on the crowded lower layers (M6 and M7 have no room for them). Such a net gets repeaters evenly spaced on a line, one
# for each ECO_REPEATER_SPACING um of that line. On an input, the line runs from the port cell to the middle of the
# loads that it drives, and the repeaters take over all of them. On an output, it runs from the net's driver to the
# port cell, and the repeaters drive the port cell alone: the driver often has other loads beside it, and a line to
# the middle of all loads would leave the port cell at the end of an unbuffered wire of over 100 um.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc repeater_count {from_x from_y to_x to_y spacing} {
  expr {int((abs($to_x - $from_x) + abs($to_y - $from_y)) / $spacing)}
}

proc repeater_place {from_x from_y to_x to_y step count dbu} {
  list [expr {($from_x + ($to_x - $from_x) * $step / ($count + 1.0)) / $dbu}] \
    [expr {($from_y + ($to_y - $from_y) * $step / ($count + 1.0)) / $dbu}]
}

set spacing [expr {$::env(ECO_REPEATER_SPACING) * $dbu}]
set repeaters 0
set long_nets 0
foreach port [expr {$::env(ECO_PORT_CELLS) ? $ports : {}}] {
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  foreach iterm [$port_net getITerms] {
    set cell [$iterm getInst]
    foreach other [$cell getITerms] {
      set net [$other getNet]
      if {$net eq "NULL" || $net eq $port_net || [$net getSigType] ne "SIGNAL"} continue
      set driver [net_driver $net]
      if {$driver eq ""} {
        error "[$net getName] has no driver in the top"
      }
      lassign [[$driver getInst] getLocation] from_x from_y
      if {[$bterm getIoType] eq "OUTPUT"} {
        # From the port cell's input back towards the driver, each repeater drives the one placed before it
        lassign [$cell getLocation] to_x to_y
        set count [repeater_count $from_x $from_y $to_x $to_y $spacing]
        set load [get_pins [$cell getName]/[[$other getMTerm] getName]]
        for {set step $count} {$step >= 1} {incr step -1} {
          set new [insert_buffer -load_pins $load -buffer_cell $::env(ECO_REPEATER_CELL) \
            -location [repeater_place $from_x $from_y $to_x $to_y $step $count $dbu] -buffer_name eco_repeater \
            -net_name eco_long]
          set load [get_pins -of_objects $new -filter "direction == input"]
          incr repeaters
        }
      } else {
        set loads [lmap load [$net getITerms] {expr {$load eq $driver ? [continue] : [[$load getInst] getLocation]}}]
        set to_x [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 0}]] / [llength $loads]}]
        set to_y [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / [llength $loads]}]
        set count [repeater_count $from_x $from_y $to_x $to_y $spacing]
        # From the far end back to the port cell, each repeater goes after the port cell and takes over what it drove
        for {set step $count} {$step >= 1} {incr step -1} {
          insert_buffer -net [get_nets [[$driver getNet] getName]] -buffer_cell $::env(ECO_REPEATER_CELL) \
            -location [repeater_place $from_x $from_y $to_x $to_y $step $count $dbu] -buffer_name eco_repeater \
            -net_name eco_long
          incr repeaters
        }
      }
      incr long_nets
    }
  }
}
puts "placed $repeaters repeaters on $long_nets long nets"


set locked [eco_hold_others $before]
eco_route_finish
eco_release $locked
eco_report "after the move"
eco_report_changes "move" $before [eco_cells]
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
