#!/bin/sh
set -e
build=$1
rtl=$2
macro_libs=$3
kit=$FLOW_HOME/platforms/asap7/lib/NLDM

# eqcheck refuses paths through symbolic links and inputs in its own folder,
# so it runs in the real folder with the inputs one level below.
work=$(realpath "$build")/eqcheck
rm -rf "$work"
mkdir -p "$work/ref" "$work/net" "$work/hints"

libs=""
for vt in LVT SLVT; do
    for group in AO INVBUF OA SIMPLE; do
        libs="$libs $(ls $kit/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz)"
    done
    libs="$libs $kit/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
done
libs="$libs $macro_libs"

# REFERENCE
# The scan outputs are tied low in the RTL and carry the chains in the layout,
# so they leave the reference and the netlist copy alike.
lib_flags=""
for lib in $libs; do
    lib_flags="$lib_flags --lib $lib"
done
gatesyn ref --top fsync_slice $lib_flags --remove-port scan_out -o "$work/ref/reference.v" $rtl \
    > "$work/ref.log" 2>&1

# NETLIST
python3 - "$build/place.v" "$work/net/place.v" <<'END'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(");", 1)
ports = [port.strip() for port in head[head.index("(") + 1:].split(",")]
head = head[:head.index("(") + 1] + ",\n    ".join(port for port in ports if port != "scan_out")
body = re.sub(r"\boutput (\[\d+:\d+\] )?scan_out;", r"wire \1scan_out;", body, count=1)
open(sys.argv[2], "w").write(head + ");" + body)
END
cp -r "$build/stages/." "$work/hints/"

# JOB
lib_list=$(echo $libs | sed "s/ /', '/g")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['ref/reference.v', 'ref/reference.v.boxes']
  - ['net/place.v', 'ref/reference.v.boxes']
verilog_design1_top: 'fsync_slice'
verilog_design2_top: 'fsync_slice'
liberty_files: ['$lib_list']
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
ignored_cells: ['TAPCELL*']
hints: ['hints']
threads: ${THREADS:-8}
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

cd "$work"
eqcheck --config job.yaml
