#!/usr/bin/env bash
# ==========================================================================
# check_views.sh  Hand-off views read back against the routed block
# ==========================================================================
# Usage: scripts/check_views.sh
# Environment: VIEWS_DIR, VIEWS_RESULTS, VIEWS_SLOW_LIB and VIEWS_FAST_LIB,
# as read by scripts/check_views_lef.tcl and scripts/check_views_lib.tcl.
set -u
cd "$(dirname "$0")/.."
start=$SECONDS
failed=0

for tool in openroad sta; do
  command -v $tool > /dev/null || { echo "check_views: FAIL $tool not found"; exit 1; }
done

# Abstract
openroad -exit -no_splash scripts/check_views_lef.tcl || failed=1

# Timing models, one session a corner
for corner in slow fast; do
  VIEWS_CORNER=$corner sta -no_splash -exit -threads 4 scripts/check_views_lib.tcl || failed=1
done

echo "check_views: took $(( SECONDS - start )) s"
if (( failed )); then
  echo "check_views: FAIL"
  exit 1
fi
echo "check_views: PASS"
