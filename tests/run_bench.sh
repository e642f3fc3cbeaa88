#!/bin/bash
# Every testbench target of tb/bench.mk, each printing PASS or FAIL lines, counted at the end.
cd "$(dirname "$0")/.." || exit 1
out=${BENCH_OUT:-build/tb}
mkdir -p "$out"

make -k -f tb/bench.mk BENCH_OUT="$out" BENCH_THREADS="${BENCH_THREADS:-4}" \
    bench lanes chain4 xprop xprop-random 2>&1 | tee "$out/results.log"
status=${PIPESTATUS[0]}

passed=$(grep -c '^PASS ' "$out/results.log")
failed=$(grep -c '^FAIL ' "$out/results.log")

# a target that did not build prints no result of its own
if [ "$status" -ne 0 ] && [ "$failed" -eq 0 ]; then
    failed=1
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
