#!/usr/bin/env bash
set -u

case "$1" in
item)
  report=$2
  log=$3
  name=$4
  shift 4
  mkdir -p "$(dirname "$log")"
  "$@" > "$log" 2>&1
  status=$?
  items=$(grep -E '^(PASS|FAIL|NOT LIMITED) |^      ' "$log")

  # A check that stops early, or ends without a verdict, counts as a failure of its own.
  if [ "$status" -ne 0 ] && ! grep -q '^FAIL ' "$log"; then
    reason=$(grep -E 'Error|error|cannot|Traceback' "$log" | tail -n 1 | tr -s ' ')
    items+=$'\n'$(printf '%-5s %-32s  %-60s  %s' FAIL "$name" "did not run (exit $status): ${reason:-no message}" "see $log")
  elif [ "$status" -eq 0 ] && grep -q '^FAIL ' "$log"; then
    items+=$'\n'$(printf '%-5s %-32s  %-60s  %s' FAIL "$name" "reported a failure but exited 0" "see $log")
  elif [ "$status" -eq 0 ] && ! grep -qE '^(PASS|NOT LIMITED) ' "$log"; then
    items+=$'\n'$(printf '%-5s %-32s  %-60s  %s' FAIL "$name" "no result in the log" "see $log")
  fi
  items=$(sed '/^$/d' <<< "$items")
  echo "$items" | tee -a "$report"
  ;;
summary)
  report=$2
  touch "$report"
  passed=$(grep -c '^PASS ' "$report")
  failed=$(grep -c '^FAIL ' "$report")
  unlimited=$(grep -c '^NOT LIMITED ' "$report")
  if [ $((passed + failed + unlimited)) -eq 0 ]; then
    failed=1
    echo "FAIL  targets  no item was reported" | tee -a "$report"
  fi
  verdict=PASS
  [ "$failed" -eq 0 ] || verdict=FAIL
  echo "targets $verdict: $passed passed, $failed failed, $unlimited not limited by the SDC" | tee -a "$report"
  [ "$failed" -eq 0 ]
  ;;
*)
  echo "usage: run.sh item REPORT LOG NAME COMMAND... | run.sh summary REPORT" >&2
  exit 2
  ;;
esac
