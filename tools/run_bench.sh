#!/usr/bin/env bash
# ------------------------------------------------------------------
# run_bench.sh : build and run the idm_top testbench
# ------------------------------------------------------------------
# Usage: tools/run_bench.sh [-s verilator|poppy|both] [-r SEED] [-z] RUN... | all
# Builds under build/bench/ and judges each run as the sign-off does:
# the last line of the bench is BENCH PASS and nothing failed. Registers
# start random in Verilator (seed SEED) and unknown in Poppy; -z starts
# them at zero.
set -u
cd "$(dirname "$0")/.."

# ==================================================================
# Runs, one plusargs entry each
# ==================================================================
RUNS=(workload turnaround stall mislabel symsof corerst apbrst rstrand rstsweep cfgchange flush prisof)
PERIOD=0.714
SIM=both
RANDSEED=1
ZERO=0

while getopts "s:r:z" opt; do
  case $opt in
    s) SIM=$OPTARG ;;
    r) RANDSEED=$OPTARG ;;
    z) ZERO=1 ;;
    *) echo "usage: $0 [-s verilator|poppy|both] [-r SEED] [-z] RUN... | all"; exit 2 ;;
  esac
done
shift $((OPTIND - 1))
[ $# -eq 0 ] && { echo "usage: $0 [-s verilator|poppy|both] [-r SEED] [-z] RUN... | all"; exit 2; }
if [ "$1" = all ]; then SELECTED=("${RUNS[@]}"); else SELECTED=("$@"); fi
for r in "${SELECTED[@]}"; do
  case " ${RUNS[*]} " in *" $r "*) ;; *) echo "unknown run $r"; exit 2 ;; esac
done

# ==================================================================
# Sources
# ==================================================================
# packages first, then the rest of the RTL, the macro models, the bench
FILES=(model/idm_ref_pkg.sv)
FILES+=($(ls rtl/*_pkg.sv))
FILES+=($(ls rtl/*.sv | grep -v '_pkg\.sv$'))
FILES+=(sim/fakeram_256x128.sv sim/fakeram7_64x256.sv sim/fakeram7_256x256.sv sim/ICGx1_ASAP7_75t_R.sv)
FILES+=(tb/idm_tb_pkg.sv tb/idm_tb.sv)
# slice rules that reach inside the design, outside the sign-off's bench
FILES+=(tb/idm_tb_rules.sv)
for f in "${FILES[@]}"; do
  [ -f "$f" ] || { echo "missing source $f"; exit 1; }
done

OUT=build/bench
mkdir -p $OUT/verilator $OUT/poppy
THREADS=2

# ==================================================================
# Verdict of one log: bench pass as the last line, no failure
# ==================================================================
# The simulator's own closing report lines start with "- " and are skipped.
judge() {
  local log=$1 rc=$2 last
  last=$(grep -v '^- ' "$log" | grep -v '^[[:space:]]*$' | tail -n 1)
  if [ "$rc" -ne 0 ]; then echo "exit code $rc"; return 1; fi
  if grep -q 'BENCH FAIL' "$log"; then grep -m1 'BENCH FAIL' "$log"; return 1; fi
  if grep -Eq '%Error|%Fatal|Assertion failed|^Error|ERROR:' "$log"; then
    grep -m1 -E '%Error|%Fatal|Assertion failed|^Error|ERROR:' "$log"; return 1
  fi
  if [ "$last" != "BENCH PASS" ]; then echo "last line: $last"; return 1; fi
  return 0
}

FAILS=0
report() {
  local sim=$1 run=$2 log=$3 rc=$4 secs=$5 why
  if why=$(judge "$log" "$rc"); then
    printf '%-9s %-11s PASS %6.2f s\n' "$sim" "$run" "$secs"
  else
    printf '%-9s %-11s FAIL %6.2f s  %s\n' "$sim" "$run" "$secs" "$why"
    FAILS=$((FAILS + 1))
  fi
  grep '^FIGURE' "$log" | sed "s/^/          /"
}

# ==================================================================
# Verilator
# ==================================================================
run_verilator() {
  local bin=$OUT/verilator/idm_tb
  local stamp=$OUT/verilator/sources.txt
  local newest
  newest=$(ls -t "${FILES[@]}" | head -n 1)
  if [ ! -x "$bin" ] || [ "$newest" -nt "$bin" ] || ! echo "${FILES[*]}" | cmp -s - "$stamp"; then
    echo "verilator: building"
    if ! verilator --binary --timing -Wno-fatal --top-module idm_tb --timescale 1ns/1ps \
         --x-assign unique --x-initial unique -j $THREADS --threads 1 \
         -Mdir $OUT/verilator -o idm_tb "${FILES[@]}" > $OUT/verilator/build.log 2>&1; then
      grep -m5 '%Error' $OUT/verilator/build.log
      echo "verilator: build failed, see $OUT/verilator/build.log"
      FAILS=$((FAILS + 1))
      return
    fi
    echo "${FILES[*]}" > "$stamp"
  fi
  local total=0 start_state="+verilator+rand+reset+2 +verilator+seed+$RANDSEED"
  [ $ZERO -eq 1 ] && start_state="+verilator+rand+reset+0"
  for run in "${SELECTED[@]}"; do
    local log=$OUT/verilator/$run.log start end rc
    start=$(date +%s.%N)
    "$bin" $start_state +test=$run +period_ns=$PERIOD > "$log" 2>&1
    rc=$?
    end=$(date +%s.%N)
    report verilator "$run" "$log" $rc "$(echo "$end - $start" | bc)"
    total=$(echo "$total + $end - $start" | bc)
  done
  printf 'verilator all runs %.2f s\n' "$total"
}

# ==================================================================
# Poppy
# ==================================================================
run_poppy() {
  printf '%s\n' "${FILES[@]}" > $OUT/poppy/files.f
  local start_state=""
  [ $ZERO -eq 1 ] && start_state="--x-initial 0"
  for run in "${SELECTED[@]}"; do
    local log=$OUT/poppy/$run.log start end rc
    start=$(date +%s.%N)
    poppy sim -f $OUT/poppy/files.f --top idm_tb --threads 1 --build-threads $THREADS \
      $start_state +test=$run +period_ns=$PERIOD > "$log" 2>&1
    rc=$?
    end=$(date +%s.%N)
    report poppy "$run" "$log" $rc "$(echo "$end - $start" | bc)"
  done
}

case $SIM in
  verilator) run_verilator ;;
  poppy)     run_poppy ;;
  both)      run_verilator; run_poppy ;;
  *)         echo "unknown simulator $SIM"; exit 2 ;;
esac

if [ $FAILS -ne 0 ]; then echo "$FAILS failed"; exit 1; fi
echo "all passed"
