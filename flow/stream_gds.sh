#!/usr/bin/env bash
# ============================================================================
# stream_gds.sh : GDS of the final DEF with the kit's cell layouts
# ============================================================================
set -euo pipefail
final=$1
template=$2
lefs=$3
cells=$4

${PYTHON_EXE:-python3} "$FLOW_HOME/util/generate_klayout_tech.py" --template "$template" \
  --output "$final/klayout.lyt" --lef-files $lefs --reference-dir "$final"

# The SRAM has an abstract only, so its cell stays empty in the GDS.
rm -f "$final/ipr.gds"
GDS_ALLOW_EMPTY='fakeram_256x64' klayout -zz -rd design_name=ipr \
  -rd in_def="$final/ipr.def" -rd in_files="$cells" -rd seal_file="" \
  -rd out_file="$final/ipr.gds" -rd tech_file="$final/klayout.lyt" -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py"
test -s "$final/ipr.gds"
