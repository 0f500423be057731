#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# swap_scan_inputs.sh
# Fault for a copy: routed netlist with chains 3 and 17 swapped
# -----------------------------------------------------------------------------
set -euo pipefail

# Paths stay relative, because the copy's build is a folder of its own
results=build/flow/results/ihp-sg13g2/field_regulator/base
cells=$PDK_ROOT/ihp-sg13g2/libs.ref

python3 tests/scan/swap_scan_inputs.py --netlist $results/6_final.v \
    --cells $cells/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    --cells $cells/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
    --chains 3 17 --out $results/6_final.swapped.v
mv $results/6_final.swapped.v $results/6_final.v
