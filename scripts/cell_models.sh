#!/bin/bash
# Kit cell models for every threshold voltage
set -euo pipefail

models=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
output=${1:?usage: cell_models.sh OUTPUT}

# Find the regular models and the empty physical cells
sources=$(ls "$models"/asap7sc7p5t_*_RVT_*.v "$models"/empty.v 2>/dev/null || true)
if [ "$(echo "$sources" | wc -w)" -lt 6 ]; then
  echo "cell models: kit models missing in $models" >&2
  exit 1
fi

# Copy them once a flavour; the primitives carry their own include guards
mkdir -p "$(dirname "$output")"
cat $sources > "$output.new"
for flavour in L SL; do
  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" $sources >> "$output.new"
done
mv "$output.new" "$output"
echo "cell models: $(grep -c '^module' "$output") cells in $output"
