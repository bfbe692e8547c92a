#!/bin/sh
# Fails when a tool that the flow, the benches or the sign-off call is missing
status=0
for tool in signoff gatesyn laypnr poppy eqcheck openroad sta verilator klayout python3; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "missing tool: $tool"
    status=1
  fi
done
exit $status
