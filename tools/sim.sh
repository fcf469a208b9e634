#!/usr/bin/env bash
set -euo pipefail

if [ $# -lt 3 ]; then
  echo "usage: tools/sim.sh scan|scan-irq|xcheck|rates rtl|NETLIST LOG [PLUSARGS]" >&2
  exit 2
fi
bench=$1
design=$2
log=$3
shift 3

case $bench in
  scan) top=scan_shift_tb; benches=tb/scan_shift_tb.sv ;;
  scan-irq) top=scan_irq_tb; benches="tb/scan_shift_tb.sv tests/scan/scan_irq_tb.sv" ;;
  xcheck) top=xcheck_tb; benches=tb/xcheck_tb.sv ;;
  rates) top=rates_tb; benches="model/xpdr_model_pkg.sv tb/rates_tb.sv" ;;
  *) echo "sim: no bench named $bench" >&2; exit 2 ;;
esac

# MODELS
kit=${PDK_ROOT:?}/ihp-sg13g2/libs.ref
models="$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

# DESIGN
# A netlist takes the kit's pad models, which also cover the ring's corner and filler
# cells. Its specify blocks are left out, because without SDF their delays and limits
# are all zero.
if [ "$design" = rtl ]; then
  sources="tb/pad_models.sv ${RTL_FILES:?}"
  options=""
else
  if [ ! -s "$design" ]; then
    echo "sim: no netlist at $design" >&2
    exit 1
  fi
  sources="tb/bondpad_model.sv $design $kit/sg13g2_io/verilog/sg13g2_io.v"
  options="-nospecify"
fi

# RUN
threads=${SIM_THREADS:-4}
mkdir -p "$(dirname "$log")"
start=$SECONDS
status=0
poppy sim --top $top $options --threads $threads --build-threads $threads \
  --timescale 1ns/1ps +define+FUNCTIONAL $benches $sources $models "$@" > "$log" 2>&1 || status=$?

# VERDICT
# A run passes only with exit status 0 and the bench's own closing line, which for the
# rates bench is its last line.
grep -E '^(ERROR|FATAL)|^(scan shift|xcheck): [0-9]+ passed|^BENCH (PASS|FAIL)' "$log" || true
echo "sim: $bench on $design, exit $status, $((SECONDS - start)) s, log in $log"
if [ $status -ne 0 ]; then
  exit 1
fi
case $bench in
  rates) [ "$(tail -n 1 "$log")" = "BENCH PASS" ] || exit 1 ;;
  *) grep -Eq '^(scan shift|xcheck): [0-9]+ passed, 0 failed$' "$log" || exit 1 ;;
esac
