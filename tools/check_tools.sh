#!/usr/bin/env bash
# Fails when a tool that the build calls is missing
set -euo pipefail
for tool in gatesyn laypnr eqcheck poppy signoff openroad verilator yosys; do
    command -v "$tool" > /dev/null || { echo "missing tool: $tool"; exit 1; }
done
test -d "${FLOW_HOME:-}/platforms/asap7" || { echo "FLOW_HOME does not hold the asap7 platform"; exit 1; }
