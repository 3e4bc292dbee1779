#!/bin/bash
# Icarus run of tb/fourstate_tb.sv on the synthesized netlist with the kit's cell and SRAM models.
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-build/tarbes_evb/results/ihp-sg13g2/tarbes_evb/base/1_2_yosys.v}
shift || true
[ -f "$netlist" ] || { echo "FOURSTATE FAIL: no netlist $netlist"; exit 1; }

out=${FOURSTATE_BUILD:-build/fourstate}
mkdir -p $out
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

# The kit's models carry specify blocks that Icarus only partly reads; their
# notes go to the log, errors stop the run.
iverilog -g2012 -DFUNCTIONAL -o $out/fourstate.vvp -s fourstate_tb \
  tb/fourstate_tb.sv "$netlist" \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $kit/sg13g2_stdcell/verilog/sg13g2_udp.v > $out/compile.log 2>&1 || { grep -v "sorry" $out/compile.log | tail -20; exit 1; }

vvp -n $out/fourstate.vvp "$@" | tee $out/run.log
grep -q "^FOURSTATE PASS" $out/run.log
