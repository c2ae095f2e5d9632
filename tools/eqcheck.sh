#!/bin/bash
# =============================================================================
# eqcheck.sh : scan-inserted layout netlist proved against the RTL
# =============================================================================
# eqcheck.sh FLOW_DIR STAGE [NETLIST WORK_DIR], from the root of the checkout.
# EQ_RTL_DIR names another RTL folder. EQ_GOLDEN_NETLIST names a netlist of
# the same synthesis to prove against instead of the RTL, register by register,
# which takes copies of clock gates that the tree builder made.
set -euo pipefail

flow_dir=$1
stage=$2
netlist=${3:-$flow_dir/$stage.v}
top=bucket_engine
rtl_dir=${EQ_RTL_DIR:-rtl}
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
threads=${EQ_THREADS:-8}

test -s "$netlist" || { echo "eqcheck.sh: no netlist $netlist"; exit 1; }

# eqcheck refuses a path through a link and inputs in its own folder, so it
# runs in the real folder with its inputs one level down.
if [ $# -ge 4 ]; then
    mkdir -p "$4"
    work=$(readlink -f "$4")/eqcheck_$stage
else
    work=$(readlink -f "$flow_dir")/eqcheck_$stage
fi
rm -rf "$work"
mkdir -p "$work/in"

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
libs=()
for vt in RVT LVT SLVT; do
    libs+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
    libs+=("$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz")
    libs+=("$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz")
    libs+=("$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz")
    libs+=("$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz")
done
libs+=("$lib_dir/fakeram_256x128.lib")

# -----------------------------------------------------------------------------
# Reference and netlist, both without the scan outputs
# -----------------------------------------------------------------------------
lib_words=()
for lib in "${libs[@]}"; do
    lib_words+=(--lib "$lib")
done
golden=${EQ_GOLDEN_NETLIST:-}
if [ -n "$golden" ]; then
    test -s "$golden" || { echo "eqcheck.sh: no golden netlist $golden"; exit 1; }
    python3 tools/drop_ports.py "$golden" "$work/in/reference.v" $top scan_out
else
    gatesyn ref --top $top "${lib_words[@]}" --remove-port scan_out -I "$rtl_dir" \
        -o "$work/in/reference.v" --findings "$work/in/reference.found" "$rtl_dir"/*.v
fi

python3 tools/drop_ports.py "$netlist" "$work/in/netlist.v" $top scan_out
cp -r "$flow_dir/synth/stages" "$work/in/stages"

# -----------------------------------------------------------------------------
# Job
# -----------------------------------------------------------------------------
# Both resets are held at the start. Without them the layout may start in
# states that the RTL never reaches, and the search finds no relation.
lib_list=$(printf "'%s', " "${libs[@]}")
if [ -n "$golden" ]; then
    inputs="  - ['in/reference.v']
  - ['in/netlist.v']"
    claim="registers: paired
cloned_gates: allow"
else
    inputs="  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']"
    claim="mode: replace
golden_x: free
reset: {rst_n: 0, ring_rst_n: 0}
reset_cycles: 16
hints: ['in/stages']"
fi
cat > "$work/job.yaml" <<EOF
input_paths:
$inputs
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
$claim
coarse_cells: true
clock: ['clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
threads: $threads
budget_wall_s: 3600
EOF

cd "$work"
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
grep "Verdict" eqcheck.log || tail -20 eqcheck.log
exit ${status:-0}
