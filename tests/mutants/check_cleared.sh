#!/usr/bin/env bash
# Slots found by a core path reset
set -u

log=$1

# Count the lanes whose slot check saw a clear empty a slot
lanes=$(grep -c '^CLEARED ' "$log" 2>/dev/null)
busy=$(awk '/^CLEARED / && $3 > 0' "$log" 2>/dev/null | wc -l)
if [ "${lanes:-0}" -eq 0 ] || [ "$busy" -ne "$lanes" ]; then
  echo "core path reset: FAIL the clear found slots in $busy of ${lanes:-0} lanes, see $log"
  exit 1
fi
echo "core path reset: ok   the clear found slots in all $lanes lanes"
