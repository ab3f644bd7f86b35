#!/usr/bin/env bash
# Runs a sign-off command once one of SIGNOFF_SLOTS (2) slots is free, at least
# SIGNOFF_STAGGER seconds (1200) after the last run started, and with at least
# SIGNOFF_MEMORY_GB (26) of memory available, and holds the slot while it runs:
#   signoff_slot.sh DIR COMMAND...
# Two sign-off runs started side by side at 8 jobs were ended by the out-of-memory
# killer (r15); a run's DRC decks take most of their memory in its first 20 minutes.
set -uo pipefail
dir=$1
shift
slots=${SIGNOFF_SLOTS:-2}
stagger=${SIGNOFF_STAGGER:-1200}
need=${SIGNOFF_MEMORY_GB:-26}
mkdir -p "$dir"
exec {gate}>"$dir/signoff_gate.lock"
while true; do
  for ((slot = 0; slot < slots; slot++)); do
    exec {fd}>"$dir/signoff_slot$slot.lock"
    if flock -n "$fd"; then
      flock "$gate"
      last=$(cat "$dir/signoff_last_start" 2>/dev/null || echo 0)
      now=$(date +%s)
      available=$(awk '/^MemAvailable:/ { print int($2 / 1048576) }' /proc/meminfo)
      if [ $((now - last)) -ge "$stagger" ] && [ "$available" -ge "$need" ]; then
        echo "$now" > "$dir/signoff_last_start"
        flock -u "$gate"
        echo "$(date -u +%FT%TZ) slot $slot taken with $available GB available: $*" | tee -a "$dir/slots.log"
        "$@"
        status=$?
        echo "$(date -u +%FT%TZ) slot $slot freed, status $status: $*" >> "$dir/slots.log"
        exit $status
      fi
      flock -u "$gate"
      flock -u "$fd"
    fi
    exec {fd}>&-
  done
  sleep 30
done
