#!/bin/bash
# Four-state reset check of cfr_top: no output unknown during or after both resets
#
#   scripts/check_reset_x.sh [DESIGN_JSON]
#
# SIMULATE is the simulator command of tools/tools.mk; it is read from there when unset.
# CHECK_OUT is the build folder (build/checks/reset_x by default).
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
design=$(realpath "${1:-$root/design.json}")
out=${CHECK_OUT:-$root/build/checks/reset_x}
bench=$root/tests/fourstate/cfr_reset_tb.sv
pdk=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref

if [ -z "${SIMULATE:-}" ]; then
    SIMULATE=$(make -s --no-print-directory -C "$root" -f tools/tools.mk \
        --eval 'print-simulate: ; @echo $(SIMULATE)' print-simulate)
fi

mkdir -p "$out"

# File list: memory models, cells, the design's RTL and the testbench
sram=$pdk/sg13g2_sram/verilog
cells=$pdk/sg13g2_stdcell/verilog
{
    echo "+define+FUNCTIONAL"
    echo "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    # The design file's memories; cfr1k has the 1024x64 in place of the 512x64
    python3 - "$design" "$sram" <<'EOF'
import json, sys
macros = json.load(open(sys.argv[1])).get("macros", [
    "RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"])
for macro in macros:
    print(f"{sys.argv[2]}/{macro}.v")
EOF
    echo "-v $cells/sg13g2_udp.v"
    echo "-v $cells/sg13g2_stdcell.v"
    python3 - "$design" <<'EOF'
import json, sys
from pathlib import Path
design = Path(sys.argv[1])
for name in json.loads(design.read_text())["files"]:
    path = Path(name)
    if not path.is_absolute():
        # design.json at the root names files from the root; a case's own design.json names them from its folder
        path = (design.parent / path) if (design.parent / path).exists() else path
    print(path.resolve())
EOF
    echo "$bench"
} > "$out/files.f"

echo "Design $design"
echo "Simulator: $SIMULATE"
set +e
(cd "$root" && $SIMULATE -f "$out/files.f" --top cfr_reset_tb --seed 1) > "$out/sim.log" 2>&1
status=$?
set -e

sed -n '/^ID read\|^STATUS read\|^MISS\|^Reset released\|^output \|^frm_\|^mod_\|^reg_/p' "$out/sim.log"
if [ $status -ne 0 ] || ! grep -q "^RESET-X PASS" "$out/sim.log"; then
    grep -q "^output " "$out/sim.log" || tail -20 "$out/sim.log"
    echo "reset check: FAIL (exit $status, log $out/sim.log)"
    exit 1
fi
echo "reset check: PASS (log $out/sim.log)"
