#!/usr/bin/env bash
# ============================================================================
# equiv.sh  Prove a placed netlist equal to its RTL
# ============================================================================
set -euo pipefail

# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real folder with its inputs in in/.
mkdir -p "$EQUIV_OUT"
work=$(realpath "$EQUIV_OUT")
root=$(pwd)
rm -rf "$work/in" "$work/equiv.json" "$work/equiv.log"
mkdir -p "$work/in"

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for flavor in RVT LVT SLVT; do
    libs+=("$lib_dir/asap7sc7p5t_AO_${flavor}_SS_nldm_211120.lib.gz"
           "$lib_dir/asap7sc7p5t_INVBUF_${flavor}_SS_nldm_220122.lib.gz"
           "$lib_dir/asap7sc7p5t_OA_${flavor}_SS_nldm_211120.lib.gz"
           "$lib_dir/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib"
           "$lib_dir/asap7sc7p5t_SIMPLE_${flavor}_SS_nldm_211120.lib.gz")
done
for macro in $EQUIV_MACROS; do
    libs+=("$lib_dir/$macro.lib")
done

# ----------------------------------------------------------------------------
# Reference from the RTL, without the scan outputs
# ----------------------------------------------------------------------------

ref_options=(--top "$EQUIV_TOP" --threads "$EQUIV_THREADS" -o "$work/in/reference.v"
             --findings "$work/in/reference.findings")
for lib in "${libs[@]}"; do
    ref_options+=(--lib "$lib")
done
for port in $EQUIV_REMOVED; do
    ref_options+=(--remove-port "$port")
done
for box in ${EQUIV_BLACKBOXES:-}; do
    ref_options+=(--blackbox "$box")
done
# shellcheck disable=SC2086
"$SYNTH_TOOL" ref "${ref_options[@]}" $EQUIV_SOURCES > "$work/reference.log" 2>&1 \
    || { tail -20 "$work/reference.log"; exit 1; }

# ----------------------------------------------------------------------------
# Netlist copy without the scan outputs and the cells that only fed them
# ----------------------------------------------------------------------------

EQUIV_LAYOUT="$EQUIV_LAYOUT" EQUIV_COPY="$work/in/netlist.v" EQUIV_PORTS="$EQUIV_REMOVED" \
    "$PNR_TOOL" -threads "$EQUIV_THREADS" -no_splash -exit "$root/tools/equiv_netlist.tcl" \
    > "$work/netlist.log" 2>&1 || { tail -20 "$work/netlist.log"; exit 1; }

cp -r "$EQUIV_STAGES" "$work/in/stages"

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------

quoted() {
    local first=1
    printf '['
    for item in "$@"; do
        [ $first -eq 1 ] || printf ', '
        printf "'%s'" "$item"
        first=0
    done
    printf ']'
}

constants=""
for pair in $EQUIV_CONSTANTS; do
    constants+="${constants:+, }${pair%%=*}: ${pair#*=}"
done

# The RTL reads an unknown for a source number past SOURCES (48 of the 64
# that the field can name), and the netlist gives some value there. An unknown
# of the RTL is taken as either value, as the sign-off check takes it; with
# golden_x free the search found no relation and ran out of time.
# shellcheck disable=SC2086
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$EQUIV_TOP'
verilog_design2_top: '$EQUIV_TOP'
liberty_files: $(quoted "${libs[@]}")
mode: replace
golden_x: dont_care
coarse_cells: true
clock: $(quoted $EQUIV_CLOCKS)
constants: {$constants}
hints: ['in/stages']
threads: $EQUIV_THREADS
budget_wall_s: 1800
report_json: 'equiv.json'
log_file: 'equiv.log'
EOF

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

# Only exit 0 is a proof: 2 is no answer, whatever the log says.
cd "$work"
status=0
"$EQUIV_TOOL" --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ $status -ne 0 ]; then
    echo "equivalence: $EQUIV_TOP not proved (exit $status)"
    exit 1
fi
echo "equivalence: $EQUIV_TOP proved equal to its RTL"
