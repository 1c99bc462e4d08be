# Loads a routed level with all its corners in one session, and gives its timing figures. Sourced by the hand-off
# constraint scripts. Environment: LEFS (technology first), DEF, CORNERS, LIBS_<corner> and SPEF_<corner> for each
# corner, and SDC. Exits with 2 on an input that can't be read.
set corners $::env(CORNERS)

proc stop {text} {
  puts "ERROR $text"
  exit 2
}

proc read_or_stop {command} {
  if {[catch {uplevel #0 $command} message]} {
    stop "$command: $message"
  }
}

proc ps {seconds} {
  format %.3f [sta::time_sta_ui $seconds]
}

# INPUTS
set inputs [concat $::env(LEFS) [list $::env(DEF) $::env(SDC)]]
foreach corner $corners {
  lappend inputs {*}$::env(LIBS_$corner) $::env(SPEF_$corner)
}
foreach file $inputs {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}

# LAYOUT AND LIBRARIES
foreach lef $::env(LEFS) {
  read_or_stop [list read_lef $lef]
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(LIBS_$corner) {
    read_or_stop [list read_liberty -corner $corner $lib]
  }
}
read_or_stop [list read_def $::env(DEF)]

# PARASITICS
proc read_parasitics {} {
  foreach corner $::corners {
    read_or_stop [list read_spef -corner $corner $::env(SPEF_$corner)]
  }
}
read_parasitics

# CONSTRAINTS
# The port budgets count from the clock tree as routed. With every corner loaded, at_mean_arrival takes the register
# nearest the mean arrival at all of them together.
set ::clock_tree_built 1
read_or_stop [list read_sdc $::env(SDC)]

# A port load set after the parasitics is timed without them, so they are read again
read_parasitics

# TIMING FIGURES
# Lines of worst setup and hold slack in ps, for each corner and for each data port at each corner. A port counts as
# constrained where some path through it has a finite slack.
proc timing_figures {} {
  set lines {}
  foreach corner $::corners {
    foreach {check delay} {setup max hold min} {
      set worst ""
      foreach end [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack] {
        if {$worst eq "" || [$end slack] < $worst} {
          set worst [$end slack]
        }
      }
      if {$worst eq ""} {
        stop "no constrained $check path at the $corner corner"
      }
      lappend lines "worst $check $corner [ps $worst]"
    }
  }

  sta::find_requireds
  set ports [[sta::top_instance] pin_iterator]
  while {[$ports has_next]} {
    set pin [$ports next]
    if {[sta::is_clock $pin]} continue
    set worst [dict create]
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        foreach delay {max min} {
          set paths [$vertex path_iterator $edge $delay]
          while {[$paths has_next]} {
            set path [$paths next]
            set slack [$path slack]
            if {abs($slack) > 1.0 || ![regexp {^\S+ (\S+) } [$path tag] -> corner]} continue
            set key "[expr {$delay eq "max" ? "setup" : "hold"}] $corner"
            if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
              dict set worst $key $slack
            }
          }
          $paths finish
        }
      }
    }
    dict for {key slack} $worst {
      lappend lines "port [get_full_name $pin] $key [ps $slack]"
    }
  }
  $ports finish
  return [lsort $lines]
}
