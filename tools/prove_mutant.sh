#!/bin/bash
# Equivalence of a hand-applied mutant with the RTL, one module and its submodules
#
#   tools/prove_mutant.sh OUT TOP ORIGINAL.sv MUTANT.sv OTHER.sv..
#
# gatesyn writes each version as a reference and as a netlist. eqcheck then runs four jobs in mode
# replace from a two-tick reset, scan_en and test_mode held at 0: each reference against its own
# netlist, which checks the set-up, and each reference against the other version's netlist. The
# mutant is equivalent only if all four exit 0.
#
# PROVE_HINTS names a file of word and inv lines on the golden (A). Each cross job then gets a hints
# folder that chains the golden to the other version's reference with these lines (link A other),
# and the other reference to the netlist by names. The cross jobs run with control_rule: off,
# because the Lean checker refuses a chain under the control rule ("control: pairs need the step
# problem"); the self-checks keep it.
set -euo pipefail

out=$(realpath -m "$1")
top=$2
original=$(realpath "$3")
mutant=$(realpath "$4")
shift 4
others=()
for file in "$@"; do others+=("$(realpath "$file")"); done
lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
wall=${PROVE_WALL_S:-600}
threads=${TOOL_THREADS:-4}
hints=${PROVE_HINTS:+$(realpath "$PROVE_HINTS")}

# eqcheck refuses inputs in its working folder, so they go one folder below.
mkdir -p "$out/in"
cd "$out"
for version in original mutant; do
  source=${!version}
  gatesyn ref --top "$top" --lib "$lib" --findings "in/$version.findings" -o "in/$version.v" \
    "${others[@]}" "$source" > "$version.ref.log" 2>&1
  gatesyn --top "$top" --lib "$lib" --same-polarity --threads "$threads" -o "in/${version}_net.v" \
    "${others[@]}" "$source" > "$version.synth.log" 2>&1
done

status=0
for pair in original:original mutant:mutant original:mutant mutant:original; do
  golden=${pair%%:*}
  candidate=${pair##*:}
  run=${golden}_vs_${candidate}_net
  mkdir -p "$run"

  # Chain through the candidate's reference
  extra=""
  if [ -n "$hints" ] && [ "$golden" != "$candidate" ]; then
    mkdir -p "in/$run.hints"
    cp "in/$candidate.v" "in/$run.hints/other.v"
    {
      echo "middle other other.v $top"
      echo "chain other"
      echo "link A other"
      cat "$hints"
    } > "in/$run.hints/hints.lec"
    extra="hints: ['in/$run.hints']
control_rule: off"
  fi

  cat > "$run.yaml" <<JOB
input_paths:
  - ['in/$golden.v', 'in/$golden.v.boxes']
  - ['in/${candidate}_net.v', 'in/$golden.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$lib']
mode: replace
reset: {rst_n: 0}
reset_cycles: 2
constants: {scan_en: 0, test_mode: 0}
golden_x: free
coarse_cells: true
clock: ['clk']
clock_gates: as_enables
threads: $threads
budget_wall_s: $wall
report_json: '$run/report.json'
log_file: '$run/eqcheck.log'
$extra
JOB
  code=0
  eqcheck --config "$run.yaml" > "$run/eqcheck.out" 2>&1 || code=$?
  echo "$run: exit $code, $(grep -h 'Verdict:' "$run/eqcheck.out" | tail -1 | sed 's/.*Verdict:/Verdict:/' | cut -c1-120)"
  [ -z "$extra" ] || echo "$run: hints: $(grep -o '"hints": *"[^"]*"' "$run/report.json" | cut -d'"' -f4 | cut -c1-160)"
  [ "$code" -eq 0 ] || status=1
done
exit $status
