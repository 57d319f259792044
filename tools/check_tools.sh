#!/usr/bin/env bash
# Prints where each command of the flow lies and fails if one is missing.
status=0
for command in python3 verilator openroad signoff gatesyn laypnr eqcheck poppy; do
    if command -v "$command" > /dev/null; then
        echo "$command: $(command -v "$command")"
    else
        echo "$command: not found"
        status=1
    fi
done
exit $status
