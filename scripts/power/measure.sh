#!/bin/sh
# usage: measure.sh NETLIST DEF K PERIOD_NS OUT_DIR (DEF may be empty for a netlist without layout)
set -eu

netlist=$1
def=$2
k=$3
period_ns=$4
out_dir=$5
threads=${THREADS:-4}
[ -n "${CLK_PERIOD_PS:-}" ] || { echo "power: CLK_PERIOD_PS, the period of the constraints, is not set" >&2; exit 1; }
echo "power: simulated at $period_ns ns, analysed with the constraints at $CLK_PERIOD_PS ps"
export THREADS=$threads

[ -r "$netlist" ] || { echo "power: cannot read $netlist" >&2; exit 1; }
[ -z "$def" ] || [ -r "$def" ] || { echo "power: cannot read $def" >&2; exit 1; }
mkdir -p "$out_dir"
rm -f "$out_dir"/*.saif "$out_dir"/*.power.tsv "$out_dir"/summary.tsv

tclsh scripts/power/cell_models.tcl "$out_dir/cells.v" > "$out_dir/cells.log"

figure() {
  sed -n "s/^FIGURE $2 \([0-9.]*\)\$/\1/p" "$1" | tail -1
}

for load in workload quarter idle; do
  plusargs="+test=$load +k=$k +period_ns=$period_ns ${BENCH_PLUSARGS:-}"
  start=$(date +%s)

  # whole run, which must pass and gives the window
  sh tools/gate_sim.sh "$netlist" "$out_dir/cells.v" "$out_dir/$load.run.log" - 0 0 $plusargs
  load_start=$(figure "$out_dir/$load.run.log" load_start_ns)
  load_end=$(figure "$out_dir/$load.run.log" load_end_ns)
  [ -n "$load_start" ] && [ -n "$load_end" ] || { echo "power: $load run printed no load window" >&2; exit 1; }

  # The window opens 64 cycles after the first launch, once the pipeline and
  # both east streams are full, and closes at the last launch.
  from_ps=$(awk -v t="$load_start" -v p="$period_ns" 'BEGIN { printf "%d", t * 1000 + 64 * p * 1000 + 0.5 }')
  to_ps=$(awk -v t="$load_end" 'BEGIN { printf "%d", t * 1000 + 0.5 }')
  [ "$to_ps" -gt "$from_ps" ] || { echo "power: $load window $from_ps to $to_ps ps is empty" >&2; exit 1; }

  # activity in the window, from a second run that stops at its end
  sh tools/gate_sim.sh "$netlist" "$out_dir/cells.v" "$out_dir/$load.window.log" "$out_dir/$load.saif" \
    "$from_ps" "$to_ps" $plusargs
  [ "$(figure "$out_dir/$load.window.log" load_start_ns)" = "$load_start" ] \
    || { echo "power: $load activity run started its load at another time" >&2; exit 1; }
  simulated=$(date +%s)

  POWER_DIR=$out_dir POWER_LOAD=$load POWER_SAIF=$out_dir/$load.saif POWER_SDC=constraints/utiel_tsu_func.sdc \
    POWER_DEF=$def POWER_NETLIST=$netlist \
    openroad -exit -no_splash -threads "$threads" scripts/power/report_power.tcl > "$out_dir/$load.openroad.log" 2>&1 \
    || { tail -5 "$out_dir/$load.openroad.log" >&2; exit 1; }
  [ -s "$out_dir/$load.power.tsv" ] || { echo "power: no figures for $load" >&2; exit 1; }
  echo "$load: window $from_ps to $to_ps ps, simulation $((simulated - start)) s, analysis $(($(date +%s) - simulated)) s"
done

# leakage at FF and at SS, on the idle run's activity
for corner in FF SS; do
  name=idle_$(echo "$corner" | tr 'A-Z' 'a-z')
  POWER_DIR=$out_dir POWER_LOAD=$name POWER_CORNER=$corner POWER_SAIF=$out_dir/idle.saif POWER_SDC=constraints/utiel_tsu_func.sdc \
    POWER_DEF=$def POWER_NETLIST=$netlist \
    openroad -exit -no_splash -threads "$threads" scripts/power/report_power.tcl > "$out_dir/$name.openroad.log" 2>&1 \
    || { tail -5 "$out_dir/$name.openroad.log" >&2; exit 1; }
  [ -s "$out_dir/$name.power.tsv" ] || { echo "power: no figures at $corner" >&2; exit 1; }
done

# shares of full load and the targets
awk -v k="$k" -F '\t' '
  FNR == 1 { load = "" }
  $1 == "load" { load = $2 }
  { value[load, $1] = $2 }
  END {
    full = value["workload", "total_mw"]
    if (full <= 0) { print "power: no full-load figure" > "/dev/stderr"; exit 1 }
    idle = value["idle", "total_mw"] / full
    quarter = value["quarter", "total_mw"] / full
    estimate = idle + k / 16 * (1 - idle)
    printf "activity_period_ps\t%s\n", value["workload", "activity_period_ps"]
    printf "power_period_ps\t%s\n", value["workload", "power_period_ps"]
    printf "load\ttotal_mw\tinternal_mw\tswitching_mw\tleakage_mw\tclock_mw\tannotated_pct\tshare_pct\tsram_view_mw\n"
    split("workload quarter idle", loads, " ")
    for (n = 1; n <= 3; n++) {
      l = loads[n]
      printf "%s\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f\t%.2f\t%.1f\t%.3f\n", l, value[l, "total_mw"], value[l, "internal_mw"],
        value[l, "switching_mw"], value[l, "leakage_mw"], value[l, "clock_mw"], value[l, "annotated_pct"],
        100 * value[l, "total_mw"] / full, value[l, "sram_mw"]
    }
    if (value["idle_ff", "leakage_mw"] == "" || value["idle_ss", "leakage_mw"] == "") { print "power: no leakage figure at FF or SS" > "/dev/stderr"; exit 1 }
    printf "leakage_ff_mw\t%.3f\n", value["idle_ff", "leakage_mw"]
    printf "leakage_ss_mw\t%.3f\n", value["idle_ss", "leakage_mw"]
    printf "quarter_estimate_pct\t%.1f\n", 100 * estimate
    printf "idle_target\t%s\n", idle <= 0.15 ? "met" : "missed"
    printf "quarter_target\t%s\n", quarter <= 0.40 ? "met" : "missed"
  }' "$out_dir/workload.power.tsv" "$out_dir/quarter.power.tsv" "$out_dir/idle.power.tsv" "$out_dir/idle_ff.power.tsv" "$out_dir/idle_ss.power.tsv" > "$out_dir/summary.tsv"

cat "$out_dir/summary.tsv"
if grep -q missed "$out_dir/summary.tsv"; then
  echo "power: a load target is missed at K = $k" >&2
  exit 1
fi
