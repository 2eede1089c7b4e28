#!/usr/bin/env bash
# Vitrel-DEM: the GDS antenna check of a final layout, with its breaches named from the database
# Usage: antenna_gds.sh FINAL_DIR OUT_DIR
# FINAL_DIR holds vitrel_dem.gds and the vitrel_dem.odb it was streamed from. OUT_DIR gets antenna_gds.json,
# antenna_gds_named.json and the table antenna_gds.rpt. Exit 0: no breach; 1: breaches, all named;
# 2: the check or the naming could not run or left a breach unnamed.
set -uo pipefail
final_dir=$1
out_dir=$2
tlef=${ANTENNA_TLEF:-$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef}
mkdir -p "$out_dir"
for file in "$final_dir/vitrel_dem.gds" "$final_dir/vitrel_dem.odb" "$tlef"; do
    if [ ! -f "$file" ]; then
        echo "antenna_gds: FAIL no $file"
        exit 2
    fi
done
rm -f "$out_dir"/antenna_gds.json "$out_dir"/antenna_gds_named.json "$out_dir"/antenna_gds.rpt
"${PYTHON_EXE:-python3}" scripts/antenna_gds.py "$final_dir/vitrel_dem.gds" --tlef "$tlef" \
    --threads "${ANTENNA_GDS_THREADS:-2}" --jobs "${ANTENNA_GDS_JOBS:-4}" --out "$out_dir/antenna_gds.json" > "$out_dir/antenna_gds.log" 2>&1
status=$?
grep "^antenna_gds:" "$out_dir/antenna_gds.log" | sed 's/^/  /'
if [ "$status" -ne 0 ] && [ "$status" -ne 1 ]; then
    tail -n 20 "$out_dir/antenna_gds.log"
    echo "antenna_gds: FAIL the check stopped with status $status"
    exit 2
fi
ODB="$final_dir/vitrel_dem.odb" REPORT="$out_dir/antenna_gds.json" NAMED="$out_dir/antenna_gds_named.json" \
    OUT="$out_dir/antenna_gds.rpt" openroad -python -exit -no_init -no_splash scripts/antenna_gds_names.py \
    > "$out_dir/antenna_gds_names.log" 2>&1
names=$?
grep "^antenna_gds_names:" "$out_dir/antenna_gds_names.log" | sed 's/^/  /'
if [ "$names" -ne 0 ] || [ ! -f "$out_dir/antenna_gds.rpt" ]; then
    tail -n 20 "$out_dir/antenna_gds_names.log"
    echo "antenna_gds: FAIL the breaches could not all be named"
    exit 2
fi
head -n 21 "$out_dir/antenna_gds.rpt" | sed 's/^/  /'
exit "$status"
