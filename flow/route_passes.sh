#!/bin/bash
# Usage: route_passes.sh RESULTS "ORFS run command"
# Runs detailed routing passes until no violation is left, a pass removes less than a tenth of them, or
# ROUTE_PASSES have run. A pass database whose global route is the current one is taken up again.
set -euo pipefail
results=$1
orfs=$2
pass_db=$results/5_2_route_pass.odb
pass_key=$results/5_2_route_pass.key
count_file=$results/5_2_route_pass.count
grt_key=$(cat "$results/.global_route.key")

# RESUME
if [[ -f $pass_db && -f $pass_key && -f $count_file && $(cat "$pass_key") == "$grt_key" ]]; then
  from=5_2_route_pass.odb
  previous=$(cat "$count_file")
  echo "route: resuming from the last pass, $previous violations"
else
  rm -f "$pass_db" "$pass_key" "$count_file"
  from=5_1_grt.odb
  previous=""
fi

# PASSES
for ((pass = 1; pass <= ROUTE_PASSES; pass++)); do
  if [[ -n $previous && $previous -eq 0 ]]; then
    break
  fi
  iterations=$([[ $from == 5_1_grt.odb ]] && echo "$ROUTE_FIRST_END_ITERATION" || echo "$ROUTE_PASS_END_ITERATION")
  rm -f "$pass_key"
  eval "$orfs ROUTE_FROM=$from ROUTE_PASS_ITERATIONS=$iterations RUN_LOG_NAME_STEM=5_2_route_pass_$pass"
  count=$(cat "$count_file")
  echo "$grt_key" > "$pass_key"
  echo "route: pass $pass from $from left $count violations"
  if [[ -n $previous && $count -gt $((previous * 9 / 10)) ]]; then
    echo "route: the count stalls ($previous, then $count), so routing stops here"
    previous=$count
    break
  fi
  previous=$count
  from=5_2_route_pass.odb
done

cp "$pass_db" "$results/5_2_route.odb"
echo "route: $previous violations left"
