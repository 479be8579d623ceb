#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
status=0
for unit in store front query io eth spy bridge fifo; do
  echo "== $unit"
  bash "tb/unit/$unit/run.sh" || status=1
done
exit $status
