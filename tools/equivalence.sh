#!/bin/sh
# tools/equivalence.sh LEVEL DATABASE STAGES OUT_DIR BUDGET_S, from the repository root
set -eu
level=$1
database=$2
stages=$3
out_dir=$4
budget=$5
gatesyn=${GATESYN:-gatesyn}
laypnr=${LAYPNR:-laypnr}
eqcheck=${EQCHECK:-eqcheck}

# eqcheck refuses paths through links and inputs in its own folder.
mkdir -p "$out_dir/inputs"
out_dir=$(realpath "$out_dir")
inputs=$out_dir/inputs
rm -rf "$inputs/stages"
cp -r "$(realpath "$stages")" "$inputs/stages"

platform=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=""
for vt in RVT LVT SLVT; do
  libs="$libs $platform/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
  libs="$libs $platform/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
  libs="$libs $platform/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
  libs="$libs $platform/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
  libs="$libs $platform/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
done
macros=""
for macro in fakeregfile_32x46 fakeregfile_64x64 fakeram7_128x64 fakeram7_256x32; do
  macros="$macros $platform/$macro.lib"
done

# REFERENCE
lib_flags=""
for lib in $libs $macros; do
  lib_flags="$lib_flags --lib $lib"
done
box_flags=""
clocks="['clk']"
control_rule=on
if [ "$level" = adm_top ]; then
  box_flags="--blackbox adm_pipe"
else
  clocks="['clk_g0', 'clk_g1', 'clk_g2', 'clk_g3']"
  control_rule=off
fi
"$gatesyn" ref --top "$level" $lib_flags $box_flags --remove-port scan_out \
  --findings "$inputs/reference.findings" -o "$inputs/reference.v" rtl/*.sv

# Where the RTL leaves a value open (a read past the end of an array, an x), the netlist may take any value.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$inputs/reference.findings"; then
  golden_x=dont_care
fi

# CANDIDATE
# The scan outputs are left to the shift simulation.
NETLIST_DATABASE=$(realpath "$database") NETLIST_FILE=$inputs/netlist.v NETLIST_DROP_PORTS='scan_out*' \
  "$laypnr" -exit tools/write_netlist.tcl > "$out_dir/netlist.log" 2>&1

# JOB
lib_list=$(for lib in $libs $macros; do printf "'%s', " "$lib"; done | sed 's/, $//')
cat > "$out_dir/job.yaml" <<JOB
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/netlist.v', 'inputs/reference.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [$lib_list]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: $clocks
control_rule: $control_rule
constants: {scan_en: 0, test_mode: 0}
hints: ['inputs/stages']
threads: 4
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$out_dir"
"$eqcheck" --config job.yaml
