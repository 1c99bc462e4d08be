foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

# SCAN OUTPUTS
# The chains are taken off the comparison, so their outputs leave the netlist as they leave the reference.
foreach bterm [$block getBTerms] {
  if {[string match $::env(DROP_PORTS) [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

# PHYSICAL-ONLY CELLS
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)
