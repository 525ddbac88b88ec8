#!/usr/bin/env bash
# usage: flow/scan_flush.sh DATABASE FOLDER [CHAIN POSITION]
# With CHAIN and POSITION, the flop at that position takes its scan data from
# two places up the chain, so the chain loses one flop. SCAN_CHAINS names
# another chain list than the base's, such as an ECO's.
set -euo pipefail
cd "$(dirname "$0")/.."

database=$1
work=$2
broken_chain=${3:-}
broken_position=${4:-}
chains=${SCAN_CHAINS:-build/flow/scan_chains.txt}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
threads=$(( ${NUM_THREADS:-4} < 4 ? ${NUM_THREADS:-4} : 4 ))

mkdir -p "$work"
test -f "$database" || { echo "$database is missing"; exit 1; }
test -f "$chains" || { echo "$chains is missing"; exit 1; }

# netlist
{
  echo "read_db $database"
  if [ -n "$broken_chain" ]; then
    flop=$(awk -v c="$broken_chain" -v p="$broken_position" '$1 == c && $3 == p { print $4 }' "$chains")
    source=$(awk -v c="$broken_chain" -v p="$((broken_position - 2))" '$1 == c && $3 == p { print $4 }' "$chains")
    [ -n "$flop" ] && [ -n "$source" ] || { echo "no flop at chain $broken_chain position $broken_position"; exit 1; }
    echo "set block [ord::get_db_block]"
    echo "set scan_data [[\$block findInst {$flop}] findITerm SCD]"
    echo "\$scan_data disconnect"
    echo "\$scan_data connect [[[\$block findInst {$source}] findITerm Q] getNet]"
    echo "puts {chain $broken_chain: $flop now shifts from $source}"
  fi
  echo "write_verilog $work/lanciano_ddc.v"
} > "$work/netlist.tcl"
openroad -no_init -exit "$work/netlist.tcl" > "$work/netlist.log" 2>&1 || { tail -n 20 "$work/netlist.log"; exit 1; }
grep -h 'now shifts from' "$work/netlist.log" || true

# cell models
# Yosys leaves out both clock gates, whose Liberty has only a state table, so
# the hand-written model of sg13g2_slgcp_1 stands in.
yosys -q -l "$work/cells.log" -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $work/cells.v" > /dev/null

# simulation
sram=$kit/sg13g2_sram/verilog
srams=()
for macro in $(grep -o 'RM_IHPSG13_[A-Za-z0-9_]*' "$work/lanciano_ddc.v" | sort -u); do
  srams+=("$sram/$macro.v")
done
verilator --binary --timing -j "$threads" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  +define+FUNCTIONAL --top-module scan_flush_tb -Mdir "$work/obj" -o scan_flush_tb \
  "$work/cells.v" tb/models/sg13g2_slgcp_1.v \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "${srams[@]}" \
  "$work/lanciano_ddc.v" tb/scan_flush_tb.sv \
  > "$work/build.log" 2>&1 || { tail -n 40 "$work/build.log"; exit 1; }

# Flops start from random values, so a chain that holds its pattern only
# because of a reset state fails.
"$work/obj/scan_flush_tb" "+chains=$chains" +verilator+rand+reset+2 +verilator+seed+7 \
  > "$work/flush.log" 2>&1 || status=$?
grep -E '^(PASS|FAIL) chain|^chain [0-9]+:' "$work/flush.log" || true
passes=$(grep -c '^PASS chain' "$work/flush.log" || true)
if [ "${status:-0}" -ne 0 ] || [ "$passes" -ne 8 ]; then
  tail -n 3 "$work/flush.log"
  echo "scan flush failed: $passes of 8 chains passed"
  exit 1
fi
echo "scan flush passed: 8 chains"
