#!/bin/bash
# One level's whole sign-off run, judged by its verdict
# Usage: signoff_level.sh CONFIG_NAME RUN_FOLDER LOG
set -u
name=${1:?usage: signoff_level.sh CONFIG_NAME RUN_FOLDER LOG}
folder=${2:?usage: signoff_level.sh CONFIG_NAME RUN_FOLDER LOG}
log=${3:?usage: signoff_level.sh CONFIG_NAME RUN_FOLDER LOG}

# Run the command, keeping its lines in the log
echo "signoff_level: $name started $(date +%H:%M:%S), log $log"
signoff run signoff/$name.toml --out "$folder" > "$log" 2>&1
status=$?
tail -n 3 "$log"
echo "signoff_level: $name ended $(date +%H:%M:%S) with exit status $status"

# Judge the report, not the exit status
flow/scripts/signoff_verdict.sh "$folder"
