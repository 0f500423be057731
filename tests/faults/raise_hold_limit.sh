#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# raise_hold_limit.sh
# Fault for a copy: fast SDF with one hold limit raised
# -----------------------------------------------------------------------------
set -euo pipefail

# The SDF digest still matches the routed database, so the scan simulation
# takes the damaged SDF as it stands
results=build/flow/results/ihp-sg13g2/field_regulator/base
delays=build/scan/delays
cells=$PDK_ROOT/ihp-sg13g2/libs.ref

python3 tests/scan/raise_hold_limit.py --sdf $delays/fast.sdf --netlist $results/6_final.v \
    --cells $cells/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    --cells $cells/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
    --chain 9 --limit 10.0 --out $delays/fast.raised.sdf
mv $delays/fast.raised.sdf $delays/fast.sdf
