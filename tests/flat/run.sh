#!/usr/bin/env bash
# Flat timing of fcu with its four banks, SS and FF in both modes
set -uo pipefail
cd "$(dirname "$0")/../.."

negative=0
if [ "${1:-}" = --negative ]; then
  negative=1
  shift
fi
out="${1:-build/fcu/reports/flat}"

top_netlist="${FLAT_TOP_NETLIST:-build/fcu/6_final.v}"
top_spef="${FLAT_TOP_SPEF:-build/fcu/6_final.spef}"
bank_netlist="${FLAT_BANK_NETLIST:-build/fcu_bank/6_final.v}"
bank_spef="${FLAT_BANK_SPEF:-build/fcu_bank/6_final.spef}"
sessions="${FLAT_SESSIONS:-SS:func FF:func SS:shift FF:shift}"
parallel="${FLAT_PARALLEL:-2}"
threads="${FLAT_THREADS:-2}"
time_limit="${FLAT_TIMEOUT:-1800}"

if [ -z "${FLOW_HOME:-}" ]; then
  echo "flat: FLOW_HOME is not set"
  exit 1
fi
for input in "$top_netlist" "$top_spef" "$bank_netlist" "$bank_spef"; do
  if [ ! -r "$input" ]; then
    echo "flat: cannot read $input"
    exit 1
  fi
done

# Negative cases
# Each case spoils one real input, runs one session on it and must fail for its own reason.
if [ "$negative" -eq 1 ]; then
  work="$out/negative"
  rm -rf "$work"
  mkdir -p "$work"

  # 1 pF on the first flop output net of the bank that also feeds logic, in all four copies
  awk '
    /^\*[0-9]+ / && !in_nets { names[$1] = $2 }
    /^\*D_NET/ { in_nets = 1; name = ($2 in names) ? names[$2] : $2; driver = 0; logic = 0 }
    /^\*I .*:QN? O/ { driver = 1 }
    /^\*I .* I / && $2 !~ /:SI$/ { logic = 1 }
    /^\*CAP/ { in_cap = 1; print; next }
    in_cap && !done && driver && logic && NF == 3 {
      $3 = 1; done = 1; print name > "/dev/stderr"
    }
    /^\*RES|^\*END/ { in_cap = 0 }
    { print }
  ' "$bank_spef" > "$work/bank_heavy_net.spef" 2> "$work/bank_heavy_net.txt"

  # Bank SPEF cut after the first half of its nets
  nets=$(grep -c '^\*D_NET' "$bank_spef")
  awk -v keep=$((nets / 2)) '/^\*D_NET/ && ++count > keep { exit } { print }' \
    "$bank_spef" > "$work/bank_truncated.spef"

  # Top netlist without u_bank3
  awk '/^ *fcu_bank u_bank3 / { skip = 1 } skip { if (/\);$/) skip = 0; next } { print }' \
    "$top_netlist" > "$work/top_without_bank3.v"

  # A reason counts only where the unspoiled inputs do not already fail for it.
  echo "flat: negative baseline"
  FLAT_SESSIONS=SS:func bash tests/flat/run.sh "$work/baseline" > "$work/baseline.log" 2>&1
  grep -E '^(FAIL|flat:)' "$work/baseline.log" | sed 's/^/  /'

  status=0
  check_case() {
    local name="$1" expected="$2"
    shift 2
    echo "flat: negative case $name"
    if grep -q "^FAIL SS func: $expected" "$work/baseline.log"; then
      echo "flat: negative case $name cannot be judged, because the baseline already fails for '$expected'"
      status=1
      return
    fi
    env "$@" FLAT_SESSIONS=SS:func bash tests/flat/run.sh "$work/$name" > "$work/$name.log" 2>&1
    local code=$?
    grep -E '^(FAIL|flat:)' "$work/$name.log" | sed 's/^/  /'
    if [ "$code" -eq 0 ]; then
      echo "flat: negative case $name passed, but must fail"
      status=1
    elif ! grep -q "^FAIL SS func: $expected" "$work/$name.log"; then
      echo "flat: negative case $name failed, but not for '$expected'"
      status=1
    else
      echo "flat: negative case $name failed as expected ($expected)"
    fi
  }
  echo "flat: heavy net $(cat "$work/bank_heavy_net.txt")"
  check_case heavy_net setup FLAT_BANK_SPEF="$work/bank_heavy_net.spef"
  check_case truncated_spef annotation FLAT_BANK_SPEF="$work/bank_truncated.spef"
  check_case missing_bank link FLAT_TOP_NETLIST="$work/top_without_bank3.v"
  if [ "$status" -ne 0 ]; then
    echo "flat: NEGATIVE FAIL"
    exit 1
  fi
  echo "flat: NEGATIVE PASS"
  exit 0
fi

mkdir -p "$out"

run_session() {
  local corner="$1" mode="$2"
  local tag="$out/flat_${corner}_${mode}"
  rm -f "$tag.summary" "$tag.rc"
  FLAT_CORNER="$corner" FLAT_MODE="$mode" FLAT_REPORTS="$out" \
    FLAT_TOP_NETLIST="$top_netlist" FLAT_TOP_SPEF="$top_spef" \
    FLAT_BANK_NETLIST="$bank_netlist" FLAT_BANK_SPEF="$bank_spef" \
    timeout "$time_limit" /usr/bin/time -f "%e %M" -o "$tag.time" \
    sta -no_init -no_splash -exit -threads "$threads" flow/scripts/flat_timing.tcl > "$tag.log" 2>&1
  echo $? > "$tag.rc"
}

# Sessions, a few at a time
running=0
for session in $sessions; do
  run_session "${session%%:*}" "${session##*:}" &
  running=$((running + 1))
  if [ "$running" -ge "$parallel" ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

# Verdicts
keys="setup_wns setup_tns hold_wns hold_tns setup_failing hold_failing crossing_setup crossing_hold paths
  leaf_instances unannotated partial unconnected slew cap fanout unconstrained"
number='^-?[0-9]+(\.[0-9]+)?$'
below() { awk -v value="$1" -v limit="$2" 'BEGIN { exit !(value < limit) }'; }

failures=0
fail() {
  echo "FAIL $1: $2"
  failures=$((failures + 1))
}

rows=()
for session in $sessions; do
  corner="${session%%:*}"
  mode="${session##*:}"
  tag="$out/flat_${corner}_${mode}"
  label="$corner $mode"
  code=$(cat "$tag.rc" 2>/dev/null || echo missing)
  read -r seconds memory < "$tag.time" 2>/dev/null || { seconds="-"; memory=0; }
  if [ "$code" = 124 ]; then
    fail "$label" "session timed out after $time_limit s"
    continue
  fi
  if [ "$code" != 0 ]; then
    cause=$(grep -m1 -E 'flat_timing: |^Error' "$tag.log" || tail -n1 "$tag.log")
    case "$cause" in
      *"link failed"*) fail "$label" "link: $cause" ;;
      *) fail "$label" "session ended with status $code: $cause" ;;
    esac
    continue
  fi
  lines=$(grep -c "^flat_timing $corner $mode " "$tag.log")
  if [ "$lines" -ne 1 ]; then
    fail "$label" "expected one summary line in $tag.log, found $lines"
    continue
  fi
  read -r -a words <<< "$(grep "^flat_timing $corner $mode " "$tag.log")"
  declare -A value=()
  for ((i = 3; i + 1 < ${#words[@]}; i += 2)); do
    value[${words[i]}]="${words[i + 1]}"
  done
  parsed=1
  for key in $keys; do
    if [[ ! "${value[$key]:-}" =~ $number ]]; then
      fail "$label" "summary has no number for $key"
      parsed=0
    fi
  done
  if [[ ! "${value[bank_hold]:-}" =~ ^-?[0-9.]+(,-?[0-9.]+){3}$ ]]; then
    fail "$label" "summary has no hold figure for each bank"
    parsed=0
  fi
  if [ "$parsed" -eq 0 ]; then
    unset value
    continue
  fi

  if below "${value[setup_wns]}" 0; then
    fail "$label" "setup slack ${value[setup_wns]} ps, TNS ${value[setup_tns]} ps, ${value[setup_failing]} endpoints"
  fi
  if below "${value[hold_wns]}" 0; then
    fail "$label" "hold slack ${value[hold_wns]} ps, TNS ${value[hold_tns]} ps, ${value[hold_failing]} endpoints"
  fi
  if [ "${value[unannotated]}" -ne 0 ] || [ "${value[partial]}" -ne 0 ]; then
    fail "$label" "annotation: ${value[unannotated]} loaded nets without parasitics, ${value[partial]} nets with pins missing from the SPEF"
  fi
  if [ "${value[slew]}" -ne 0 ] || [ "${value[cap]}" -ne 0 ] || [ "${value[fanout]}" -ne 0 ]; then
    fail "$label" "electrical: ${value[slew]} slew, ${value[cap]} capacitance, ${value[fanout]} fanout violations"
  fi
  if [ "${value[unconstrained]}" -ne 0 ]; then
    fail "$label" "${value[unconstrained]} unconstrained endpoints"
  fi
  bank_worst=$(tr ',' '\n' <<< "${value[bank_hold]}" | sort -g | head -n1)
  rows+=("$(printf '%-6s %-6s %8s %9s %8s %9s %9s %9s %6s %7s %5.1f' "$corner" "$mode" \
    "${value[setup_wns]}" "${value[setup_tns]}" "${value[hold_wns]}" "${value[hold_tns]}" "$bank_worst" \
    "${value[crossing_setup]}/${value[crossing_hold]}" "${value[slew]}" "$seconds" \
    "$(awk -v kb="$memory" 'BEGIN { print kb / 1048576 }')")")
  unset value
done

echo
printf '%-6s %-6s %8s %9s %8s %9s %9s %9s %6s %7s %5s\n' corner mode setup "setup TNS" hold "hold TNS" \
  "bank hold" crossing slew "time s" GB
for row in "${rows[@]}"; do
  echo "$row"
done
echo "(slack in ps; crossing counts the worst 10 setup and hold paths that cross a bank boundary)"

if [ "$failures" -ne 0 ]; then
  echo "flat: FAIL ($failures)"
  exit 1
fi
echo "flat: PASS"
