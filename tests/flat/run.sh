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
# 1: no session runs, and the verdicts judge the reports already in the folder
verdicts_only="${FLAT_VERDICTS_ONLY:-0}"

if [ "$verdicts_only" = 1 ]; then
  if [ "$negative" -eq 1 ] || [ ! -d "$out" ]; then
    echo "flat: FLAT_VERDICTS_ONLY needs the folder of an earlier run, not $out"
    exit 1
  fi
else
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
fi

# Negative cases
# Each case spoils one real input, runs one session on it, or judges a spoiled copy of the
# baseline's reports, and must fail for its own reason.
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

  # Baseline reports with u_bank1's facing registers 40 ps further from the bank's, judged
  # without a session
  mkdir -p "$work/boundary"
  cp "$work"/baseline/flat_SS_func.* "$work/boundary/" 2> /dev/null
  if awk '
    /^u_bank1 +bank registers / && NF == 16 && !done {
      shift = ($15 >= 0) ? -40 : 40
      facing = $12 + shift
      printf "%-8s bank registers %5d mean %6.1f ps  facing registers %4d mean %6.1f ps  bank %+.1f ps\n", \
        $1, $4, $6, $10, facing, $15 - shift
      print "u_bank1 facing registers " $12 " to " sprintf("%.1f", facing) " ps" > "/dev/stderr"
      done = 1
      next
    }
    { print }
    END { exit !done }
  ' "$work/baseline/flat_SS_func.rpt" > "$work/boundary/flat_SS_func.rpt" 2> "$work/boundary.txt"; then
    echo "flat: boundary $(cat "$work/boundary.txt")"
    check_case boundary boundary FLAT_VERDICTS_ONLY=1
  else
    echo "flat: negative case boundary: no u_bank1 line in $work/baseline/flat_SS_func.rpt to move"
    status=1
  fi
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
if [ "$verdicts_only" != 1 ]; then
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
fi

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

# Boundary balance
# At each bank, the mean clock arrival at the bank's registers against the mean at the top's
# registers that face it, both on clk, from the func session's report. Each side of a
# boundary path has half the period from its own mean, so an offset comes straight off one
# side, and at FF off the hold margin of a flop, a short wire and a flop. We allow the port
# registers' 30 ps. The top's own check can only estimate this from the banks' views.
max_boundary_offset=30
banks="u_bank0 u_bank1 u_bank2 u_bank3"
boundary_rows=()
judge_boundary() {
  local corner="$1" label="$2" report="$3"
  local header="Clock arrival at the bank boundaries, $corner"
  local pattern='^(u_bank[0-9]+) +bank registers +([0-9]+) mean +(-?[0-9]+\.[0-9]) ps +facing registers +([0-9]+) mean +(-?[0-9]+\.[0-9]) ps +bank +([-+][0-9]+\.[0-9]) ps$'
  if [ ! -r "$report" ]; then
    fail "$label" "boundary: cannot read $report"
    return
  fi
  local headers
  headers=$(grep -cxF -- "$header" "$report")
  if [ "$headers" -ne 1 ]; then
    fail "$label" "boundary: expected one '$header' in $report, found $headers"
    return
  fi
  local -A seen=()
  local line bank inside facing offset difference
  while IFS= read -r line; do
    if [[ ! "$line" =~ $pattern ]]; then
      fail "$label" "boundary: cannot read '$line' in $report"
      continue
    fi
    bank="${BASH_REMATCH[1]}"
    inside="${BASH_REMATCH[3]}"
    facing="${BASH_REMATCH[5]}"
    offset="${BASH_REMATCH[6]}"
    if [ -n "${seen[$bank]:-}" ]; then
      fail "$label" "boundary: $bank listed twice in $report"
      continue
    fi
    seen[$bank]=1
    if [ "${BASH_REMATCH[2]}" -eq 0 ] || [ "${BASH_REMATCH[4]}" -eq 0 ]; then
      fail "$label" "boundary: $bank has no registers on one side in $report"
      continue
    fi
    # The offset comes from the unrounded means, so it may differ from theirs by 0.1 ps.
    difference=$(awk -v inside="$inside" -v facing="$facing" 'BEGIN { printf "%+.1f", inside - facing }')
    if ! awk -v offset="$offset" -v difference="$difference" 'BEGIN { exit !(offset - difference < 0.15 && difference - offset < 0.15) }'; then
      fail "$label" "boundary: $bank offset $offset ps is not the means' difference $difference ps in $report"
      continue
    fi
    if ! awk -v offset="$offset" -v limit="$max_boundary_offset" 'BEGIN { exit !(offset + 0 <= limit && -offset <= limit) }'; then
      fail "$label" "boundary: $bank registers $inside ps against facing registers $facing ps, bank $offset ps, at most $max_boundary_offset apart"
    fi
    boundary_rows+=("$(printf '%-8s %-6s %9s %11s %8s' "$bank" "$corner" "$inside" "$facing" "$offset")")
  done < <(sed -n "/^$header\$/,/^\$/p" "$report" | sed '1d;/^$/d')
  for bank in $banks; do
    if [ -z "${seen[$bank]:-}" ]; then
      fail "$label" "boundary: no line for $bank in $report"
    fi
  done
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
  if [ "$mode" = func ]; then
    judge_boundary "$corner" "$label" "$tag.rpt"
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
if [ "${#boundary_rows[@]}" -gt 0 ]; then
  echo
  printf '%-8s %-6s %9s %11s %8s\n' bank corner registers facing offset
  for row in "${boundary_rows[@]}"; do
    echo "$row"
  done
  echo "(mean clk arrival in ps at the bank's registers and at the top's registers that face them; offset at most $max_boundary_offset ps either way)"
fi

if [ "$failures" -ne 0 ]; then
  echo "flat: FAIL ($failures)"
  exit 1
fi
echo "flat: PASS"
