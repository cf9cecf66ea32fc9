#!/bin/sh
# Build and check the lease models
set -e
cd "$(dirname "$0")"
out=../build/model
mkdir -p $out
command -v rumur >/dev/null || { echo "rumur not found"; exit 1; }
command -v cc >/dev/null || { echo "cc not found"; exit 1; }
command -v timeout >/dev/null || { echo "timeout not found"; exit 1; }

# Generate and compile one model, with the given switches turned off
build() {
  name=$1
  source=$2
  shift 2
  cp $source.m $out/$name.m
  for switch in "$@"; do
    grep -q "^  $switch: true;" $out/$name.m || { echo "== $name: no switch $switch"; exit 1; }
    sed -i "s/^  $switch: true;/  $switch: false;/" $out/$name.m
  done
  echo "== $name: generating"
  rumur --threads 4 --deadlock-detection stuck --output $out/$name.c $out/$name.m
  echo "== $name: compiling"
  cc -O2 -mcx16 -o $out/$name $out/$name.c -lpthread
}

# Run a model and record its exit status
check() {
  name=$1
  echo "== $name: checking"
  status=0
  timeout 300 $out/$name > $out/$name.log 2>&1 || status=$?
  grep -v "states explored in" $out/$name.log | grep -A3 "error trace for\|State Space" | grep -v "^--$" || true
}

# Models that must pass
for model in lease_messages injector_rows injector_reads; do
  build $model $model
  check $model
  if [ $status -ne 0 ] || ! grep -q "No error found" $out/$model.log; then
    echo "== $model: FAILED (exit $status, log in $out/$model.log)"
    exit 1
  fi
  echo "== $model: passed"
done

# Runs that must find a counterexample
expect_error() {
  name=$1
  message=$2
  if [ $status -ne 1 ] || ! grep -q "error(s) found" $out/$name.log || ! grep -q "$message" $out/$name.log; then
    echo "== $name: FAILED, expected a counterexample ending in \"$message\" (exit $status, log in $out/$name.log)"
    exit 1
  fi
  echo "== $name: counterexample found as expected"
}

build lease_messages_open_ack lease_messages ACK_CLOSED_ONLY ACK_ONE_PER_BANK
check lease_messages_open_ack
expect_error lease_messages_open_ack "ACT to an open bank"

build injector_reads_own_reads_only injector_reads FILL_CHECKS_CONTROLLER_READS
check injector_reads_own_reads_only
expect_error injector_reads_own_reads_only "tCCDL"

echo "== all lease models checked"
