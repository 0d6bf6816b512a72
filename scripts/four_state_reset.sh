#!/bin/sh
set -eu
root=$(cd "$(dirname "$0")/.." && pwd)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=RM_IHPSG13_1P_512x64_c2_bm_bist

fail() {
  echo "FAIL four_state_reset: $*"
  exit 1
}

# the RTL by default, or a netlist given as the first argument
source=${1:-${FOUR_STATE_SOURCE:-rtl}}
rtl=${FOUR_STATE_RTL:-$root/rtl}
if [ "$source" = rtl ]; then
  [ -d "$rtl" ] || fail "no RTL folder $rtl"
  design=$(python3 "$root/scripts/rtl_files.py" "$root" | sed "s|$root/rtl|$rtl|g")
else
  [ -f "$source" ] || fail "no netlist $source"
  design=$source
fi
command -v iverilog >/dev/null || fail "iverilog is not on PATH"

work=${FOUR_STATE_WORK:-$root/build/four_state_reset}
rm -rf "$work"
mkdir -p "$work"

# the kit's models of the SRAM and of every cell, the clock gate included
# Icarus ignores the models' timing and reports each conditional edge path of their specify
# blocks as unsupported, so those lines are not shown with an error.
iverilog -g2012 -DFUNCTIONAL -s four_state_reset_tb -o "$work/four_state_reset.vvp" \
  "$root/scripts/four_state_reset_tb.sv" $design \
  "$kit/sg13g2_sram/verilog/$sram.v" "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  > "$work/build.log" 2>&1 || {
  grep -v 'ifnone with an edge-sensitive path\|constant selects in always_' "$work/build.log" | head -n 20
  fail "Icarus cannot build the simulation of $source (see $work/build.log)"
}

vvp -n "$work/four_state_reset.vvp" > "$work/run.log" 2>&1 || true
cat "$work/run.log"
tail -n 3 "$work/run.log" | grep -q '^PASS four_state_reset' || fail "see $work/run.log"
