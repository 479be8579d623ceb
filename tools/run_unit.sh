#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
status=0
for unit in store counters front query io eth spy bridge fifo order; do
  echo "== $unit"
  bash "tb/unit/$unit/run.sh" || status=1
done
exit $status
