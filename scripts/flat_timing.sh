#!/usr/bin/env bash
# Flat timing of one level: an OpenSTA session for each mode and corner, then the verdict
set -u

level=sms_tile
out=
modes="func shift"
corners="SS FF"
constraints=constraints
top_netlist=build/sms_tile/final.v
top_spef=build/sms_tile/final.spef
port_netlist=build/sms_port/final.v
port_spef=build/sms_port/final.spef
development=0
selftest=
check=
threads=4

while [ $# -gt 0 ]; do
  case $1 in
    --level) level=$2; shift ;;
    --out) out=$2; shift ;;
    --modes) modes=$2; shift ;;
    --corners) corners=$2; shift ;;
    --constraints) constraints=$2; shift ;;
    --top-netlist) top_netlist=$2; shift ;;
    --top-spef) top_spef=$2; shift ;;
    --port-netlist) port_netlist=$2; shift ;;
    --port-spef) port_spef=$2; shift ;;
    --development) development=1 ;;
    --check) check=$2; shift ;;
    --selftest) selftest=$2; shift ;;
    *) echo "flat_timing: unknown argument $1"; exit 2 ;;
  esac
  shift
done
[ -n "$out" ] || out=build/flat/$level

# Self-test: every case must fail with its expected message, or pass where it says so
run_selftest() {
  local folder=$1 passed=0 failed=0 case_file
  local cases=("$folder"/*.case)
  if [ ! -f "${cases[0]}" ]; then
    echo "flat_timing selftest: FAIL no case in $folder"
    return 1
  fi
  for case_file in "${cases[@]}"; do
    local name work key value
    name=$(basename "$case_file" .case)
    work=$out/$name
    rm -rf "$work"
    mkdir -p "$work/constraints"
    cp constraints/*.sdc "$work/constraints/"
    local case_level=sms_port case_mode=func case_corner=SS expect= should_pass=0 problem=
    local case_port_spef=$port_spef case_top_netlist=$top_netlist replace= by= case_check=
    while read -r key value; do
      case $key in
        ''|'#'*) ;;
        level) case_level=$value ;;
        mode) case_mode=$value ;;
        corner) case_corner=$value ;;
        replace) replace=$value ;;
        by) by=$value ;;
        expect) expect=$value ;;
        pass) should_pass=1 ;;
        check) case_check=$value ;;
        port_spef)
          case $value in
            missing) case_port_spef=$work/missing.spef ;;
            keep\ *)
              case_port_spef=$work/part.spef
              awk -v keep="${value#keep }" '/^\*D_NET/ {nets++} nets <= keep' "$port_spef" > "$case_port_spef" ;;
            *) problem="unknown port_spef $value" ;;
          esac ;;
        top_netlist)
          [ "$value" = missing ] && case_top_netlist=$work/missing.v || problem="unknown top_netlist $value" ;;
        *) problem="unknown key $key" ;;
      esac
    done < "$case_file"
    local sdc=$work/constraints/${case_level}_${case_mode}.sdc
    if [ -n "$replace" ]; then
      local count
      count=$(grep -cxF -- "$replace" "$sdc")
      if [ "$count" != 1 ]; then
        problem="the replaced line is found $count times in $sdc"
      else
        REPLACE=$replace BY=$by awk '$0 == ENVIRON["REPLACE"] {print ENVIRON["BY"]; next} {print}' "$sdc" > "$sdc.new"
        mv "$sdc.new" "$sdc"
      fi
    fi
    if [ -z "$problem" ] && [ "$should_pass" = 0 ] && [ -z "$expect" ]; then
      problem="no expect line"
    fi
    if [ -z "$problem" ]; then
      "$0" --level "$case_level" --out "$work/run" --modes "$case_mode" --corners "$case_corner" \
        --constraints "$work/constraints" --top-netlist "$case_top_netlist" --top-spef "$top_spef" \
        --port-netlist "$port_netlist" --port-spef "$case_port_spef" ${case_check:+--check "$case_check"} > "$work/output.txt" 2>&1
      local code=$?
      if [ "$should_pass" = 1 ]; then
        [ $code = 0 ] || problem="exit $code, expected a pass"
      elif [ $code = 0 ]; then
        problem="passed, expected a failure with '$expect'"
      elif ! grep -qF -- "$expect" "$work/output.txt"; then
        problem="failed without '$expect'"
      fi
    fi
    if [ -z "$problem" ]; then
      passed=$((passed + 1))
      echo "ok   $name"
    else
      failed=$((failed + 1))
      echo "FAIL $name: $problem (output in $work/output.txt)"
    fi
  done
  echo "flat_timing selftest: $passed passed, $failed failed"
  [ $failed = 0 ]
}

if [ -n "$selftest" ]; then
  run_selftest "$selftest"
  exit
fi

# Inputs
missing=()
for file in $port_netlist $port_spef; do
  [ -r "$file" ] || missing+=("$file")
done
for mode in $modes; do
  [ -r "$constraints/${level}_$mode.sdc" ] || missing+=("$constraints/${level}_$mode.sdc")
done
if [ "$level" = sms_tile ]; then
  tile_missing=()
  [ -r "$top_netlist" ] || tile_missing+=("$top_netlist")
  [ "$development" = 1 ] || [ -r "$top_spef" ] || tile_missing+=("$top_spef")
  if [ ${#tile_missing[@]} -gt 0 ]; then
    echo "flat_timing: FAIL the tile's files are missing (${tile_missing[*]}); the tile has no routed netlist and SPEF yet"
    exit 1
  fi
fi
if [ ${#missing[@]} -gt 0 ]; then
  echo "flat_timing: FAIL input missing: ${missing[*]}"
  exit 1
fi

# Messages that a session may print. Fillers and taps have no Liberty and become black boxes.
# OpenSTA finds no common period for two asynchronous clocks and then times their paths between
# the nearest edges, so a crossing that the SDC leaves unbounded shows as a failing slack.
allowed='^Warning 198: .* module (FILLER|FILLERxp5|TAPCELL|DECAP)[A-Za-z0-9]*_ASAP7_75t_(R|L|SL) not found\. Creating black box for [^ ]+\.$'
allowed+='|^Warning 1010: No common period was found between clocks [^ ]+ and [^ ]+\.$'

mkdir -p "$out"
failed=0
for mode in $modes; do
  for corner in $corners; do
    session=$out/${mode}_$corner
    rm -rf "$session"
    mkdir -p "$session"
    echo "=== $level $mode $corner"
    start=$(date +%s)
    FLAT_LEVEL=$level FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_OUT=$session \
      FLAT_SDC=$constraints/${level}_$mode.sdc FLAT_PORT_NETLIST=$port_netlist FLAT_PORT_SPEF=$port_spef \
      FLAT_EXTRA_SDC=$([ "$level" = sms_tile ] && [ -e "$constraints/${level}_${mode}_flat.sdc" ] && echo "$constraints/${level}_${mode}_flat.sdc") \
      FLAT_TOP_NETLIST=$top_netlist FLAT_TOP_SPEF=$([ "$development" = 1 ] || echo "$top_spef") \
      FLAT_DEVELOPMENT=$development FLAT_CHECK=$check \
      sta -no_init -no_splash -threads $threads -exit scripts/flat_timing.tcl > "$session/log" 2>&1
    code=$?
    grep -Ei 'error|warning' "$session/log" | grep -Ev "$allowed" | grep -v '^flat_timing: ' > "$session/messages.txt"
    if [ -s "$session/messages.txt" ]; then
      echo "flat_timing: FAIL unexpected tool message in $session/log, the first: $(head -1 "$session/messages.txt")"
      failed=1
    fi
    if [ $code != 0 ] || ! grep -q "^flat_timing: $level $mode $corner clean$" "$session/log"; then
      grep '^flat_timing: ' "$session/log" | grep -v 'cell flavours'
      grep -q '^flat_timing: FAIL' "$session/log" || tail -5 "$session/log"
      echo "flat_timing: FAIL $level $mode $corner (exit $code), see $session/log"
      failed=1
    fi
    if [ -f "$session/summary.txt" ]; then
      grep -E '^(setup|hold)_(wns|tns)_ps|^unannotated|^reset_spread' "$session/summary.txt" | tr '\n' ' '
      echo
    fi
    echo "--- $level $mode $corner in $(( $(date +%s) - start )) s"
  done
done

# One table of every session's figures
{
  for mode in $modes; do
    for corner in $corners; do
      [ -f "$out/${mode}_$corner/summary.txt" ] && sed "s/^/${mode}_$corner /" "$out/${mode}_$corner/summary.txt"
    done
  done
  [ "$development" = 1 ] && echo "development run: no top SPEF, so these figures are no results"
} > "$out/summary.txt"

if [ $failed != 0 ]; then
  echo "flat_timing: FAIL $level, see $out/summary.txt"
  exit 1
fi
if [ "$check" = reset_spread ]; then
  echo "flat_timing: PASS $level, the core_rst_n synchronizers' spread below its limit, figures in $out/summary.txt"
else
  echo "flat_timing: PASS $level, every setup and hold slack met, figures in $out/summary.txt"
fi
