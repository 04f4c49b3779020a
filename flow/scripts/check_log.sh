#!/bin/sh
#==============================================================================
# check_log.sh  Stage check log scanned for failures
#==============================================================================

log=$1
status=0

# Unmatched names, unconstrained endpoints and failed checks
if grep -E 'STA-0(349|350|351|352|353|363|366|367|391)|not found\.|Warning: There (is|are) |CHECK FAIL|\[ERROR' "$log"; then
  status=1
fi
if ! grep -q 'CHECK DONE: .*, 0 failures' "$log"; then
  echo "check_log: $log has no clean verdict"
  status=1
fi
exit $status
