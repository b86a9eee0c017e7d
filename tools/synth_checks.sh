#!/bin/sh
# Netlists of both levels by synthesis flags, for trials of the own checks before
# layout: synth_checks.sh OUT_DIR. No scan, SS corner, LVT and SLVT.
set -e -f
out=${1:-build/checks/synth}
mkdir -p "$out"
nldm=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
libs=""
for vt in L SL; do
  libs="$libs --lib $nldm/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz --lib $nldm/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz"
  libs="$libs --lib $nldm/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz --lib $nldm/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz"
  libs="$libs --lib $nldm/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib"
done
libs="$libs --lib $nldm/fakeram7_256x32.lib --lib $nldm/fakeregfile_64x64.lib"
flags="--threads 4 --same-polarity --dont-use *x1p*_ASAP7* --dont-use *xp*_ASAP7* --dont-use SDF* --dont-use ICG* --dont-use DFFHQx4*"
rtl="rtl/slp_pkg.sv $(find rtl -name '*.sv' ! -name slp_pkg.sv | sort)"

gatesyn --top slp_part $libs $flags -o "$out/slp_part.v" $rtl > "$out/slp_part.log" 2>&1
gatesyn --top slp_top --blackbox slp_part $libs $flags -o "$out/slp_top.v" $rtl > "$out/slp_top.log" 2>&1
