#!/usr/bin/env bash
# Proves a netlist equal to the RTL with eqcheck, against a reference written by gatesyn ref
set -euo pipefail

# eqcheck refuses paths through links and inputs in its own folder
out=$(realpath -m "$ODUSAR_OUT")
rm -rf "$out"
mkdir -p "$out/in"

libs=()
for lib in $ODUSAR_LIBS; do
  libs+=(--lib "$lib")
done

# Reference without the scan outputs, which only the stitched layout drives
gatesyn ref --top "$ODUSAR_TOP" "${libs[@]}" --remove-port scan_out --threads "$ODUSAR_THREADS" \
  --findings "$out/in/ref.findings" -o "$out/in/ref.v" $ODUSAR_RTL

# Netlist copy with the scan outputs turned into an inner wire
python3 - "$ODUSAR_NETLIST" "$out/in/net.v" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r'\boutput\s+(\[\d+:\d+\]\s*)?scan_out\s*;', r'wire \1scan_out_removed;', text)
text = re.sub(r'(module\s+\w+\s*\([^;]*?),\s*scan_out\b([^;]*\);)', r'\1\2', text, count=1)
text = re.sub(r'\bscan_out\b', 'scan_out_removed', text)
open(sys.argv[2], 'w').write(text)
EOF
cp -r "$(realpath "$ODUSAR_STAGES")" "$out/in/stages"

# An x of the RTL may take any value where the reference shows one
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$out/in/ref.findings"; then
  golden_x=dont_care
fi

liberty=$(for lib in $ODUSAR_LIBS; do printf "'%s', " "$(realpath "$lib")"; done)
cat > "$out/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$ODUSAR_TOP'
verilog_design2_top: '$ODUSAR_TOP'
liberty_files: [${liberty%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [core_clk, otn_rx_clk, otn_tx_clk, apb_clk]
control_rule: off
constants: {scan_en: 0, test_mode: 0}
hints: ['in/stages']
budget_wall_s: $ODUSAR_WALL_S
threads: $ODUSAR_THREADS
report_json: report.json
log_file: eqcheck.log
EOF

cd "$out"
eqcheck --config job.yaml
