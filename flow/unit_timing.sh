#!/usr/bin/env bash
# usage: flow/unit_timing.sh TOP OUTDIR FILE... 
# quick synthesis of one unit to LVT cells at SS and its worst paths at 941 ps
set -euo pipefail
top=$1
out=$2
shift 2
mkdir -p "$out"
export TMPDIR=/tmp
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
for f in SIMPLE AO OA INVBUF; do
  zcat $nldm/asap7sc7p5t_${f}_LVT_SS_nldm_*.lib.gz >"$out/$f.lib"
done
cp $nldm/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib "$out/SEQ.lib"
comb="-liberty $out/SIMPLE.lib -liberty $out/AO.lib -liberty $out/OA.lib -liberty $out/INVBUF.lib"

cat >"$out/synth.ys" <<YS
read_liberty -lib $out/SIMPLE.lib
read_liberty -lib $out/AO.lib
read_liberty -lib $out/OA.lib
read_liberty -lib $out/INVBUF.lib
read_liberty -lib $out/SEQ.lib
read_liberty -lib $nldm/fakeram7_64x28.lib
read_liberty -lib $nldm/fakeram7_128x64.lib
read_liberty -lib $nldm/fakeram_256x64.lib
read_slang $* --top $top
synth -top $top -flatten -booth -extra-map $FLOW_HOME/platforms/common/lcu_kogge_stone.v
dfflibmap -liberty $out/SEQ.lib -dont_use DFFHQx4_ASAP7_75t_L
abc -D 941 $comb -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*
opt_clean
stat $comb -liberty $out/SEQ.lib
write_verilog -noattr $out/netlist.v
YS
yosys -q -l "$out/synth.log" -s "$out/synth.ys" >/dev/null

cat >"$out/sta.tcl" <<TCL
read_liberty $out/SIMPLE.lib
read_liberty $out/AO.lib
read_liberty $out/OA.lib
read_liberty $out/INVBUF.lib
read_liberty $out/SEQ.lib
read_liberty $nldm/fakeram7_64x28.lib
read_liberty $nldm/fakeram7_128x64.lib
read_liberty $nldm/fakeram_256x64.lib
read_verilog $out/netlist.v
link_design $top
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk [all_outputs]
set_load 2 [all_outputs]
set_timing_derate -late 1.05
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {fakeram*}]
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout} -digits 1
report_wns
report_tns
TCL
sta -no_init -exit "$out/sta.tcl" | tee "$out/timing.rpt" | tail -60
grep -A3 "Chip area" "$out/synth.log" | head -4
grep "cells$\|Number of cells" "$out/synth.log" | tail -1
