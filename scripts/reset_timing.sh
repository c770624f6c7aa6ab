#!/bin/bash
# Prints what a sign-off run and a hand-off read of rst_ahb_n: for each mode and corner of the sign-off
# folder (signoff run's timing/MODE/CORNER/sta.tsv), the number of endpoints of each check type whose path
# starts at rst_ahb_n and the worst slack; then the timing groups of rst_ahb_n in each Liberty model of the
# hand-off folder. Usage: scripts/reset_timing.sh SIGNOFF_DIR HANDOFF_DIR. Fails on a missing file.
set -euo pipefail
signoff_dir=$1
handoff_dir=$2
for mode in func shift; do
  for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do
    tsv=$signoff_dir/timing/$mode/$corner/sta.tsv
    [ -s "$tsv" ] || { echo "FAIL: no $tsv"; exit 1; }
    awk -F'\t' -v mode=$mode -v corner=$corner '
      $1 == "slack" && $7 == "rst_ahb_n" {
        n[$3]++
        if (!($3 in worst) || $5 < worst[$3]) { worst[$3] = $5; at[$3] = $6 }
      }
      END {
        for (kind in n) printf "%s %s %s: %d endpoints from rst_ahb_n, worst slack %.3f ns at %s\n", mode, corner, kind, n[kind], worst[kind], at[kind]
      }' "$tsv" | sort
  done
done
for lib in "$handoff_dir"/*.lib; do
  [ -s "$lib" ] || { echo "FAIL: no Liberty model in $handoff_dir"; exit 1; }
  awk -v lib="$(basename "$lib")" '
    /pin *\("?rst_ahb_n"?\)/ { inside = 1 }
    inside && /related_pin/ { gsub(/[";]/, "", $3); related = $3 }
    inside && /timing_type/ { gsub(/;/, "", $3); kind = $3 }
    inside && /values/ { gsub(/[values()";]/, ""); printf "%s rst_ahb_n %s against %s: %s ns\n", lib, kind, related, $1; found++ }
    inside && /^    }$/ { inside = 0 }
    END { if (!found) { print "FAIL: no rst_ahb_n timing group in " lib; exit 1 } }' "$lib"
done
