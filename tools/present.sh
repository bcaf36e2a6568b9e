#!/bin/sh
# Fails when a tool of the flow is missing from this machine
status=0
for tool in gatesyn laypnr poppy eqcheck signoff verilator yosys openroad; do
    if ! command -v "$tool" > /dev/null; then
        echo "missing tool: $tool"
        status=1
    fi
done
exit $status
