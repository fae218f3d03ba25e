#!/bin/sh
# Four-state reset check of the top in poppy. Files named on the command line
# replace the RTL file of the same name, which is how a broken copy is tried.
set -eu

out=build/tb/xcheck
mkdir -p "$out"

list="$out/files.f"
: > "$list"
for file in rtl/*_pkg.sv $(ls rtl/*.sv | grep -v '_pkg\.sv$') rtl/models/*.sv tb/models/*.v; do
  for replacement in "$@"; do
    if [ "$(basename "$replacement")" = "$(basename "$file")" ]; then
      file=$replacement
    fi
  done
  echo "$file" >> "$list"
done
echo tb/utiel_tsu_xcheck_tb.sv >> "$list"

status=0
poppy sim -f "$list" --top utiel_tsu_xcheck_tb --timescale 1ns/1ps --threads 4 > "$out/sim.log" 2>&1 || status=$?
tail -5 "$out/sim.log"

if [ "$status" -ne 0 ] || ! grep -q '^XCHECK PASS' "$out/sim.log"; then
  echo "xcheck: FAIL (exit $status, log in $out/sim.log)"
  exit 1
fi
echo "xcheck: PASS"
