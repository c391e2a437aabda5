#!/usr/bin/env bash
# ============================================================================
# log_trace.sh : time stamps for the lines of a growing stage log
# ============================================================================
# Usage: flow/log_trace.sh LOG DONE_FILE > TRACE
# The stage logs carry no times of their own, so the phases of a stage are
# timed by the moments at which its log grows, every 5 s, until DONE_FILE
# (the stage's output) is written.
set -euo pipefail
log=$1
done_file=$2

while [ ! -e "$log" ]; do sleep 5; done

previous=-1
while [ ! -e "$done_file" ]; do
  lines=$(wc -l < "$log")
  if [ "$lines" != "$previous" ]; then
    echo "$(date +%T) $lines $(tail -n 1 "$log" | cut -c1-140)"
    previous=$lines
  fi
  sleep 5
done
echo "$(date +%T) done"
