#!/usr/bin/env bash
# ============================================================================
# profile_repair.sh : CPU profile of the global-route stage's design repair
# ============================================================================
# Usage: flow/profile_repair.sh BUILD OUT [THREADS]
# Runs flow/route_global.tcl on BUILD/7_cts.odb up to its design repair and
# records perf samples for the repair alone. OUT receives the cut script, the
# log, perf.data and the flat report.
set -euo pipefail
build=$1
out=$2
threads=${3:-4}
mkdir -p "$out"

# Stage script up to the repair, with markers around it
line=$(grep -n '^repair_design' flow/route_global.tcl | head -n 1 | cut -d: -f1)
test -n "$line"
{
  head -n $((line - 1)) flow/route_global.tcl
  echo 'puts "profile start [clock seconds]"'
  sed -n "${line}p" flow/route_global.tcl
  echo 'puts "profile end [clock seconds]"'
  echo 'exit'
} > "$out/repair_design.tcl"

env FLOW_BUILD="$build" THREADS="$threads" QT_QPA_PLATFORM=offscreen \
  FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}" \
  openroad -no_init -no_splash -exit "$out/repair_design.tcl" > "$out/repair_design.log" 2>&1 &
runner=$!

until grep -q '^profile start' "$out/repair_design.log"; do
  kill -0 $runner 2>/dev/null || { echo "profile_repair: the stage ended before its repair" >&2; exit 1; }
  sleep 1
done

# The wrapper script starts the binary as its child
pid=$(pgrep -f -n "$out/repair_design.tcl")
perf record -F 99 -p "$pid" -o "$out/perf.data" > "$out/perf.log" 2>&1 &
recorder=$!

until grep -q '^profile end' "$out/repair_design.log"; do
  kill -0 $runner 2>/dev/null || break
  sleep 1
done
kill -INT $recorder
wait $recorder || true
wait $runner
grep -q '^profile end' "$out/repair_design.log"

perf report -i "$out/perf.data" --stdio --no-children --sort symbol > "$out/report_full.txt" 2>/dev/null
grep -E '^ +[0-9.]+%' "$out/report_full.txt" > "$out/symbols.txt"
test -s "$out/symbols.txt"

# Shares by group
awk -v start="$(sed -n 's/^profile start //p' "$out/repair_design.log")" \
    -v end="$(sed -n 's/^profile end //p' "$out/repair_design.log")" '
  { share = $1; sub("%", "", share) }
  /grt::/                  { router += share; next }
  /_Rb_tree_increment/     { ordered += share; next }
  /sta::|est::/            { timer += share; next }
                           { other += share }
  END {
    printf "repair time       %d s\n", end - start
    printf "grt:: symbols     %.1f%%\n", router
    printf "ordered-set walk  %.1f%%\n", ordered
    printf "sta:: and est::   %.1f%%\n", timer
    printf "other             %.1f%%\n", other
  }' "$out/symbols.txt" > "$out/summary.txt"
head -n 12 "$out/symbols.txt" >> "$out/summary.txt"
