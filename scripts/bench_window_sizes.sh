#!/bin/bash
# Builds the top-level testbench at WINDOW_ENTRIES 16, 32 and 48 and runs the workload, window,
# ordering, tags and overflow_zones runs at each size. Fails if a run fails, or if the workload
# or window run prints no interval or one above 2.0.
set -u
cd "$(dirname "$0")/.."

limit=${LIMIT:-2.0}
sizes=${SIZES:-16 32 48}
threads=${THREADS:-3}
build=${BUILD:-build/tb/window_sizes}
mkdir -p "$build"

rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
bench_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
[ -n "$rtl_files" ] && [ -n "$bench_files" ] || { echo "FAIL: design.json lists no RTL or bench files"; exit 1; }

# The kit's clock-gate model needs specify-block delays, which Verilator drops,
# so the gate is simulated from its logic function.
cat > "$build/clock_gate_cell.sv" <<'EOF'
module ICGx2_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF

# -G reaches only Verilator's top, which is the bench, so the size is set in a copy of
# the design's top file instead.
top_file=rtl/antbird_nvb.sv
status=0
printf '%-10s %-16s %-12s %s\n' entries run interval result
for entries in $sizes; do
  objects=$build/entries_$entries
  mkdir -p "$objects"
  sed -E "s/(parameter +int +WINDOW_ENTRIES *= *)[0-9]+/\1$entries/" $top_file > "$objects/antbird_nvb.sv"
  if [ "$(grep -cE "parameter +int +WINDOW_ENTRIES *= *$entries\b" "$objects/antbird_nvb.sv")" != 1 ]; then
    echo "FAIL: could not set WINDOW_ENTRIES=$entries in a copy of $top_file"
    status=1
    continue
  fi
  files=$(echo " $rtl_files " | sed "s| $top_file | $objects/antbird_nvb.sv |")
  case "$files" in
    *" $objects/antbird_nvb.sv "*) ;;
    *) echo "FAIL: design.json does not list $top_file"; status=1; continue ;;
  esac
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j "$threads" \
      --top-module antbird_nvb_tb -Itb --Mdir "$objects" -o antbird_nvb_tb \
      "$build/clock_gate_cell.sv" $files $bench_files > "$objects.build.log" 2>&1; then
    echo "FAIL: build at WINDOW_ENTRIES=$entries, see $objects.build.log"
    status=1
    continue
  fi
  for run in workload window ordering tags overflow_zones; do
    log=$objects.$run.log
    timeout 300 "$objects/antbird_nvb_tb" +test=$run +period_ns=1.25 > "$log" 2>&1
    interval=$(awk '/^FIGURE cmd_interval_cycles/ {value = $3} END {print value}' "$log")
    verdict=$(grep -v '^- ' "$log" | tail -n 1)
    result=pass
    if [ "$verdict" != "BENCH PASS" ]; then
      result="run failed, see $log"
      status=1
    elif [ -z "$interval" ] && { [ $run = workload ] || [ $run = window ]; }; then
      result="run failed, see $log"
      status=1
    elif awk -v value="$interval" -v limit="$limit" 'BEGIN {exit !(value > limit)}'; then
      result="above $limit"
      status=1
    fi
    printf '%-10s %-16s %-12s %s\n' "$entries" "$run" "${interval:-none}" "$result"
  done
done

if [ $status -eq 0 ]; then
  echo "PASS: the command interval holds at every window size"
else
  echo "FAIL"
fi
exit $status
