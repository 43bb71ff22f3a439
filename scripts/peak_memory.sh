#!/bin/sh
# largest memory in use on the machine (MemTotal less MemAvailable, in MB), sampled every 5 s into FILE
file=$1
peak=0
while :; do
    used=$(awk '/^MemTotal:/ {total = $2} /^MemAvailable:/ {free = $2} END {print int((total - free) / 1024)}' /proc/meminfo)
    if [ "$used" -gt "$peak" ]; then
        peak=$used
        echo "$peak" > "$file"
    fi
    sleep 5
done
