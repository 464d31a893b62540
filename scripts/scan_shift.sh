#!/usr/bin/env bash
# Usage: scan_shift.sh LEVEL NETLIST...
# The top level takes its own netlist followed by the lpm_root and lpm_group netlists.
set -euo pipefail
level=${1:-}
netlists=("${@:2}")
repo=$(cd "$(dirname "$0")/.." && pwd)
nldm=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
run_dir=${SCAN_SHIFT_DIR:-$repo/build/scan_shift/$level}
model_dir=${SCAN_SHIFT_MODELS:-$repo/build/scan_shift/models}
optimize=${SCAN_SHIFT_OPT:--O1}
seed=${SCAN_SHIFT_SEED:-1}
timeout=${SCAN_SHIFT_TIMEOUT:-3600}
jobs=${SCAN_SHIFT_JOBS:-3}
export TMPDIR=/tmp

fail() {
  echo "scan_shift $level: FAIL ($*)"
  exit 1
}
trap 'fail "error on line $LINENO of scan_shift.sh"' ERR

case $level in
  lpm_group | lpm_root) dut_define="-DSCAN_SHIFT_DUT=$level" ;;
  dalmatian_lpm) dut_define="-DSCAN_SHIFT_TOP" ;;
  *) fail "unknown level $level" ;;
esac
[ ${#netlists[@]} -gt 0 ] || fail "no netlist given"
for netlist in "${netlists[@]}"; do
  [ -s "$netlist" ] || fail "netlist $netlist not found"
done
simulator=${SCAN_SHIFT_SIM:-verilator}
for tool in yosys python3 $([ "$simulator" = icarus ] && echo iverilog vvp || echo verilator); do
  command -v $tool >/dev/null || fail "$tool not found"
done
mkdir -p "$run_dir" "$model_dir"

# CELL MODELS
# Yosys turns each Liberty function into a model. Cells without a function
# (clock gates, fillers, taps) come from the stubs below.
models=()
for flavour in $(grep -ohE '_ASAP7_75t_(R|L|SL)\b' "${netlists[@]}" | sed 's/_ASAP7_75t_//' | sort -u); do
  model=$model_dir/cells_$flavour.v
  if [ ! -s "$model" ]; then
    lib_dir=$model_dir/lib_$flavour.$$
    mkdir -p "$lib_dir"
    libs=()
    for name in AO_${flavour}VT_SS_nldm_211120 INVBUF_${flavour}VT_SS_nldm_220122 OA_${flavour}VT_SS_nldm_211120 \
      SEQ_${flavour}VT_SS_nldm_220123 SIMPLE_${flavour}VT_SS_nldm_211120; do
      if [ -f "$nldm/asap7sc7p5t_$name.lib.gz" ]; then
        zcat "$nldm/asap7sc7p5t_$name.lib.gz" >"$lib_dir/$name.lib"
      else
        cp "$nldm/asap7sc7p5t_$name.lib" "$lib_dir/$name.lib"
      fi
      libs+=("$lib_dir/$name.lib")
    done
    yosys -q -l "$model_dir/cells_$flavour.log" -p "read_liberty -ignore_miss_func ${libs[*]}; write_verilog -noattr $model.$$"
    mv "$model.$$" "$model"
    rm -r "$lib_dir"
  fi
  models+=("$model")
done
sources=("$repo/model/ICGx1_ASAP7_75t_R.sv" "$repo/model/fakeram7_64x256.sv" "$repo/model/fakeram_256x128.sv")
python3 "$repo/scripts/scan_shift_netlist.py" stubs "${models[@]}" "${sources[@]}" -- "${netlists[@]}" >"$run_dir/stubs.v"

# SCAN FLOPS IN THE NETLIST TEXT
scan_flops=$(python3 "$repo/scripts/scan_shift_netlist.py" count "$level" "${netlists[@]}")
max_delay=$((scan_flops + 16))
echo "scan_shift $level: $scan_flops scan flops in ${netlists[*]}"

# BUILD
# Verilator is two-state: power-up values are random instead of X. Icarus
# keeps X but takes minutes for a partition and far longer for the top.
files=("$repo/rtl/lpm_pkg.sv" "${models[@]}" "${sources[@]}" "$run_dir/stubs.v" "${netlists[@]}" "$repo/tb/scan_shift_tb.sv")
start=$(date +%s)
status=0
case $simulator in
  verilator)
    timeout "$timeout" verilator --binary --timing -j $jobs --build-jobs $jobs --threads 1 -Wno-fatal -Wno-lint \
      -Wno-style --timescale 1ns/1ps --x-assign unique --x-initial unique \
      -MAKEFLAGS "OPT_FAST=$optimize OPT_SLOW=$optimize OPT_GLOBAL=$optimize" \
      $dut_define --top-module scan_shift_tb --Mdir "$run_dir/obj" "${files[@]}" >"$run_dir/build.log" 2>&1 || status=$?
    simulation=("$run_dir/obj/Vscan_shift_tb" +verilator+rand+reset+2 +verilator+seed+"$seed")
    ;;
  icarus)
    timeout "$timeout" iverilog -g2012 $dut_define -s scan_shift_tb -o "$run_dir/scan_shift.vvp" "${files[@]}" \
      >"$run_dir/build.log" 2>&1 || status=$?
    simulation=(vvp -n "$run_dir/scan_shift.vvp")
    ;;
  *) fail "unknown simulator $simulator" ;;
esac
if [ $status -ne 0 ]; then
  grep -v 'sorry: constant selects' "$run_dir/build.log" | tail -n 20
  fail "build failed, see $run_dir/build.log"
fi
build_seconds=$(($(date +%s) - start))

# SHIFT
start=$(date +%s)
status=0
timeout "$timeout" "${simulation[@]}" +level="$level" +max_delay=$max_delay +scan_flops="$scan_flops" +seed="$seed" \
  >"$run_dir/run.log" 2>&1 || status=$?
run_seconds=$(($(date +%s) - start))

grep -v -e '^- ' -e '\$finish' -e "^scan_shift $level: \(PASS\|FAIL\)\$" "$run_dir/run.log" || true
echo "$simulator: build $build_seconds s, shift $run_seconds s"
verdict=$(grep "^scan_shift $level: \(PASS\|FAIL\)\$" "$run_dir/run.log" | tail -n 1)
[ $status -eq 0 ] || fail "simulation exit status $status, see $run_dir/run.log"
[ "$verdict" = "scan_shift $level: PASS" ] || fail "see $run_dir/run.log"
echo "$verdict"
