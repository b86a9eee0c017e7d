#!/bin/bash
# tools/eqcheck/run.sh TOP NETLIST STAGES WORK RTL_FILES..
# Proves NETLIST equal to the RTL in functional mode, with scan_en held at 0 and
# the scan outputs taken off both sides. Exit 0 is the only pass.
set -euo pipefail
top=$1
netlist=$2
stages=$3
work=$4
shift 4
rtl_files=("$@")
root=$(pwd)

# eqcheck refuses a path through a link, and inputs in its working folder.
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")

lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in L SL; do
  libs+=("$lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz"
         "$lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib")
done
libs+=("$lib_dir/fakeram7_256x32.lib" "$lib_dir/fakeregfile_64x64.lib")

# The top keeps the partitions as black boxes, and has three clocks, whose
# crossings the checker then leaves to the crossing check of sign-off.
box_options=()
clocks="'clk'"
if [ "$top" = slp_top ]; then
  box_options=(--blackbox slp_part)
  clocks="'clk', 'cfg_clk', 'tck'"
fi

# REFERENCE
lib_options=()
for lib in "${libs[@]}"; do lib_options+=(--lib "$lib"); done
gatesyn ref --top "$top" "${lib_options[@]}" "${box_options[@]}" --remove-port scan_out \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" "${rtl_files[@]/#/$root/}" \
  > "$work/ref.log" 2>&1 || { tail -5 "$work/ref.log"; echo "eqcheck $top: no reference"; exit 1; }

# NETLIST
python3 "$root/tools/eqcheck/strip_ports.py" "$netlist" "$work/in/net.v" "$top" scan_out
cp -r "$stages" "$work/in/stages"

# JOB
lib_list=$(printf "'%s', " "${libs[@]}")
sed -e "s|@TOP@|$top|g" -e "s|@LIBS@|${lib_list%, }|" -e "s|@CLOCKS@|$clocks|" \
    -e "s|@WALL@|${EQCHECK_WALL:-1800}|" "$root/tools/eqcheck/job.yaml.in" > "$work/job.yaml"
if [ "$top" = slp_top ]; then
  echo "control_rule: off" >> "$work/job.yaml"
fi

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
echo "eqcheck $top: exit $status"
exit $status
