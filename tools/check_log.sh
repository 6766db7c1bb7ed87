#!/bin/sh
patterns=$1
log=$2
if [ ! -s "$log" ]; then
  echo "no log: $log"
  exit 1
fi
if grep -n -E -f "$patterns" "$log"; then
  echo "failing messages in $log"
  exit 1
fi
exit 0
