#!/usr/bin/env bash
# ============================================================================
# memory_log.sh : memory in use on the machine during a run
# ============================================================================
#
# Usage: memory_log.sh FILE [SECONDS]
#
# Writes MemTotal - MemAvailable every SECONDS (10 by default) to FILE, and
# prints the peak and the time run when it is stopped by TERM. It also ends
# once the shell that started it has gone, so that an interrupted run
# leaves no sampler behind.
set -euo pipefail

file=$1
interval=${2:-10}
start=$(date +%s)
samples=0
peak=0
peak_at=0
sleeper=

sample() {
  local used now
  used=$(awk '$1 == "MemTotal:" { total = $2 } $1 == "MemAvailable:" { available = $2 }
              END { if (total > 0 && available != "") printf "%.2f", (total - available) / 1048576 }' /proc/meminfo)
  if [[ -z $used ]]; then
    echo "memory_log.sh: no MemTotal and MemAvailable in /proc/meminfo" >&2
    exit 1
  fi
  now=$(($(date +%s) - start))
  printf '%d\t%s\n' "$now" "$used" >>"$file"
  samples=$((samples + 1))
  if awk -v used="$used" -v peak="$peak" 'BEGIN { exit !(used > peak) }'; then
    peak=$used
    peak_at=$now
  fi
}

# A last sample, then the peak and the time run
summary() {
  local seconds
  if [[ -n $sleeper ]]; then
    kill "$sleeper" 2>/dev/null || true
  fi
  sample
  seconds=$(($(date +%s) - start))
  printf 'memory: peak %s GiB, %d min into the run; run time %d h %02d min (%d samples in %s)\n' \
    "$peak" $((peak_at / 60)) $((seconds / 3600)) $((seconds % 3600 / 60)) "$samples" "$file"
  exit 0
}
printf 'seconds\tused_gib\n' >"$file"
trap summary TERM

while kill -0 "$PPID" 2>/dev/null; do
  sample

  # A sleep in the background lets TERM end the wait at once
  sleep "$interval" &
  sleeper=$!
  wait "$sleeper" || true
done
