#!/bin/sh
# usage: gate_sim.sh NETLIST CELL_MODELS LOG SAIF FROM_PS TO_PS PLUSARGS...
# With SAIF "-" the testbench runs to its verdict, else it stops at TO_PS.
set -eu

netlist=$1
cells=$2
log=$3
saif=$4
from_ps=$5
to_ps=$6
shift 6
# a bench other than the released one can be given
tb=${TB_DIR:-tb}

for file in "$netlist" "$cells" "$tb/utiel_tsu_tb.sv" rtl/models/fakeregfile_128x64.sv rtl/models/fakeregfile_64x64.sv; do
  [ -r "$file" ] || { echo "gate_sim: cannot read $file" >&2; exit 1; }
done

# The data registers have no reset, so every register starts from one fixed
# random state. From X their fanout would stay unknown and count no toggles.
set -- --top utiel_tsu_tb -I"$tb" --timescale-override 1ns/1ps -nospecify -initreg random:1 \
  --threads "${THREADS:-4}" --status "$log.status" --status-ended \
  "$tb/utiel_tsu_tb.sv" rtl/models/fakeregfile_128x64.sv rtl/models/fakeregfile_64x64.sv "$netlist" "$cells" "$@"

if [ "$saif" = "-" ]; then
  status=0
  poppy sim "$@" > "$log" 2>&1 || status=$?
  if [ $status -ne 0 ] || [ "$(grep '^BENCH ' "$log" | tail -1)" != "BENCH PASS" ] || grep -q '^BENCH FAIL' "$log"; then
    echo "gate_sim: run failed (exit $status), see $log" >&2
    exit 1
  fi
  exit 0
fi

# a run cut off by -timeout exits 1 and reports "timeout" in its status file
rm -f "$saif"
poppy sim "$@" --activity "$saif" --activity-scope utiel_tsu_tb.dut --activity-from "$from_ps" -timeout "$to_ps" \
  > "$log" 2>&1 || true
# the status holds the time of the last event, which may lie a few ps before the limit
stopped_at=$(sed -n '2s/^timeout \([0-9]*\)$/\1/p' "$log.status" 2>/dev/null)
if [ "$(head -1 "$log.status" 2>/dev/null)" != "stopped 0" ] || [ -z "$stopped_at" ] \
   || [ "$stopped_at" -gt "$to_ps" ] || [ "$stopped_at" -le "$from_ps" ]; then
  echo "gate_sim: activity run did not stop cleanly at $to_ps ps, see $log and $log.status" >&2
  exit 1
fi
if grep -q '^ERROR\|^BENCH FAIL' "$log"; then
  echo "gate_sim: testbench error before $to_ps ps, see $log" >&2
  exit 1
fi
[ -s "$saif" ] || { echo "gate_sim: no activity written to $saif" >&2; exit 1; }
