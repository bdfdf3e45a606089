#!/bin/bash
# ============================================================================
# run.sh   late carrier turn sweep on the working tree's RTL
# ============================================================================

set -u
cd "$(dirname "$0")/../.."

out=$(realpath -m ${1:-build/turn_sweep})
[ $# -gt 0 ] && shift
jobs=${JOBS:-4}
seed=${SEED:-700}
count=${COUNT:-24}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
[ $jobs -gt 4 ] && jobs=4

# bench from the working tree, unless BENCH names one
mkdir -p $out/logs
bench_binary=$(realpath -m ${BENCH:-$out/obj/Vevm_analyzer_tb})
if [ -z "${BENCH:-}" ] && ! verilator --binary --timing -j $jobs --timescale 1ns/1ps -Wno-fatal -DFUNCTIONAL \
     --top-module evm_analyzer_tb -Mdir $out/obj \
     $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
     $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
     $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
     $kit/sg13g2_stdcell/verilog/sg13g2_udp.v \
     $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
     $rtl $bench > $out/build.log 2>&1; then
  echo "bench build failed, see $out/build.log"
  exit 2
fi

# The testbench reads tests/cases under its working folder, so each play
# runs in $out, where tests/cases is the sweep's own case folder.
if ! python3 model/turn_sweep.py $out/tests/cases --seed $seed --count $count --jobs $jobs "$@" > $out/cases.log 2>&1; then
  echo "case generation failed, see $out/cases.log"
  exit 2
fi

play() {
  local number=$1
  local name=$(printf 'turn_sweep_%02d' $number)
  local log=$out/logs/$name.log
  (cd $out && timeout 900 $bench_binary +test=case +case=$name +seed=$((number + 1)) +keep_going \
     +period_ns=8.264 > $log 2>&1)
  local note=$(sed -n '2s/^# //p' $out/tests/cases/$name/expected.txt)
  if grep -q '^BENCH PASS$' $log && ! grep -q 'BENCH FAIL' $log; then
    echo "$name pass  ($note)"
  else
    local reasons=$(grep '^BENCH FAIL' $log | grep -v 'checks failed' \
                    | sed -e 's/^BENCH FAIL //' -e 's/^port: //' -e 's/, tolerance \([^:]*\):.*/, tolerance \1/' \
                          -e 's/ (at [0-9.]* ns)$//' | paste -sd ';' -)
    echo "$name FAIL  ${reasons:-no BENCH PASS, see $log}  ($note)"
  fi
}
export -f play
export out bench_binary

seq 0 $((count - 1)) | xargs -P $jobs -I{} bash -c 'play {}' | sort > $out/summary.txt
cat $out/summary.txt
failed=$(grep -c ' FAIL ' $out/summary.txt)
echo "$failed of $count sequences fail"
[ $failed -eq 0 ]
