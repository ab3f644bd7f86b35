#!/usr/bin/env bash
# Samples the machine's memory every 30 s into LOG until killed, in the background:
#   memory_log.sh LOG PIDFILE
log=$1 pidfile=$2
mkdir -p "$(dirname "$log")"
(
  while true; do
    awk -v now="$(date -u +%FT%TZ)" '/^MemTotal:/ { total = $2 } /^MemAvailable:/ { available = $2 }
      END { printf "%s used_gb %.1f available_gb %.1f\n", now, (total - available) / 1048576, available / 1048576 }' /proc/meminfo
    sleep 30
  done
) >> "$log" 2>&1 &
echo $! > "$pidfile"
