#!/usr/bin/env bash
# Usage: make_platform.sh OUTPUT_DIR
set -euo pipefail

kit="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7"
output="$1"
withdrawn="fakeregfile_128x64"

# COPY WITHOUT THE WITHDRAWN MACRO
# The release withdrew the 128x64 1R1W register file, so every view of it (LEF, Liberty, Verilog)
# is left out of the copy that the flow reads.
rm -rf "$output.partial"
mkdir -p "$(dirname "$output")"
rsync -a --exclude="*${withdrawn}*" "$kit/" "$output.partial/"

# NO VIEW OR REFERENCE LEFT
left=$(find "$output.partial" -name "*${withdrawn}*"; grep -rl --binary-files=text "$withdrawn" "$output.partial" || true)
if [ -n "$left" ]; then
  echo "platform copy still holds $withdrawn:"
  echo "$left"
  exit 1
fi

rm -rf "$output"
mv "$output.partial" "$output"
touch "$output/config.mk"
echo "platform copy in $output, without $withdrawn"
