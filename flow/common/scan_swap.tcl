# SCAN FLOPS
# Every flop with a scan twin is replaced by it, under its own name and on its own nets. The twins have only QN, as the
# flops do, so the logic keeps its polarity. SE goes to scan_en. SI holds the flop's own QN until the chains are stitched
# after global placement. Flops with an asynchronous set or clear have no twin and stay as they are.
# Both stages of every two-stage synchronizer (sync_2ff, instances u_sync_*) stay plain flops and off the chains, so that
# no scan path reaches a first stage and no chain ends on one.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}
set synchronizers 0

foreach flop [$block getInsts] {
  set master [[$flop getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(R|L|SL)$} $master -> edge drive vt]} {
    if {[string match DFF* $master]} {
      lappend kept "[$flop getName] ($master)"
    }
    continue
  }
  set name [$flop getName]
  if {[string match {*u_sync_*.stage[12]*} $name]} {
    incr synchronizers
    continue
  }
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

puts "Scan swap: $swapped flops replaced by scan flops, $synchronizers synchronizer flops and [llength $kept] without a twin left"
foreach flop $kept {
  puts "  no scan twin: $flop"
}
