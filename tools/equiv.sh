#!/bin/bash
# eqcheck of a layout netlist against the RTL: usage equiv.sh NETLIST HINTS_DIR WORK_DIR RTL_FILES..
set -euo pipefail

netlist=$1
hints=$2
shift 2
# eqcheck refuses paths through a symbolic link (build/ is one) and inputs in its own folder
work=$(realpath -m "$1")
shift
rtl=("$@")
lanes=${LANES:-3}
threads=${THREADS:-6}
budget=${EQUIV_BUDGET_S:-3600}
libdir=$FLOW_HOME/platforms/asap7/lib/NLDM

rm -rf "$work"
mkdir -p "$work/in"

libs=()
for vt in LVT RVT SLVT; do
  for part in AO INVBUF OA SIMPLE; do
    libs+=("$(ls $libdir/asap7sc7p5t_${part}_${vt}_SS_nldm_*.lib.gz)")
  done
  libs+=("$libdir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
libs+=("$libdir/fakeram_256x64.lib")

# reference without scan_out, which the RTL ties low and the layout stitches
lib_flags=()
for lib in "${libs[@]}"; do lib_flags+=(--lib "$lib"); done
gatesyn ref --top pcc "${lib_flags[@]}" -D PCC_LANES=$lanes --ignore-assertions --threads "$threads" \
  --remove-port scan_out -o "$work/in/ref.v" --findings "$work/in/findings.txt" "${rtl[@]}" \
  > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

# the netlist without scan_out, with scan_en tied low where it enters the enable tree, and without
# the taps, which have no function; with the constant alone no relation between the registers was found
perl -0pe 's/,\s*scan_out\)/)/; s/\boutput\s+\[7:0\]\s+scan_out;/wire [7:0] scan_out;/; s/\(scan_en\)/(1'"'"'b0)/g;' \
  -e 's/^\s*TAPCELL_\w+\s+\S+\s*\(\s*\);\n//mg' "$netlist" > "$work/in/net.v"
grep -q "wire \[7:0\] scan_out;" "$work/in/net.v" || { echo "equiv: scan_out not found in $netlist"; exit 1; }
if grep -q "(scan_en)" "$work/in/net.v"; then echo "equiv: scan_en still read in the netlist copy"; exit 1; fi
cp -r "$hints" "$work/in/hints"

quoted=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'pcc'
verilog_design2_top: 'pcc'
liberty_files: [${quoted%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: [clk_pll, clk_adc, clk_reg, scan_clk]
control_rule: off
constants: {scan_en: 0}
reset: {rst_adc_n: 0, rst_core_n: 0, rst_reg_n: 0}
reset_cycles: 4
unset_registers: chosen_after_reset
hints: ['in/hints']
clock_gates: as_enables
budget_wall_s: $budget
threads: $threads
report_json: report.json
log_file: eqcheck.log
EOF

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -15 run.log
if [ "$status" -ne 0 ]; then
  echo "equiv: eqcheck exit $status, not equivalent or not proved (0 equivalent, 1 not, 2 no answer, 3 to 5 refused or failed)"
  exit 1
fi
