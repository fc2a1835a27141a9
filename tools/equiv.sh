#!/usr/bin/env bash
# ============================================================================
# equiv.sh
# Equivalence of a level's netlist with its RTL
# ============================================================================
#
# equiv.sh WORK_FOLDER NETLIST HINTS_FOLDER
# The environment gives DESIGN, SYNTH_RTL, LIB_FILES, MACRO_LIBS, THREADS,
# CLOCK_PORTS, SCAN_PORTS (the scan outputs that the flow has stitched, empty
# before) and EQUIV_PREPARE (a command run on the copy of the netlist).

set -euo pipefail

work=$(realpath -m "$1")
netlist=$2
hints=$3

# eqcheck refuses paths through a link and inputs in its own folder, so the
# job runs in the real folder with its inputs one folder below.
rm -rf "$work"
mkdir -p "$work/in"

libs=()
lib_list=""
# The job runs in its own folder, so every library is named by its full path.
for lib in $LIB_FILES $MACRO_LIBS; do
  lib=$(realpath "$lib")
  libs+=(--lib "$lib")
  lib_list+="'$lib', "
done

clock_list=""
for clock in ${CLOCK_PORTS:-clk}; do
  clock_list+="'$clock', "
done

# With two clocks the control rule is turned off, so glitches and crossings
# are left to the crossing check of sign-off.
control=""
if [ "$(wc -w <<< "${CLOCK_PORTS:-clk}")" -gt 1 ]; then
  control="control_rule: off"
fi

removed=()
for port in $SCAN_PORTS; do
  removed+=(--remove-port "$port")
done

# ----------------------------------------------------------------------------
# Reference and candidate
# ----------------------------------------------------------------------------
gatesyn ref --top "$DESIGN" "${libs[@]}" "${removed[@]}" --threads "$THREADS" \
  --findings "$work/in/ref.found" -o "$work/in/ref.v" $SYNTH_RTL

# The scan outputs leave the candidate's port list and stay as inner nets.
cp "$netlist" "$work/in/net.v"
for port in $SCAN_PORTS; do
  sed -i -E "s/^( *)output( .*\\b${port}\\b *;)/\\1wire\\2/; s/^( *)${port} *,\$//; s/, *${port} *,/,/; s/, *${port} *\\)/)/; s/\\( *${port} *,/(/" "$work/in/net.v"
done

# A level may rewire what its flow stitched, so that the copy is compared in
# functional mode on the RTL's connections.
if [ -n "${EQUIV_PREPARE:-}" ]; then
  $EQUIV_PREPARE "$work/in/net.v"
fi

cp -r "$hints" "$work/in/hints"

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------
constants=""
if [ -n "$SCAN_PORTS" ]; then
  constants="constants: {scan_en: 0}"
fi

cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN'
verilog_design2_top: '$DESIGN'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [${clock_list%, }]
hints: ['in/hints']
ignored_cells: ['TAPCELL*', 'FILLER*', 'DECAP*']
threads: $THREADS
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
$constants
$control
EOF

cd "$work"
eqcheck --config job.yaml
