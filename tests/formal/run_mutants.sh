#!/usr/bin/env bash
# ============================================================================
# run_mutants.sh: property checks of the mutant draw's survivors
# ============================================================================

set -u

if [ $# -ne 1 ]; then
  echo "usage: run_mutants.sh BUILD_DIR" >&2
  exit 2
fi

root=$(cd "$(dirname "$0")/../.." && pwd)
formal=$root/tests/formal
cases=$root/tests/cases
mkdir -p "$1"
build=$(cd "$1" && pwd)

for tool in yosys sby yosys-smtbmc z3 yosys-abc patch; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL: $tool not found" >&2
    exit 1
  fi
done

# A proof runs a base case and an induction solver, so two checks at a time
# keep the run on four threads.
parallel=2
limit=600

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Each check applies one patch to a copy of the RTL and compares the unit with
# its mutant. A proof must pass, and its cover run must reach a state in
# which the mutated register differs, so the proof is not vacuous. A search
# on a change that reaches a pin must fail. mutant_28_async_release releases
# the datapath reset between clock edges and mutant_28_gate_closed keeps the
# bank clock gate closed in reset. The core does neither, and both must fail.
#
# name                     patch      unit            check         parameters           clocking  mode   engine  depth  cover  expected
checks=(
  "mutant_98                mutant_98  xch_engine      engine_check  MIRROR_INVARIANTS=1  single    prove  z3      4      12     pass"
  "mutant_91                mutant_91  xch_engine      engine_check  QUEUE_INVARIANTS=1   single    prove  z3      4      16     pass"
  "mutant_4                 mutant_4   xch_regs        regs_check    STATUS_INVARIANTS=1  multi     prove  z3      6      8      pass"
  "mutant_28                mutant_28  xch_hist_bank   bank_check    RESET_INVARIANTS=1   multi     prove  z3      8      8      pass"
  "mutant_28_async_release  mutant_28  xch_hist_bank   bank_check    SYNC_RELEASE=0       multi     bmc    z3      12     -      fail"
  "mutant_28_gate_closed    mutant_28  xch_hist_bank   bank_check    GATE_IN_RESET=0      multi     bmc    z3      12     -      fail"
)

# Modules each unit instantiates
submodules() {
  case $1 in
    xch_engine)     echo "xch_clock_gate.sv" ;;
    xch_regs)       echo "xch_sync.sv xch_clock_gate.sv" ;;
    xch_hist_bank)  echo "xch_clock_gate.sv xch_sram_bank.sv" ;;
  esac
}

# ----------------------------------------------------------------------------
# One check
# ----------------------------------------------------------------------------

run_check() {
  local name=$1 patch=$2 unit=$3 check=$4 parameters=$5 clocking=$6 mode=$7 engine=$8 depth=$9 cover=${10}
  local dir=$build/$name
  local result=$dir/result

  rm -rf "$dir"
  mkdir -p "$dir"
  cp -r "$root/rtl" "$dir/rtl"

  # Mutant copy, renamed so that both copies elaborate side by side
  if ! patch -d "$dir" -p1 -s < "$cases/$patch.patch" > "$dir/patch.log" 2>&1; then
    echo "ERROR 0 patch does not apply" > "$result"
    return
  fi
  if cmp -s "$root/rtl/$unit.sv" "$dir/rtl/$unit.sv"; then
    echo "ERROR 0 patch leaves $unit.sv unchanged" > "$result"
    return
  fi
  sed "s/^module $unit\b/module ${unit}_mutant/" "$dir/rtl/$unit.sv" > "$dir/${unit}_mutant.sv"
  if [ "$(grep -c "^module ${unit}_mutant\b" "$dir/${unit}_mutant.sv")" != 1 ]; then
    echo "ERROR 0 module $unit not found in the mutant" > "$result"
    return
  fi

  local sources=""
  for file in $(submodules $unit) $unit.sv; do
    sources="$sources $root/rtl/$file"
  done
  sources="$sources $dir/${unit}_mutant.sv"

  local start=$(date +%s)

  # Model
  if ! FORMAL_CHECK=$check FORMAL_SOURCES="$sources" FORMAL_PARAMETERS="${parameters//,/ }" \
       FORMAL_CLOCKING=$clocking FORMAL_OUTPUT=$dir/model.il \
       yosys -q -l "$dir/prepare.log" -c "$formal/prepare.tcl" > /dev/null 2>&1; then
    echo "ERROR $(( $(date +%s) - start )) model preparation failed" > "$result"
    return
  fi

  # Solver
  write_sby "$dir/check.sby" "$check" "$clocking" "$mode" "$engine" "$depth"
  (cd "$dir" && timeout $(( limit + 60 )) sby -f check.sby > sby.log 2>&1)

  local status=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$dir/sby.log" | tail -n 1)
  local note=$(grep -m 1 "failed assertion" "$dir/sby.log" | sed 's/.*failed assertion //')
  status=${status:-ERROR}

  # Reach of the mutated register
  if [ "$cover" != "-" ] && [ "$status" = PASS ]; then
    write_sby "$dir/cover.sby" "$check" "$clocking" cover z3 "$cover"
    (cd "$dir" && timeout $(( limit + 60 )) sby -f cover.sby > cover.log 2>&1)
    local reached=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$dir/cover.log" | tail -n 1)
    if [ "${reached:-ERROR}" != PASS ]; then
      status=VACUOUS
      note="cover run ${reached:-ERROR}"
    else
      note="$(grep -m 1 "reached cover statement" "$dir/cover.log" | sed 's/.*reached cover statement //')"
      note="cover reached: $note"
    fi
  fi

  echo "$status $(( $(date +%s) - start )) $note" > "$result"
}

write_sby() {
  local file=$1 check=$2 clocking=$3 mode=$4 engine=$5 depth=$6
  {
    echo "[options]"
    echo "mode $mode"
    if [ "$depth" != "-" ]; then
      echo "depth $depth"
    fi
    echo "timeout $limit"
    if [ "$clocking" = multi ]; then
      echo "multiclock on"
    fi
    echo
    echo "[engines]"
    if [ "$engine" = pdr ]; then
      echo "abc pdr"
    else
      echo "smtbmc z3"
    fi
    echo
    echo "[script]"
    echo "read_rtlil model.il"
    echo "prep -top $check"
    echo
    echo "[files]"
    echo "model.il"
  } > "$file"
}

# ----------------------------------------------------------------------------
# Run and report
# ----------------------------------------------------------------------------

# The report is written by this shell and not through a pipe, so that the
# failure count is kept.
total_start=$(date +%s)

for entry in "${checks[@]}"; do
  read -r name patch unit check parameters clocking mode engine depth cover expected <<< "$entry"
  while [ "$(jobs -rp | wc -l)" -ge $parallel ]; do
    wait -n
  done
  run_check "$name" "$patch" "$unit" "$check" "$parameters" "$clocking" "$mode" "$engine" "$depth" "$cover" &
done
wait

failures=0
report=$build/results.txt
{
  printf "%-25s %-6s %-7s %-6s %-9s %-8s %-7s %s\n" check mode engine depth expected result seconds verdict
  for entry in "${checks[@]}"; do
    read -r name patch unit check parameters clocking mode engine depth cover expected <<< "$entry"
    status=MISSING
    seconds=0
    note=""
    if [ -f "$build/$name/result" ]; then
      read -r status seconds note < "$build/$name/result"
    fi
    if [ "$expected" = pass ] && [ "$status" = PASS ]; then
      verdict=ok
    elif [ "$expected" = fail ] && [ "$status" = FAIL ]; then
      verdict=ok
    else
      verdict=WRONG
      failures=$(( failures + 1 ))
    fi
    printf "%-25s %-6s %-7s %-6s %-9s %-8s %-7s %s\n" "$name" "$mode" "$engine" "$depth" "$expected" "$status" "$seconds" "$verdict"
    if [ -n "$note" ]; then
      echo "    $note"
    fi
  done
  echo "total $(( $(date +%s) - total_start )) s"
} > "$report"
cat "$report"

if [ $failures -ne 0 ]; then
  echo "FAIL: $failures check(s) without the expected outcome"
  exit 1
fi
echo "PASS: survivors proved, bad resets refuted"
