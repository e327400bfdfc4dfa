#!/usr/bin/env bash
# usage: run.sh [DATABASE.odb] [--break-chain N]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/scan_shift
build=${SCAN_SHIFT_BUILD:-$root/build/scan_shift}
build_limit=${SCAN_SHIFT_BUILD_SECONDS:-3600}
run_limit=${SCAN_SHIFT_RUN_SECONDS:-3600}
database=${SCAN_SHIFT_DATABASE:-}
break_chain=
while [ $# -gt 0 ]; do
  case $1 in
    --break-chain)
      [ $# -ge 2 ] || { echo "scan_shift: --break-chain needs a chain"; exit 2; }
      break_chain=$2
      shift 2
      ;;
    -*) echo "scan_shift: unknown option $1"; exit 2 ;;
    *) database=$1; shift ;;
  esac
done

fail() {
  echo "scan_shift: $1"
  echo "scan_shift: FAIL"
  exit 1
}

for tool in openroad yosys verilator timeout nice; do
  command -v $tool >/dev/null || fail "$tool not found"
done
[ -n "$database" ] || fail "no database given (argument or SCAN_SHIFT_DATABASE)"
[ -f "$database" ] || fail "database $database not found"
[ -z "$break_chain" ] || [[ $break_chain =~ ^([0-9]|1[0-9]|2[0-3])$ ]] || fail "--break-chain takes a chain from 0 to 23"
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
liberty=${FLOW_HOME:-}/platforms/asap7/lib/NLDM
[ -d "$cells" ] || fail "ASAP7 cell models not found under \$FLOW_HOME ($cells)"
mkdir -p "$build/models"

# netlist
netlist=$build/moorea_imp.v
export SCAN_SHIFT_DATABASE=$database SCAN_SHIFT_NETLIST=$netlist
if [ -n "$break_chain" ]; then
  export SCAN_SHIFT_BREAK_CHAIN=$break_chain
fi
rm -f "$netlist"
timeout 900 nice openroad -exit -no_splash -threads 4 "$here/write_netlist.tcl" > "$build/netlist.log" 2>&1 \
  || fail "openroad could not write the netlist, see $build/netlist.log"
grep "^scan_shift:" "$build/netlist.log" | grep -v "leaving out"
scan_flops=$(sed -n 's/^scan_shift: .* \([0-9][0-9]*\) scan flops$/\1/p' "$build/netlist.log")
[ -s "$netlist" ] && [ -n "$scan_flops" ] || fail "no netlist or scan flop count, see $build/netlist.log"

# combinational cells from the kit's models, renamed for the LVT and SLVT libraries
combinational=()
for group in AO OA INVBUF SIMPLE; do
  model=$(ls "$cells"/asap7sc7p5t_${group}_RVT_*.v 2>/dev/null | head -1)
  [ -n "$model" ] || fail "no $group model in $cells"
  combinational+=("$model")
  for flavor in L SL; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" "$model" > "$build/models/${group}_$flavor.v"
    combinational+=("$build/models/${group}_$flavor.v")
  done
done

# the kit's flops are UDPs, which verilator evaluates in place, so one edge passes a bit
# through several flops; the flops come from the liberty functions instead
sequential=$build/models/sequential.v
libraries=()
for flavor in RVT LVT SLVT; do
  library=$(ls "$liberty"/asap7sc7p5t_SEQ_${flavor}_TT_nldm_*.lib* 2>/dev/null | head -1)
  [ -n "$library" ] || fail "no $flavor SEQ liberty in $liberty"
  libraries+=("read_liberty -ignore_miss_func $library;")
done
yosys -q -l "$build/models/sequential.log" -p "${libraries[*]} write_verilog -noattr $sequential" > /dev/null 2>&1 \
  || fail "yosys could not write the flop models, see $build/models/sequential.log"

# read_liberty leaves the clock gates out, so each one in use gets the latch model
gates=()
for gate in $(grep -o "\bICGx[0-9a-zA-Z]*_ASAP7_75t_[A-Z]*\b" "$netlist" | sort -u); do
  sed "s/ICGx1_ASAP7_75t_R/$gate/" "$here/ICGx1_ASAP7_75t_R.v" > "$build/models/$gate.v"
  gates+=("$build/models/$gate.v")
done

# build
# the tree builder's load cells (clkload*) leave their outputs open
started=$SECONDS
timeout "$build_limit" nice verilator --binary --timing -j 4 --top-module scan_shift_tb \
  --timescale 1ns/1ps --x-assign unique --x-initial unique -Wno-SPECIFYIGN -Wno-PINMISSING \
  --Mdir "$build/obj" -o scan_shift_sim \
  "$here/scan_shift_tb.sv" "$netlist" "$root"/rtl/models/*.sv \
  "${combinational[@]}" "$sequential" "${gates[@]}" > "$build/build.log" 2>&1
status=$?
[ $status -ne 124 ] || fail "verilator build did not finish in $build_limit s"
[ $status -eq 0 ] || fail "verilator build failed, see $build/build.log"
echo "scan_shift: verilator build took $((SECONDS - started)) s"

# every flop starts from a random value, since verilator has no unknown state; a chain
# whose output depends on anything but its scan input then fails the comparison
started=$SECONDS
timeout "$run_limit" nice "$build/obj/scan_shift_sim" +verilator+rand+reset+2 +verilator+seed+${SCAN_SHIFT_SEED:-7} \
  +scan_flops=$scan_flops +max_length=$((scan_flops + 1)) > "$build/simulation.log" 2>&1
status=$?
cat "$build/simulation.log"
[ $status -ne 124 ] || fail "simulation did not finish in $run_limit s"
echo "scan_shift: simulation took $((SECONDS - started)) s"
[ $status -eq 0 ] || fail "simulation exited with $status"
grep -q "^scan_shift: 24 passed, 0 failed$" "$build/simulation.log" || fail "no passing summary in $build/simulation.log"
echo "scan_shift: PASS"
