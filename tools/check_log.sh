#!/bin/sh
log="$1"
if [ ! -s "$log" ]; then
    echo "check_log: no log $log"
    exit 1
fi
if grep -E '\[WARNING STA-[0-9]+\] .*(not found|does nothing)' "$log"; then
    echo "check_log: constraints in $log name objects that do not exist"
    exit 1
fi
echo "check_log: every constraint in $log matched"
