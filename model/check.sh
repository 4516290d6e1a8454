#!/bin/sh
# usage: check.sh pass|counterexample name model.m build_dir [sed expression]
expect=$1
name=$2
source=$3
build=$4
edit=$5

for tool in rumur cc timeout sed; do
  command -v $tool > /dev/null || { echo "$name: FAIL, $tool not found"; exit 1; }
done
mkdir -p "$build" || exit 1

# variant source
if [ -n "$edit" ]; then
  sed "$edit" "$source" > "$build/$name.m" || exit 1
  if cmp -s "$source" "$build/$name.m"; then
    echo "$name: FAIL, the switch was not found in $source"
    exit 1
  fi
else
  cp "$source" "$build/$name.m" || exit 1
fi

# generate, compile and search
rumur --quiet --threads ${THREADS:-2} --output "$build/$name.c" "$build/$name.m" || { echo "$name: FAIL, rumur"; exit 1; }
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || { echo "$name: FAIL, cc"; exit 1; }
start=$(date +%s)
timeout ${LIMIT:-300} "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -a -E '^[[:space:]]+[0-9]+ states, ' "$build/$name.log" | awk '{print $1}')

if [ $status -eq 124 ]; then
  echo "$name: FAIL, time-out after ${LIMIT:-300} s"
  exit 1
fi
if [ -z "$states" ]; then
  echo "$name: FAIL, no summary in $build/$name.log"
  exit 1
fi

case $expect in
pass)
  if [ $status -eq 0 ] && grep -a -q 'No error found' "$build/$name.log"; then
    echo "$name: pass, $states states, $seconds s"
    exit 0
  fi
  reason=$(grep -a -m1 -E 'Assertion failed|invariant .* failed|liveness .* violated|read of undefined|deadlock' "$build/$name.log")
  echo "$name: FAIL, $reason"
  exit 1
  ;;
counterexample)
  reason=$(grep -a -m1 -E 'Assertion failed|invariant .* failed|liveness .* violated|deadlock' "$build/$name.log" | sed 's/^[[:space:]]*//; s/^.*\.m:[0-9.-]*: //')
  if [ $status -ne 0 ] && [ -n "$reason" ]; then
    echo "$name: counterexample as expected, $reason ($states states, $seconds s)"
    exit 0
  fi
  echo "$name: FAIL, no counterexample"
  exit 1
  ;;
esac
echo "$name: FAIL, unknown expectation $expect"
exit 1
