# SETTINGS
set top $::env(DESIGN_NAME)
set out $::env(SYNTH_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out
set_thread_count $::env(NUM_CORES)

# LIBRARIES
foreach vt $::env(SYNTH_VT) {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA,SEQ}_${vt}_SS_nldm_*.lib*]] {
    read_liberty $lib
  }
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(SYNTH_VT) {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
}
foreach lef $::env(SYNTH_MACRO_LEFS) {
  read_lef $lef
}

# Flops with no scan twin stay out, as do the platform's small cells, scan flops and clock gates, which come in later or
# from the RTL.
set_dont_use {DFFHQx4_* DFFLQx4_* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set_tie_cells -per_port

# DESIGN
# Registers keep the RTL's names and count, so that the equivalence and RTL checks pair them one to one.
set_register_policy keep
set_keep_registers
set boxes {}
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend boxes -blackbox $box
}
set_reset_inputs $::env(SYNTH_RESETS)
read_rtl -top $top {*}$boxes {*}$::env(SYNTH_FILES)
link_design

# CONSTRAINTS
set scan_en_free 1
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Clock gates that the RTL instantiates stay, also those that are always open
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# SYNTHESIS
# Paths between registers are built 5% shorter than the clock asks, for what placement loses on long wires.
set_layout_estimate -figures {derate 0.05}
synthesize -stages $out/stages
report_results
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
write_netlist $out/synth.v
