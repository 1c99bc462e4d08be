# BARRED CELLS
# The flow's floorplan step repairs timing before it bars any cell, so the barred cells are set here.
set_dont_use $::env(DONT_USE_CELLS)

# LANE OUTLINE
# The outline is frozen in config.mk once a lane has been placed. Until then it is sized here from the netlist.
if {[env_var_exists_and_non_empty DIE_AREA]} {
  return
}

# Cells count with their scan twins, which replace the flops right after the floorplan.
set db [ord::get_db]
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(R|L|SL)$} [$master getName] -> edge drive vt]} {
    set master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Cells and SRAMs fill 56% of the core. Two rows of four lanes, a 40 um strip and 10 um channels make the block 2:1 when
# a lane is 17.5 um wider than tall: 4 W + 5 x 10 = 2 (40 + 2 H + 2 x 10).
set core_area [expr {($cell_area + $macro_area) / 0.56}]
set excess 17.5
set height [expr {(sqrt($excess * $excess + 4 * $core_area) - $excess) / 2}]
set row 0.27
set site 0.054
set height [expr {ceil($height / $row) * $row}]
set width [expr {ceil($core_area / $height / $site) * $site}]

# A margin of four rows all round leaves the die on the row and site grid.
set margin [expr {4 * $row}]
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
puts [format "Lane outline: cells %.1f um2, SRAMs %.1f um2, core %.3f x %.3f um, die %s" \
  $cell_area $macro_area $width $height $::env(DIE_AREA)]
