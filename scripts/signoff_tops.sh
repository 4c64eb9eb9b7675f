#!/usr/bin/env bash
# the three tops' sign-offs, started so that no two runs are in their busiest phase at once:
# a run holds up to 25 GB before its DRC and about 15 GB during it, and the machine has 47.
# The grade's top starts once release 1.0's has reached DRC or ended, and release 1.1's once
# release 1.0's has ended and the grade's has reached DRC or ended.
# usage: scripts/signoff_tops.sh SIGNOFF THREADS
set -u

signoff=$1
threads=$2
out=build/signoff
declare -A pid status

# a run empties its folder first, so a folder left by an earlier run is gone before the
# first look
start() {
  echo "PART signoff $1 start $(date -u +%FT%TZ)"
  $signoff run signoff/$1.toml -j "$threads" &
  pid[$1]=$!
  sleep 60
}

finish() {
  wait "${pid[$1]}"
  status[$1]=$?
  echo "PART signoff $1 end $(date -u +%FT%TZ) status ${status[$1]}"
}

running() {
  kill -0 "${pid[$1]}" 2> /dev/null
}

# drc is the last folder that a run makes
past_peak() {
  ! running "$1" || [ -d "$out/$1/drc" ]
}

start bmu
until past_peak bmu; do sleep 30; done

start bmu_1ghz
finish bmu
until past_peak bmu_1ghz; do sleep 30; done

start bmu_eco
finish bmu_1ghz
finish bmu_eco

for name in bmu bmu_1ghz bmu_eco; do
  [ "${status[$name]}" -eq 0 ] || exit 1
done
