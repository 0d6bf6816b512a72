#!/bin/sh
set -eu
root=$(cd "$(dirname "$0")/.." && pwd)
results=${RESULTS:-$root/build/flow/results/ihp-sg13g2/loss_processor/base}
reports=${REPORTS:-$root/build/flow/reports/ihp-sg13g2/loss_processor/base}
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=RM_IHPSG13_1P_512x64_c2_bm_bist
threads=${NUM_CORES:-4}

fail() {
  echo "FAIL scan_flush: $*"
  exit 1
}

database=${1:-${CHECK_ODB:-}}
if [ -z "$database" ]; then
  database=$results/6_final.odb
  [ -f "$database" ] || database=$results/3_place.odb
fi
chains=${2:-${SCAN_REPORT:-$reports/3_3_scan_chains.rpt}}
[ -f "$database" ] || fail "no database $database"
[ -f "$chains" ] || fail "no scan report $chains"
for tool in openroad yosys verilator; do
  command -v $tool >/dev/null || fail "$tool is not on PATH"
done

work=${SCAN_FLUSH_WORK:-$root/build/scan_flush}
rm -rf "$work"
mkdir -p "$work"

# chain lengths from the flow's scan report
if ! awk '
  /^chain [0-9]+ length [0-9]+ first / { length_of[$2] = $4; count++; next }
  /^(scan_enable|test_enable): / { next }
  { print "unparsed line: " $0 > "/dev/stderr"; bad = 1 }
  END {
    if (bad) exit 1
    if (count != 8) { print count " chains in the report, not 8" > "/dev/stderr"; exit 1 }
    for (chain = 0; chain < 8; chain++) {
      if (!(chain in length_of)) { print "no chain " chain > "/dev/stderr"; exit 1 }
      printf "+length%d=%d\n", chain, length_of[chain]
    }
  }' "$chains" > "$work/plusargs" 2> "$work/report.log"; then
  fail "$chains: $(head -n 3 "$work/report.log")"
fi

# netlist of the database, after the case under test if one is given
# Verilator refuses an instance that shares its name with a net, as the scan enable trees'
# buffers and some clock buffers do, so such instances are renamed in the written copy.
cat > "$work/netlist.tcl" <<EOF
read_db {$database}
if { [info exists ::env(CASE)] } {
  source \$::env(CASE)
}
set block [ord::get_db_block]
foreach inst [\$block getInsts] {
  if { [\$block findNet [\$inst getName]] != "NULL" } {
    \$inst rename "[\$inst getName]_cell"
  }
}
write_verilog {$work/netlist.v}
EOF
openroad -no_init -no_splash -exit "$work/netlist.tcl" > "$work/netlist.log" 2>&1 \
  || fail "cannot write the netlist of $database (see $work/netlist.log)"

# cell models from the kit's Liberty, and the clock gate from its own model
yosys -q -l "$work/cells.log" -p "read_liberty -ignore_miss_func $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $work/cells.v" \
  || fail "cannot build the cell models (see $work/cells.log)"

memory=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
verilator --binary --timing -j "$threads" --top-module scan_flush_tb --Mdir "$work/obj" \
  -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
  "$root/scripts/scan_flush_tb.sv" "$work/netlist.v" "$work/cells.v" "$root/tests/clock_gate_cell.sv" \
  "$memory/$sram.v" "$memory/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  > "$work/build.log" 2>&1 || fail "the testbench does not build (see $work/build.log)"

"$work/obj/Vscan_flush_tb" +verilator+rand+reset+2 +verilator+seed+7 $(cat "$work/plusargs") \
  > "$work/run.log" 2>&1 || true
grep -v '^- ' "$work/run.log" || true
tail -n 5 "$work/run.log" | grep -q '^PASS scan_flush' || fail "see $work/run.log"
