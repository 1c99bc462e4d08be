# LANES
# Lane c + columns stands behind lane c, every lane R0, so that one abstract and one timing view serve them all.
source $::env(FLOW_DIR)/sas_link/geometry.tcl
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "sas_lane"} {
    continue
  }
  if {![regexp {(\d+)\D*$} [$inst getName] -> lane]} {
    error "No lane number in [$inst getName]"
  }
  place_macro -macro_name [$inst getName] -location [lane_origin $lane] -orientation R0 -exact
  puts [format "Lane %d (%s) at %.3f %.3f" $lane [$inst getName] {*}[lane_origin $lane]]
}
