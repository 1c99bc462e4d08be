# SCAN FLOPS
# Every flop with a scan twin is replaced by it, under its own name and on its own nets. The twins have only QN, as the
# flops do, so the logic keeps its polarity. SE goes to scan_en. SI holds the flop's own QN until the chains are stitched
# after global placement. Flops with an asynchronous set or clear have no twin and stay as they are.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}

foreach flop [$block getInsts] {
  set master [[$flop getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(R|L|SL)$} $master -> edge drive vt]} {
    if {[string match DFF* $master]} {
      lappend kept "[$flop getName] ($master)"
    }
    continue
  }
  set name [$flop getName]
  set twin [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt] scan_swap_$swapped]
  foreach pin {CLK D QN} {
    [$twin findITerm $pin] connect [[$flop findITerm $pin] getNet]
  }
  [$twin findITerm SE] connect $scan_enable
  [$twin findITerm SI] connect [[$flop findITerm QN] getNet]
  odb::dbInst_destroy $flop
  $twin rename $name
  incr swapped
}

puts "Scan swap: $swapped flops replaced by scan flops, [llength $kept] left without a twin"
foreach flop $kept {
  puts "  no scan twin: $flop"
}
