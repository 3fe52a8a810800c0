#!/bin/sh
# Release 1.2's testbench with the 2.5 Gb/s grade's bench patch, built with Verilator in a
# copy of its own and run at the given core period. Each run's log is kept by period.
# usage: scripts/grade_bench.sh PERIOD_NS TEST...
set -e
period=$1
shift
copy=build/grade-bench/src
logs=build/grade-bench/logs-$period

scripts/patched_copy.sh $copy eco/rtl.patch eco/model.patch eco/bench.patch \
  eco/rtl-1.2.patch eco/model-1.2.patch eco/bench-1.2.patch grade/bench-2g5.patch

make --no-print-directory -C $copy -f tb/bench.mk build/bench/verilator/Vfmt_tb BENCH_THREADS=${BENCH_THREADS:-4} \
  > build/grade-bench/verilator.log 2>&1 || { tail -n 30 build/grade-bench/verilator.log; exit 1; }

status=0
make --no-print-directory -C $copy -f tb/bench.mk bench-verilator BENCH_TESTS="$*" BENCH_PERIOD_NS=$period \
  || status=1

mkdir -p $logs
for test in "$@"; do
  cp $copy/build/bench/verilator_$test.log $logs/$test.log
  grep -h '^BIST race' $logs/$test.log || true
done
exit $status
