#!/usr/bin/env bash
# ===========================================================================
# xcheck.sh : unknown-value check of both levels
# ===========================================================================
#
# Usage: scripts/xcheck.sh [rtl | netlist]
#
# XCHECK_RTL=DIR takes the RTL from a copy of rtl/, and XCHECK_MODES or
# XCHECK_LEVELS narrow the runs. Logs are written to build/xcheck/.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

case "${1:-rtl}" in
  rtl)     target=xcheck-rtl ;;
  netlist) target=xcheck-netlist ;;
  *)
    echo "usage: scripts/xcheck.sh [rtl | netlist]"
    exit 1
    ;;
esac

make --no-print-directory -f tools/xcheck.mk "$target"
status=$?

if [ $status -ne 0 ]; then
  echo "xcheck $target: FAIL"
  exit 1
fi
echo "xcheck $target: PASS"
