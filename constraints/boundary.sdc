# PORT DRIVE AND LOAD
# Timing views of a level leave the drivers out, since a view would count the clock port's driver into every arc.
if {![info exists ::timing_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]
