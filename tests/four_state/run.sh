#!/usr/bin/env bash
# usage: run.sh [--skip-reset] [--direct]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${FOUR_STATE_BUILD:-$root/build/four_state}
limit=${FOUR_STATE_SECONDS:-600}
defines=()
direct=0
for argument in "$@"; do
  case $argument in
    --skip-reset) defines+=(-DSKIP_RESET) ;;
    --direct) direct=1 ;;
    *) echo "four_state: unknown option $argument"; exit 2 ;;
  esac
done

fail() {
  echo "four_state: $1"
  echo "four_state: 0 passed, 1 failed"
  exit 1
}

for tool in iverilog vvp yosys timeout; do
  command -v $tool >/dev/null || fail "$tool not found"
done

mkdir -p "$build"
rtl_files=("$root/rtl/moorea_pkg.sv")
for file in "$root"/rtl/*.sv; do
  [ "$file" = "$root/rtl/moorea_pkg.sv" ] || rtl_files+=("$file")
done
models=("$root"/rtl/models/*.sv "$root/tests/four_state/ICGx1_ASAP7_75t_R.v")

# icarus cannot index packed arrays of the rtl with loop variables, so by default the
# design is elaborated by yosys and simulated flat; --direct compiles the rtl itself
if [ $direct -eq 1 ]; then
  design=("${rtl_files[@]}" "${models[@]}")
else
  yosys -q -l "$build/elaborate.log" \
    -p "read_slang --top moorea_imp ${rtl_files[*]} ${models[*]}" \
    -p "hierarchy -top moorea_imp" \
    -p "proc" \
    -p "bmuxmap; demuxmap; bwmuxmap" \
    -p "opt_clean" \
    -p "write_verilog -noattr $build/moorea_imp_elaborated.v" \
    > /dev/null 2>&1 || fail "yosys elaboration failed, see $build/elaborate.log"
  design=("$build/moorea_imp_elaborated.v")
fi

iverilog -g2012 "${defines[@]}" -s four_state_tb -o "$build/four_state.vvp" \
  "$root/tests/four_state/four_state_tb.sv" "${design[@]}" > "$build/compile.log" 2>&1
status=$?
grep -v "sorry: constant selects" "$build/compile.log" | head -20
[ $status -eq 0 ] || fail "iverilog compile failed, see $build/compile.log"

timeout "$limit" vvp -n "$build/four_state.vvp" > "$build/simulation.log" 2>&1
status=$?
cat "$build/simulation.log"
[ $status -ne 124 ] || fail "simulation did not finish in $limit s"
[ $status -eq 0 ] || fail "vvp exited with $status"
grep -qx "four_state: 1 passed, 0 failed" "$build/simulation.log" || exit 1
