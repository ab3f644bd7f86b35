#!/usr/bin/env bash
# Runs a command and appends its wall time and largest process's peak memory to LOG:
#   timed.sh LOG NAME COMMAND...
set -uo pipefail
log=$1 name=$2
shift 2
mkdir -p "$(dirname "$log")"
start=$(date +%s)
echo "$(date -u +%FT%TZ) start $name" >> "$log"
/usr/bin/time -f "%M" -o "$log.$name.rss" "$@"
status=$?
seconds=$(( $(date +%s) - start ))
rss=$(tail -1 "$log.$name.rss" 2>/dev/null)
rm -f "$log.$name.rss"
printf '%s end %s status %d wall %d:%02d:%02d peak_rss_largest_process_mb %d\n' "$(date -u +%FT%TZ)" "$name" "$status" \
  $((seconds / 3600)) $((seconds % 3600 / 60)) $((seconds % 60)) $(( ${rss:-0} / 1024 )) >> "$log"
exit $status
