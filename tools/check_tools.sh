#!/usr/bin/env bash
# The team tools, the sign-off command and the simulators, which come with the machine
set -euo pipefail
for tool in signoff verilator gatesyn laypnr poppy eqcheck klayout sta; do
  command -v "$tool" >/dev/null || { echo "missing tool: $tool"; exit 1; }
done
