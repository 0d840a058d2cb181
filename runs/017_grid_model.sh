#!/bin/bash
# ============================================================================
# 017_grid_model.sh   One grid variant through pdn.tcl and the grid model
# ============================================================================
#
# Run 017. usage: runs/017_grid_model.sh DIR FLOORPLAN_ODB FEED_PITCH "settings"
# Copies FLOORPLAN_ODB (a top 2_floorplan.odb) into DIR, draws the grid
# with flow/qinling_sxr.tcl and the Tcl settings given, and prints the worst
# drop of each supply at the slices.
set -e
V=$1
mkdir -p $V
[ -f $V/2_floorplan.odb ] || cp $2 $V/
printf 'source flow/qinling_sxr.tcl\n%s\n' "$4" > $V/settings.tcl
[ -f $V/3_pdn.odb ] || DESIGN=qinling_sxr FLOW_OUT=$V FLOW_SETTINGS=$V/settings.tcl THREADS=1 \
  openroad -no_init -no_splash -exit flow/scripts/pdn.tcl > $V/pdn.log 2>&1
for NET in VDD VSS; do
  DESIGN=qinling_sxr FLOW_OUT=$V FLOW_SETTINGS=$V/settings.tcl THREADS=1 ODB=$V/3_pdn.odb \
    NET=$NET FEED_PITCH=$3 OUTV=$V/$NET.csv \
    openroad -no_init -no_splash -exit runs/017_grid_model.tcl > $V/ir_$NET.log 2>&1
done
python3 - $V <<'PY'
import csv, sys
V = sys.argv[1]
for net, nominal in (('VDD', 0.7), ('VSS', 0.0)):
    rows = list(csv.reader(open(f'{V}/{net}.csv')))[1:]
    drops = sorted(((abs(float(r[5]) - nominal) * 1000, r[0]) for r in rows), reverse=True)
    slices = [d for d in drops if d[1].startswith('u_slice')]
    print(f'{net}: worst at the slices {slices[0][0]:.1f} mV')
PY
