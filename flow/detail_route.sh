#!/bin/bash
# Usage: detail_route.sh RESULTS "ORFS run command"
# The first call's database is taken up again when its global route is the current one.
set -euo pipefail
results=$1
orfs=$2
grt_key=$(cat "$results/.global_route.key")

# FIRST ITERATION
if [[ -f $results/5_2_route_first.odb && $(cat "$results/5_2_route_first.key" 2>/dev/null) == "$grt_key" ]]; then
  echo "route: taking up the first iteration's database"
else
  rm -f "$results/5_2_route_first.key"
  eval "$orfs ROUTE_FROM=5_1_grt.odb ROUTE_TO=5_2_route_first ROUTE_ITERATIONS=0 RUN_LOG_NAME_STEM=5_2_route_first"
  echo "$grt_key" > "$results/5_2_route_first.key"
fi

# TO THE END
eval "$orfs ROUTE_FROM=5_2_route_first.odb ROUTE_TO=5_2_route ROUTE_ITERATIONS=$ROUTE_END_ITERATION RUN_LOG_NAME_STEM=5_2_route"
