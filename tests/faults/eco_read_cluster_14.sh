#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# eco_read_cluster_14.sh
# Read-back term of the change moved to cluster 14
# -----------------------------------------------------------------------------
set -euo pipefail
used=build/eco/flow/reports/ihp-sg13g2/field_regulator/base/used_spares.txt
sed -i 's/^spare_c61_/spare_c14_/' "$used"
grep -q '^spare_c14_a22oi_1_0$' "$used"
