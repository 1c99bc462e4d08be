# PORT BUFFERS
# Every port keeps the buffer that the flow put on it before global placement, since sign-off wants one at each port
# that switches and the top's timing repairs removed two of them (core_rst_n, tp_eg0_valid).
set kept 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set_dont_touch [get_cells [$inst getName]]
      incr kept
    }
  }
}
puts "Port buffers kept: $kept"
