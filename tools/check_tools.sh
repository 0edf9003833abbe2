#!/usr/bin/env bash
# Fails unless every tool that the flow and the benches call is on PATH.
status=0
for tool in gatesyn laypnr eqcheck poppy; do
  if ! command -v "$tool" > /dev/null; then
    echo "missing: $tool"
    status=1
  fi
done
exit $status
