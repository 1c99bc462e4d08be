# Parasitics of a routed level for flat timing. Environment: LEFS (technology first), DEF, PLATFORM_DIR, RCX_RULES and
# SPEF.
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# EXTRACTION
# The platform's via resistances come from its RC settings, as in the flow's own extraction and the lane's views. They
# are in the cells' unit of kohm, which no Liberty sets in this session. A lane is a macro here, so the top's nets end
# at its pins and the lane's SPEF carries them on inside it.
set_cmd_units -resistance 1kohm
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF)
