# BARRED CELLS
# The flow's floorplan step repairs timing before it bars any cell, so the barred cells are set here.
set_dont_use $::env(DONT_USE_CELLS)

# BLOCK OUTLINE
source $::env(FLOW_DIR)/sas_link/geometry.tcl
if {[lane_count] % 2} {
  error "The lanes stand in two rows, so their number must be even: [lane_count]"
}
lassign [die_size] width height
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $::lane_margin $::lane_margin \
  [expr {$width - $::lane_margin}] [expr {$height - $::lane_margin}]]
puts [format "Block outline: %d lanes of %.3f x %.3f um, die %.3f x %.3f um" [lane_count] {*}[lane_size] $width $height]
