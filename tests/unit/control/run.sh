#!/usr/bin/env bash
# usage: tests/unit/control/run.sh [OUTDIR], from the repository root
set -euo pipefail
out=${1:-build/ctl}
mkdir -p "$out"
here=tests/unit/control
verilate="verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style -I$here"

# control unit with the other units modelled in the bench
$verilate --top-module sequencer_tb -Mdir "$out/sequencer_tb" \
  $here/sequencer_tb.sv rtl/dpd_sync.sv rtl/dpd_reset.sv rtl/dpd_ahb_slave.sv rtl/dpd_sequencer.sv rtl/dpd_control.sv \
  >"$out/sequencer_tb.build.log" 2>&1
"$out/sequencer_tb/Vsequencer_tb" >"$out/sequencer_tb.log"

# whole top through its AHB-Lite port
$verilate --top-module control_tb -Mdir "$out/control_tb" \
  $here/control_tb.sv rtl/*.sv rtl/sim/*.sv tb/cells/ICGx1_ASAP7_75t_R.sv \
  >"$out/control_tb.build.log" 2>&1
"$out/control_tb/Vcontrol_tb" >"$out/control_tb.log"

grep -h -E "^FAIL|checks|TEST (PASS|FAIL)" "$out/sequencer_tb.log" "$out/control_tb.log"
grep -q "SEQUENCER TEST PASS" "$out/sequencer_tb.log"
grep -q "CONTROL TEST PASS" "$out/control_tb.log"
