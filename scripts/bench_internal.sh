#!/bin/bash
# usage: scripts/bench_internal.sh [rtl/FILE.sv=REPLACEMENT.sv ...]
# Runs the bench's runs and counter_carry with the checks that reach inside the design. It fails
# if a run fails, or if no run cut a request at the core with each reset.
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-2}
build=${BUILD:-build/tb/internal}
mkdir -p "$build"

rtl_files=" $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') "
bench_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
runs=${RUNS:-$(python3 -c 'import json; print(" ".join(a.split("=", 1)[1] for a in json.load(open("design.json"))["bench"]["plusargs"]))') counter_carry}
[ -n "$rtl_files" ] && [ -n "$bench_files" ] || { echo "FAIL: design.json lists no RTL or bench files"; exit 1; }

for swap in "$@"; do
  original=${swap%%=*}
  replacement=${swap#*=}
  case "$rtl_files" in
    *" $original "*) ;;
    *) echo "FAIL: design.json does not list $original"; exit 1 ;;
  esac
  [ -f "$replacement" ] || { echo "FAIL: no file $replacement"; exit 1; }
  rtl_files=${rtl_files/ $original / $replacement }
  echo "note: $original replaced by $replacement"
done

# The kit's clock-gate model needs specify-block delays, which Verilator drops,
# so the gate is simulated from its logic function.
cat > "$build/clock_gate_cell.sv" <<'EOF'
module ICGx2_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF

if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j "$threads" \
    -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_GLOBAL=-O1 --output-split-cfuncs 1000 --x-initial unique --x-assign unique \
    --top-module antbird_nvb_internal_tb -Itb --Mdir "$build/obj" \
    -o antbird_nvb_internal_tb "$build/clock_gate_cell.sv" $rtl_files $bench_files tb/antbird_nvb_internal_tb.sv \
    > "$build/build.log" 2>&1; then
  grep -m 5 '%Error' "$build/build.log"
  echo "FAIL: build, see $build/build.log"
  exit 1
fi

status=0
apb_cuts=0
core_cuts=0
printf '%-16s %-9s %-9s %-10s %-8s %s\n' run requests apb_cuts core_cuts closest result
for run in $runs; do
  log=$build/$run.log
  timeout 300 "$build/obj/antbird_nvb_internal_tb" +verilator+seed+1 +test=$run +period_ns=1.25 > "$log" 2>&1
  read -r requests apb core closest <<< "$(awk '/^CAPTURE / {print $3, $5, $7, $11}' "$log")"
  result=pass
  if ! grep -q '^BENCH PASS$' "$log" || grep -q 'BENCH FAIL\|%Error' "$log"; then
    result="failed, see $log"
    status=1
    grep -m 3 'BENCH FAIL cycle' "$log"
  fi
  if [ -z "${requests:-}" ]; then
    result="no capture order summary, see $log"
    status=1
  else
    apb_cuts=$((apb_cuts + apb))
    core_cuts=$((core_cuts + core))
  fi
  printf '%-16s %-9s %-9s %-10s %-8s %s\n' "$run" "${requests:-}" "${apb:-}" "${core:-}" "${closest:-}" "$result"
  unset requests apb core closest
done

if [ "$apb_cuts" -eq 0 ] || [ "$core_cuts" -eq 0 ]; then
  echo "FAIL: requests cut at the core by an APB reset: $apb_cuts, by a core reset: $core_cuts; each needs at least one"
  status=1
fi
if [ $status -eq 0 ]; then
  echo "PASS: every run passed with the checks inside the design"
else
  echo "FAIL"
fi
exit $status
