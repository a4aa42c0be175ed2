#!/usr/bin/env bash
# Equivalence of a gate netlist against the RTL: eqcheck on a gatesyn reference
#
# run.sh WORK NETLIST STAGES -- RTL files
# Environment: TOP, CLOCKS, SCAN_OUTPUTS, HELD and RESETS (name=value ...), LIBS, THREADS, BUDGET_S
set -euo pipefail

work=$1 netlist=$2 stages=$3
shift 4

# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real folder with its inputs one level below.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# Reference without the scan outputs, which only the netlist drives
lib_args=()
for lib in $LIBS; do lib_args+=(--lib "$lib"); done
remove_args=()
for port in $SCAN_OUTPUTS; do remove_args+=(--remove-port "$port"); done
gatesyn ref --top "$TOP" "${lib_args[@]}" "${remove_args[@]}" --threads "$THREADS" \
    -o "$work/in/ref.v" --findings "$work/in/ref.found" "$@"

# Netlist copy with the same ports
port_args=()
for port in $SCAN_OUTPUTS; do port_args+=(--port "$port"); done
python3 scripts/remove_ports.py "$netlist" "$work/in/net.v" --top "$TOP" "${port_args[@]}"
cp -r "$(realpath "$stages")" "$work/in/stages"

quoted() { local out="" word; for word in "$@"; do out+="${out:+, }'$word'"; done; echo "[$out]"; }
as_map() { local out="" pair; for pair in "$@"; do out+="${out:+, }${pair%%=*}: ${pair#*=}"; done; echo "{$out}"; }

# Reads past the end of the 18-entry subband arrays are x in the reference,
# and any value in the netlist. Where the reference holds such values the
# check lets an x of the reference match either value.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.found"; then
    golden_x=dont_care
fi

# Both clocks are listed. With two clocks the control rule is off, so
# glitches and crossings are left to the crossing check and the bench.
# Without the resets no relation between the registers is found, since
# the netlist may start in states that the RTL never reaches.
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: $(quoted $LIBS)
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: $(quoted $CLOCKS)
control_rule: off
constants: $(as_map $HELD)
reset: $(as_map $RESETS)
reset_cycles: 8
hints: ['in/stages']
threads: $THREADS
budget_wall_s: $BUDGET_S
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
eqcheck --config job.yaml
