#!/usr/bin/env bash
# ------------------------------------------------------------------
# run_gatesim.sh : gate-level scan and reset runs in Poppy
# ------------------------------------------------------------------
# Usage: tools/run_gatesim.sh scan|reset
# Settings come from the environment, as tools/gatesim.mk passes them.
set -u
cd "$(dirname "$0")/.."

CHECK=${1:-}
case $CHECK in
  scan)  BENCH=idm_scan_tb  ;;
  reset) BENCH=idm_reset_tb ;;
  *) echo "usage: $0 scan|reset"; exit 2 ;;
esac

OUT=${GATESIM_OUT:-build/gatesim}
SLICE_NETLIST=${GATESIM_SLICE_NETLIST:-build/gatesim_inputs/idm_slice_place.v}
TOP_NETLIST=${GATESIM_TOP_NETLIST:-build/gatesim_inputs/idm_top_place.v}
THREADS=${GATESIM_THREADS:-4}
SEED=${GATESIM_SEED:-1}
TIME_LIMIT=${GATESIM_TIME_LIMIT:-1800}
PLUSARGS=${GATESIM_PLUSARGS:-}
SIM=${GATESIM_SIM:-poppy}
KIT_MODELS=${GATESIM_KIT_MODELS:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell}

RUN=$OUT/$CHECK
mkdir -p "$RUN" "$OUT/cells"
rm -f "$RUN/result.txt" "$RUN/sim.log" "$RUN/time.txt"

fail() {
  echo "gatesim $CHECK: FAIL: $*"
  exit 1
}

# ==================================================================
# Sources
# ==================================================================
SOURCES=(tests/gate/$BENCH.sv "$TOP_NETLIST" "$SLICE_NETLIST"
         sim/fakeram_256x128.sv sim/fakeram7_64x256.sv sim/fakeram7_256x256.sv)
for file in "${SOURCES[@]}"; do
  [ -s "$file" ] || fail "missing source $file"
done
grep -q '^module idm_top\b' "$TOP_NETLIST" || fail "$TOP_NETLIST holds no module idm_top"
grep -q '^module idm_slice\b' "$SLICE_NETLIST" || fail "$SLICE_NETLIST holds no module idm_slice"

# Cell models
# The kit models only the R flavour. The L and SL copies under build/
# rename the cells and leave out the primitives, which the R files
# already define. empty.v gives the tap, filler and decap cells that a
# netlist written from a layout may hold. The clock gate takes the kit's
# model, which matches sim/ICGx1_ASAP7_75t_R.sv.
KIT_FILES=("$KIT_MODELS"/asap7sc7p5t_*_RVT_*.v "$KIT_MODELS"/empty.v)
[ ${#KIT_FILES[@]} -eq 6 ] && [ -s "${KIT_FILES[0]}" ] && [ -s "$KIT_MODELS/empty.v" ] \
  || fail "no cell models in $KIT_MODELS"
LIBRARY=()
for file in "${KIT_FILES[@]}"; do
  LIBRARY+=(-v "$file")
  base=$(basename "$file")
  for flavour in L SL; do
    copy=$OUT/cells/${base/RVT/${flavour}VT}
    [ "$base" = empty.v ] && copy=$OUT/cells/empty_${flavour}.v
    sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" "$file" > "$copy" \
      || fail "cannot write $copy"
    LIBRARY+=(-v "$copy")
  done
done

# ==================================================================
# Run
# ==================================================================
ARGS=(sim --top "$BENCH" --seed "$SEED" --threads "$THREADS" --build-threads "$THREADS"
      -nospecify --timescale 1ns/1ps "${SOURCES[@]}" "${LIBRARY[@]}" "+result=$RUN/result.txt")
if [ "$CHECK" = scan ]; then
  ARGS+=("+max_length=${GATESIM_MAX_LENGTH:-512}" "+seed=$SEED")
fi
# shellcheck disable=SC2206
ARGS+=($PLUSARGS)

echo "$SIM ${ARGS[*]}" > "$RUN/command.txt"
start=$(date +%s)
/usr/bin/time -f 'wall %e s, cpu %U s, peak %M kB' -o "$RUN/time.txt" \
  timeout "$TIME_LIMIT" "$SIM" "${ARGS[@]}" > "$RUN/sim.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
usage=$(tail -n 1 "$RUN/time.txt" 2>/dev/null)

# ==================================================================
# Verdict
# ==================================================================
# Poppy exits 1 on $error; its own errors also count when the exit
# code is 0.
verdict=0
if [ $status -eq 124 ]; then
  echo "gatesim $CHECK: time-out after $TIME_LIMIT s"
  verdict=1
elif [ $status -ne 0 ]; then
  echo "gatesim $CHECK: simulator exit code $status"
  verdict=1
fi
if grep -Eq '^ERROR|: error:|^FATAL|: fatal' "$RUN/sim.log"; then
  grep -E -m 5 '^ERROR|: error:|^FATAL|: fatal' "$RUN/sim.log"
  verdict=1
fi
pass_line=$( [ "$CHECK" = scan ] && echo 'SCAN PASS' || echo 'RESET PASS' )
grep -q "^$pass_line" "$RUN/sim.log" || { echo "gatesim $CHECK: no '$pass_line' line in $RUN/sim.log"; verdict=1; }
[ -s "$RUN/result.txt" ] || { echo "gatesim $CHECK: no results in $RUN/result.txt"; verdict=1; }

if [ "$CHECK" = scan ] && [ -s "$RUN/result.txt" ]; then
  python3 scripts/scan_chain_report.py --result "$RUN/result.txt" \
    --top-stitch "${GATESIM_TOP_STITCH:-build/idm_top/reports/scan_chains.rpt}" \
    --slice-stitch "${GATESIM_SLICE_STITCH:-build/idm_slice/reports/scan_chains.rpt}" \
    --require-stitch "${GATESIM_REQUIRE_STITCH:-0}" \
    --netlists "$TOP_NETLIST" "$SLICE_NETLIST" --out "$RUN/scan_chains.txt" || verdict=1
elif [ "$CHECK" = reset ] && [ -s "$RUN/result.txt" ]; then
  { echo "Four-state reset of the gate-level top, inputs idle"
    echo "netlist      $TOP_NETLIST"
    echo "netlist      $SLICE_NETLIST"
    echo
    cat "$RUN/result.txt"; } > "$RUN/reset_outputs.txt"
  grep 'FAIL' "$RUN/reset_outputs.txt"
  echo "reset: report in $RUN/reset_outputs.txt"
fi

echo "gatesim $CHECK: $seconds s, $usage" | tee -a "$RUN/time.txt"
if [ $verdict -ne 0 ]; then
  fail "log in $RUN/sim.log"
fi
echo "gatesim $CHECK: PASS"
