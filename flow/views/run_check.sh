#!/bin/sh
# run_check.sh LOG COMMAND...
# The check fails on its exit status, without a verdict line, and on any warning
# or error once it has begun to read the file under test. The kit's own Liberty
# warnings come before that point.
log=$1
shift
"$@" > "$log" 2>&1
status=$?
grep -v "1212" "$log" | grep -E "CHECK|MISS|views check|Error|Warning" | head -12
if [ $status -ne 0 ]; then
  echo "check failed: exit status $status ($log)"
  exit 1
fi
if ! grep -q "CHECK PASS" "$log"; then
  echo "check failed: no verdict in $log"
  exit 1
fi
if grep -q "^views check: reading" "$log" && \
   sed -n '/^views check: reading/,$p' "$log" | grep -qiE "^(warning|error)|\[(warning|error)"; then
  echo "check failed: warnings or errors while reading ($log)"
  exit 1
fi
