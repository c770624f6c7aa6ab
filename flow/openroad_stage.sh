#!/bin/bash
# Runs one OpenROAD session of the flow: openroad -no_init -exit with the arguments given, its output on
# stdout. A detailed route that keeps the wires of untouched nets can stop with DRT-1231 (a pin without an
# access point) on a pin whose net the session did not touch: route12's repair stage and an antenna round
# stopped so on u_regs.doppler_first[6]_reg/RESET_B. A second route in the same session does not recover
# (it stood at 1,738 violations through 64 iterations), so the session runs again from its start, at most
# three more times, with the pins named so far in the file ACCESS_PINS; flow/eco_lib.tcl's reroute then
# removes the wires of every net of those pins' cells ahead of its detailed route, as sign-off's help
# advises. Any other failure ends the session's run at once.
set -o pipefail
pins=$(mktemp)
out=$(mktemp)
trap 'rm -f "$pins" "$out"' EXIT
for attempt in 1 2 3 4; do
  ACCESS_PINS=$pins openroad -no_init -exit "$@" 2>&1 | tee "$out"
  status=$?
  pin=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$out" | head -1)
  if [ "$status" -eq 0 ] || [ -z "$pin" ] || [ "$attempt" -eq 4 ] || grep -qxF "$pin" "$pins"; then
    exit "$status"
  fi
  echo "$pin" >> "$pins"
  echo "[INFO FLW-0095] DRT-1231 at $pin: the session runs again, with the wires of its cell's nets removed ahead of the route (attempt $((attempt + 1)))"
done
