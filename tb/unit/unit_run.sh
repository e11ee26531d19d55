#!/bin/sh
set -u

build=$1
top=$2
shift 2
name=${top%_tb}
limit=${UNIT_TIMEOUT:-300}

verdict() {
  echo "$name: FAIL $1"
  exit 1
}

for tool in iverilog vvp timeout; do
  command -v "$tool" > /dev/null || verdict "$tool not found"
done

for source in "$@"; do
  [ -f "$source" ] || verdict "missing $source"
done

mkdir -p "$build" || verdict "cannot create $build"
rm -f "$build/$top.vvp" "$build/compile.log" "$build/run.log"

# COMPILE
if ! iverilog -g2012 -s "$top" -o "$build/$top.vvp" "$@" > "$build/compile.log" 2>&1; then
  cat "$build/compile.log"
  verdict "compile error"
fi
cat "$build/compile.log"

# RUN
timeout "$limit" vvp -n "$build/$top.vvp" > "$build/run.log" 2>&1
status=$?
grep -v "^$name: " "$build/run.log"

if [ "$status" -eq 124 ]; then
  verdict "time-out after $limit s"
fi

result=$(grep "^$name: " "$build/run.log" | tail -n 1)

case "$result" in
  "$name: PASS"*)
    [ "$status" -eq 0 ] || verdict "simulator exit status $status after a pass"
    echo "$result"
    ;;
  "")
    verdict "no verdict from the simulator (exit status $status)"
    ;;
  *)
    echo "$result"
    exit 1
    ;;
esac
