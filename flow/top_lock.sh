#!/bin/bash
# Top-level sign-off lock

# Run the command under the lock, or straight away when a process above this one already holds it, as a
# whole make signoff under the lock does. A second flock there would wait for its own ancestor forever.
lock=$1
shift
inode=$(stat -c %i "$lock" 2>/dev/null)
if [ -n "$inode" ]; then
  holders=$(awk -v inode="$inode" '$2 == "FLOCK" { split($6, id, ":"); if (id[3] == inode) print $5 }' /proc/locks)
  pid=$$
  while [ -n "$pid" ] && [ "$pid" -gt 1 ]; do
    for holder in $holders; do
      if [ "$holder" = "$pid" ]; then
        echo "top lock: $lock is held by process $pid above this run, which goes ahead under it"
        exec "$@"
      fi
    done
    pid=$(ps -o ppid= -p "$pid" | tr -d ' ')
  done
fi
echo "top lock: taking $lock, or waiting for it"
exec flock "$lock" "$@"
