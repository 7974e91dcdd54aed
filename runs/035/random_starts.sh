#!/bin/bash
# Runs one gate-level or RTL bench binary that sign-off's gatesim or bench check built, for each
# test named, from Verilator's random starts FIRST to LAST, as sign-off's gatesim check runs it
# from its own three (the command line of its .cmd files, with another +verilator+seed), six
# runs at a time, and prints for each test the starts that fail and those that end otherwise.
# usage: runs/035/random_starts.sh BINARY LOGDIR FIRST LAST TEST...   (from the project's root)
set -u
bin=$1; logs=$2; first=$3; last=$4; shift 4
[ -x "$bin" ] || { echo "random_starts: no binary at $bin"; exit 1; }
mkdir -p "$logs"
for t in "$@"; do for s in $(seq "$first" "$last"); do echo "$t $s"; done; done |
  xargs -P 6 -n 2 sh -c "prlimit --fsize=50000000 --core=0 --stack=1000000000 $bin +verilator+seed+1 \
    +test=\$0 +seed=1 +period_ns=1.111 +verilator+rand+reset+2 +verilator+seed+\$1 > $logs/\$0.\$1.log 2>&1"
status=0
for t in "$@"; do
  pass=0; fail=""; other=""
  for s in $(seq "$first" "$last"); do
    log=$logs/$t.$s.log
    if grep -q "BENCH FAIL" "$log"; then fail="$fail $s"
    elif grep -q "BENCH PASS" "$log"; then pass=$((pass + 1))
    else other="$other $s"; fi
  done
  echo "$t: $pass passed; failed from:${fail:- none}; ended without a verdict from:${other:- none}"
  [ -z "$fail$other" ] || status=1
done
exit $status
