#!/bin/sh
# Equivalence of a netlist with the RTL
set -eu

level=$1
netlist=$2
work=$3
cell_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# Gather the RTL of the level
rtl="rtl/common/*.v rtl/port/*.v"
boxes=""
clocks="'core_clk', 'ch_clk', 'ring_clk', 'scan_clk'"
if [ "$level" = wmb_top ]; then
    rtl="$rtl rtl/top/*.v"
    boxes="--blackbox wmb_port"
    clocks="'core_clk', $(for n in 0 1 2 3 4 5 6 7; do printf "'ch%s_clk', " $n; done)'ring_clk', 'scan_clk'"
fi

# Lay out the work folder
# The checker refuses inputs behind a symbolic link or in its own folder, so it runs in the real
# folder with its inputs one level below.
mkdir -p "$work/in"
work=$(cd "$work" && pwd -P)
cp "$netlist" "$work/in/net.v"

# Take the scan outputs off a netlist with stitched chains
# The RTL ties them low, so they are compared in neither design; shift is the scan simulation's.
remove=""
if grep -q "SDFH" "$work/in/net.v"; then
    remove="--remove-port scan_out"
    python3 - "$work/in/net.v" <<'PYTHON'
import re, sys
path = sys.argv[1]
text = open(path).read()
head, rest = text.split(";", 1)
head = re.sub(r",\s*scan_out\b", "", head)
rest = re.sub(r"\boutput\s+(\[[^]]*\]\s*)?scan_out\s*;", r"wire \1scan_out;", rest, count=1)
open(path, "w").write(head + ";" + rest)
PYTHON
fi

# Write the reference
echo "equivalence: $level reference"
gatesyn ref --top "$level" $boxes $remove \
    --lib "$cell_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" \
    --lib "$(ls $cell_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_*.lib.gz)" \
    --lib "$(ls $cell_dir/asap7sc7p5t_AO_LVT_SS_nldm_*.lib.gz)" \
    --lib "$cell_dir/fakeregfile_64x64.lib" --lib "$cell_dir/fakeregfile_32x46.lib" \
    -o "$work/in/ref.v" --findings "$work/in/ref.found" $rtl > "$work/ref.log" 2>&1

# Give both designs the black boxes
cat "$work/in/ref.v.boxes" >> "$work/in/ref.v"
cat "$work/in/ref.v.boxes" >> "$work/in/net.v"

# Write the job
libraries=""
for flavour in LVT SLVT RVT; do
    for group in SIMPLE INVBUF AO OA; do
        libraries="$libraries'$(ls $cell_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib.gz)', "
    done
    libraries="$libraries'$cell_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib', "
done
libraries="$libraries'$cell_dir/fakeregfile_64x64.lib', '$cell_dir/fakeregfile_32x46.lib'"

# Hold scan_en low and leave glitches unchecked, because the level has several clocks and the
# checker's pulse rule does not apply across them.
cat > "$work/job.yaml" <<EOF
input_paths: [in/ref.v, in/net.v]
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [$libraries]
mode: replace
golden_x: free
coarse_cells: true
clock: [$clocks]
constants: {scan_en: 0, scan_mode: 0}
control_rule: off
budget_wall_s: 1800
EOF

# Guide the proof by the synthesis stages where they lie beside the netlist
stages=$(dirname "$netlist")/stages
if [ -d "$stages" ]; then
    echo "hints: ['$(cd "$stages" && pwd -P)']" >> "$work/job.yaml"
fi

# Prove
echo "equivalence: $level proof, log in $work/equiv.log"
status=0
(cd "$work" && eqcheck --config job.yaml > equiv.log 2>&1) || status=$?
grep "Verdict" "$work/equiv.log" || tail -5 "$work/equiv.log"
exit $status
