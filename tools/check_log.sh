#!/bin/bash
# Fails a layout step whose log shows a constraint that matched nothing
set -u
log=$1
found=$(grep -E '\[WARNING STA-(0363|0364|0365|0366|0367|0368|0471)\]' "$log" || true)
if [ -n "$found" ]; then
  echo "$found"
  echo "$log: the constraints name objects that the design does not have"
  exit 1
fi
