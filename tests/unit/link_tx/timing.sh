#!/bin/sh
set -e
unit=${1:-tx_sched}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${BUILD_DIR:-$root/build/unit_link_tx}/timing_$unit
lib=$out/lib
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p "$lib"
export TMPDIR=/tmp

# Liberty copies, unpacked where the tools run
for group in AO OA SIMPLE INVBUF; do
  [ -f "$lib/$group.lib" ] || zcat "$nldm"/asap7sc7p5t_${group}_RVT_SS_nldm_2*.lib.gz > "$lib/$group.lib"
done
[ -f "$lib/SEQ.lib" ] || cp "$nldm/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" "$lib/SEQ.lib"
liberty="-liberty $lib/SIMPLE.lib -liberty $lib/INVBUF.lib -liberty $lib/AO.lib -liberty $lib/OA.lib"

# Mapping with fanout buffering and sizing, since the netlist is timed unplaced
cat > "$out/abc.script" <<ABC
&get -n
&st
&syn2
&if -g -K 6
&synch2
&if -g -K 6
&synch2
&nf -D 709
&put
buffer -p
upsize -D 709
dnsize -D 709
stime -p
ABC

cat > "$out/synth.ys" <<YS
read_verilog -lib $root/rtl/sram_1r1w_128x64.v
read_liberty -lib $lib/SEQ.lib
read_verilog $root/rtl/clock_gate.v
read_verilog $root/rtl/$unit.v $root/rtl/tx_crc.v $root/rtl/crc32_dword.v
synth -top $unit -flatten
dfflibmap -liberty $lib/SEQ.lib
abc -D 709 -script $out/abc.script $liberty -liberty $lib/SEQ.lib
opt_clean
tee -o $out/cells.txt stat $liberty -liberty $lib/SEQ.lib
write_verilog -noattr $out/$unit.netlist.v
YS
yosys -q -l "$out/yosys.log" "$out/synth.ys"
# Loop and function variables are left as signed wires, which the timer's reader refuses
sed -i '/\$func\$/d; s/wire signed /wire /' "$out/$unit.netlist.v"

cat > "$out/sta.tcl" <<TCL
foreach file [glob $lib/*.lib] { read_liberty \$file }
read_verilog $out/$unit.netlist.v
link_design $unit
create_clock -name core_clk -period 709 [get_ports core_clk]
set_clock_uncertainty 21 [get_clocks core_clk]
set_input_delay 80 -clock core_clk [delete_from_list [all_inputs] [get_ports core_clk]]
set_output_delay 0 -clock core_clk [all_outputs]
set_load 2 [all_outputs]
report_checks -from [all_registers -clock_pins] -to [all_registers -data_pins] -path_delay max -fields {fanout net} -digits 1
report_checks -path_delay max -digits 1 -format end -group_path_count 5
report_wns
report_tns
TCL
if [ "$unit" = tx_sched ]; then
  # The scheduler loop: paths that start at the request and pick state
  echo 'report_checks -through [get_nets {req[0] req[1] req_ctrl last[*] grant_valid}] -path_delay max -fields {fanout net} -digits 1' > "$out/loop.tcl"
  sed -i "/^report_wns/e cat $out/loop.tcl" "$out/sta.tcl"
fi
sta -no_init -exit "$out/sta.tcl" > "$out/sta.log" 2>&1
grep -E "Number of cells|Chip area" "$out/cells.txt" | tail -2
grep -E "^wns|^tns|slack" "$out/sta.log"
