#!/bin/sh
# usage: scan_shift.sh NETLIST CHAINS_TSV [OUT_DIR]
set -eu

netlist=$1
chains=$2
out=${3:-build/tb/scan}

for file in "$netlist" "$chains" tb/utiel_tsu_scan_tb.sv rtl/models/fakeregfile_128x64.sv rtl/models/fakeregfile_64x64.sv; do
  [ -r "$file" ] || { echo "scan_shift: cannot read $file" >&2; exit 1; }
done
mkdir -p "$out"

# chain lengths and clocks
# Every chain must be listed from position 0 without a gap and on one clock,
# and chains 0 to 15 must all be present.
plusargs=$(awk -F '\t' '
  NR == 1 { if ($1 != "chain" || $2 != "clock" || $3 != "position") bad = "no header"; next }
  NF != 4 || $1 !~ /^[0-9]+$/ || $3 !~ /^[0-9]+$/ { bad = "line " NR " is not chain, clock, position, instance"; next }
  {
    if (($1 in clock) && clock[$1] != $2) bad = "chain " $1 " has two clocks"
    clock[$1] = $2; count[$1]++
    if ($3 + 1 > last[$1]) last[$1] = $3 + 1
  }
  END {
    if (bad != "") { print "error: " bad; exit }
    mask = 0
    for (chain = 0; chain < 16; chain++) {
      if (!(chain in count)) { print "error: chain " chain " missing"; exit }
      if (last[chain] != count[chain]) { print "error: chain " chain " has gaps or repeats"; exit }
      if (clock[chain] == "ring_clk") mask += 2 ^ chain
      else if (clock[chain] != "clk") { print "error: chain " chain " on clock " clock[chain]; exit }
      printf "+length_%d=%d ", chain, count[chain]
      total += count[chain]
    }
    if (length(count) != 16) { print "error: " length(count) " chains listed"; exit }
    printf "+ring_chains=%x +total=%d\n", mask, total
  }' "$chains")
case $plusargs in
  error:*) echo "scan_shift: $chains: ${plusargs#error: }" >&2; exit 1 ;;
esac

# the list must describe this netlist
listed=$(echo "$plusargs" | sed -n 's/.*+total=\([0-9]*\).*/\1/p')
flops=$(grep -c '^ *SDFH[A-Za-z0-9]*_ASAP7_75t_[A-Z]* ' "$netlist" || true)
if [ "$flops" -ne "$listed" ]; then
  echo "scan_shift: $netlist has $flops scan flops, $chains lists $listed" >&2
  exit 1
fi

# cell models in every flavour the netlist uses
tclsh scripts/power/cell_models.tcl "$out/cells.v" > "$out/cells.log"

status=0
poppy sim --top utiel_tsu_scan_tb --timescale-override 1ns/1ps -nospecify --threads "${THREADS:-4}" \
  tb/utiel_tsu_scan_tb.sv rtl/models/fakeregfile_128x64.sv rtl/models/fakeregfile_64x64.sv \
  "$netlist" "$out/cells.v" $plusargs > "$out/sim.log" 2>&1 || status=$?
grep -E '^(ERROR|SCAN|both|clk|ring_clk)' "$out/sim.log" | head -60

if [ "$status" -ne 0 ] || [ "$(grep '^SCAN ' "$out/sim.log" | tail -1)" != "SCAN PASS" ]; then
  echo "scan_shift: FAIL on $netlist (exit $status, log in $out/sim.log)"
  exit 1
fi
echo "scan_shift: PASS on $netlist, $flops flops in 16 chains"
