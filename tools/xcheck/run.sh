#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${XCHECK_WORK:-$root/build/xcheck}
mkdir -p "$work"
cd "$work" || exit 2

ls "${XCHECK_RTL:-$root/rtl}"/*.sv "$root"/tb/sram/*.sv "$root"/tb/kit/*.sv "$root"/tools/xcheck/xcheck_tb.sv > files.f

poppy sim -f files.f --top tb --seed 1 > good.log 2>&1
good=$?
# The early variant samples before reset and must fail, or the check proves nothing.
poppy sim -f files.f --top tb --seed 1 +early > early.log 2>&1
early=$?

tail -n 3 good.log
if [ "$good" -ne 0 ] || ! grep -q "XCHECK DONE" good.log; then
  echo "XCHECK FAIL: control outputs unknown after reset (see $work/good.log)"
  exit 1
fi
if [ "$early" -eq 0 ]; then
  echo "XCHECK FAIL: the early variant passed, so the check cannot see unknown outputs"
  exit 1
fi
echo "XCHECK PASS (the early variant failed as it must: $(grep -c -i error early.log) error lines)"
