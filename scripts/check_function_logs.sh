#!/bin/sh
# Each configuration's function log shows a verdict for every check and ends in its SIGNOFF line
# usage: check_function_logs.sh LOG_DIR CHECKS CONFIG...
set -u

if [ $# -lt 3 ] || [ -z "$2" ]; then
  echo "check_function_logs: no configuration or no check to look for"
  exit 1
fi
log_dir=$1
checks=$(echo "$2" | tr ',' ' ')
shift 2

status=0
for config in "$@"; do
  log=$log_dir/ci_$config.log
  if [ ! -s "$log" ]; then
    echo "function checks of $config: $log is missing or empty, so they ran nothing"
    status=1
    continue
  fi

  # A verdict line is PASS, FAIL or N/A, then the check's name
  missing=""
  for check in $checks; do
    grep -Eq "^(PASS|FAIL|N/A) +$check( |\$)" "$log" || missing="$missing $check"
  done
  verdict=$(tail -n 1 "$log" | grep -E "^SIGNOFF [A-Z]+ $config( |\$)")

  if [ -n "$missing" ]; then
    echo "function checks of $config: no verdict for$missing in $log"
    status=1
  fi
  if [ -z "$verdict" ]; then
    echo "function checks of $config: $log does not end in a SIGNOFF line for $config"
    status=1
  fi
  if [ -z "$missing" ] && [ -n "$verdict" ]; then
    echo "function checks of $config: $checks judged; ${verdict%% (*}"
  fi
done
exit $status
