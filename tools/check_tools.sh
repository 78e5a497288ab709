#!/usr/bin/env bash
# Installed tool check
set -u
missing=0
for tool in gatesyn laypnr eqcheck poppy signoff verilator yosys openroad python3; do
    if path=$(command -v "$tool"); then
        echo "tools: $tool at $path"
    else
        echo "tools: $tool is not installed or not on PATH"
        missing=1
    fi
done
exit $missing
