#!/usr/bin/env bash
# ============================================================================
# equiv_feeder.sh
# Feeder register by register against release 1.1
# ============================================================================
#
# equiv_feeder.sh WORK_FOLDER CANDIDATE_SYNTH [RELEASE_SYNTH]
# The environment gives FEEDER_RTL (the candidate's text), FEEDER_RELEASE_RTL,
# LIB_FILES and THREADS. Without RELEASE_SYNTH only the proof against
# release 1.1's text is run. Exit 0 when every proof passes, 1 when one is
# proved to fail, 2 when one ends with no answer or does not run.

set -Eeuo pipefail

# Exit 1 is kept for a proved difference, so every other fault ends with 2.
trap 'echo "equiv_feeder.sh: line $LINENO failed" >&2; exit 2' ERR

work=$(realpath -m "$1")
candidate=$(realpath "$2")
release=${3:+$(realpath "$3")}

mkdir -p "$work"
rm -f "$work/summary.txt"

lib_list=""
libs=()
for lib in $LIB_FILES; do
  lib=$(realpath "$lib")
  libs+=(--lib "$lib")
  lib_list+="'$lib', "
done

# ----------------------------------------------------------------------------
# References
# ----------------------------------------------------------------------------
gatesyn ref --top smx_feeder "${libs[@]}" --threads "$THREADS" \
  --findings "$work/ref_release.found" -o "$work/ref_release.v" $FEEDER_RELEASE_RTL

if [ -n "$release" ]; then
  gatesyn ref --top smx_feeder "${libs[@]}" --threads "$THREADS" \
    --findings "$work/ref_candidate.found" -o "$work/ref_candidate.v" $FEEDER_RTL
fi

# ----------------------------------------------------------------------------
# One proof
# ----------------------------------------------------------------------------
# prove NAME REFERENCE SYNTH_FOLDER
# Registers are paired one to one, and polarity either lets a register hold
# the complement of its partner from power-up on. A verdict counts only where
# the exit code and the report agree, because a crash can also end with 1.
# The line added to the summary holds the name, the exit code, the verdict,
# the registers paired and turned, and the seconds taken.
prove() {
  local name=$1 reference=$2 synth=$3
  local dir=$work/$name

  rm -rf "$dir"
  mkdir -p "$dir/in"
  cp "$reference" "$dir/in/ref.v"
  cp "$reference.boxes" "$dir/in/ref.v.boxes"
  cp "$synth/smx_feeder.v" "$dir/in/net.v"
  cp -r "$synth/hints" "$dir/in/hints"

  cat > "$dir/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'smx_feeder'
verilog_design2_top: 'smx_feeder'
liberty_files: [${lib_list%, }]
registers: paired
polarity: either
controls: plain
clock_gates: as_enables
golden_x: free
coarse_cells: true
clock: ['clk']
hints: ['in/hints']
threads: $THREADS
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

  local status=0
  (cd "$dir" && eqcheck --config job.yaml > run.out 2>&1) || status=$?
  tail -n 1 "$dir/run.out"

  local figures="none - - - -"
  if [ -f "$dir/report.json" ]; then
    figures=$(python3 - "$dir/report.json" <<'EOF'
import json
import sys

report = json.load(open(sys.argv[1]))
registers = report.get("registers") or {}
print(report["verdict"], report["exit_code"], registers.get("paired", "-"),
      registers.get("turned_count", "-"), round(report["resources"]["wall_s"]))
EOF
) || figures="unreadable - - - -"
  fi
  echo "$name $status $figures" >> "$work/summary.txt"
}

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------
prove against_release_rtl "$work/ref_release.v" "$candidate"

if [ -n "$release" ]; then
  prove against_release_netlist "$work/ref_candidate.v" "$release"
  prove against_own_netlist "$work/ref_candidate.v" "$candidate"
fi

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------
# The kit's flop is modelled by its inverted state (next state !D), so the
# report counts a flop that stores its register as written among the turned
# ones. Against its own text every register must be turned, which leaves
# the registers not turned against release 1.1's text as those that store
# the complement of release 1.1's.
worst=0
own_turned=""
echo
printf '%-24s %-5s %-15s %-8s %-8s %s\n' proof exit verdict paired turned seconds
while read -r name status verdict code paired turned seconds; do
  printf '%-24s %-5s %-15s %-8s %-8s %s\n' "$name" "$status" "$verdict" "$paired" "$turned" "$seconds"
  result=2
  if [ "$status" = 0 ] && [ "$verdict $code" = "EQUIVALENT 0" ]; then
    result=0
  elif [ "$status" = 1 ] && [ "$verdict $code" = "NOT-EQUIVALENT 1" ]; then
    result=1
  fi
  if [ "$name" = against_own_netlist ] && [ $result -eq 0 ]; then
    own_turned=$turned
    if [ "$turned" != "$paired" ]; then
      echo "$name: $turned of $paired registers in the polarity of the RTL"
      result=1
    fi
  fi
  if [ $result -gt $worst ]; then
    worst=$result
  fi
done < "$work/summary.txt"

read -r _ status verdict _ paired turned _ < <(grep '^against_release_rtl ' "$work/summary.txt")
if [ "$status $verdict" = "0 EQUIVALENT" ] && [ "$own_turned" = "$paired" ]; then
  echo "against_release_rtl: $paired registers paired, $((paired - turned)) in complement with release 1.1"
fi

exit $worst
