#!/bin/bash
# ======================================================================
# clock_report.sh   clock skew and insertion delay, slow and fast
# ======================================================================

set -euo pipefail

database=$1
reports=$2
mkdir -p "$reports"

sections=("corner" "skew" "registers core_clk" "registers apb_clk" "sram clock pins" "port registers" "end")
status=0

for corner in slow fast; do
    report=$reports/clock_$corner.rpt
    if ! CORNER=$corner IN=$database openroad -no_init -threads 2 -exit scripts/clock_report.tcl \
            > "$report" 2>&1; then
        echo "clock report $corner: failed, see $report"
        grep "^\[ERROR" "$report" || true
        status=1
    fi
    for section in "${sections[@]}"; do
        if ! grep -q "^== $section" "$report"; then
            echo "clock report $corner: section '$section' missing"
            status=1
        fi
    done
    sed -n '/^== registers/,/^== end/p' "$report"
done

exit $status
