#!/bin/bash
# Fail when a tool of the flow is missing
status=0
for tool in signoff gatesyn eqcheck /usr/local/bin/laypnr openroad verilator yosys yosys-abc; do
  if ! command -v "$tool" > /dev/null; then
    echo "tools: $tool is not installed"
    status=1
  fi
done
exit $status
