#!/usr/bin/env bash
# RTL copy in which dm_first has no reset value

set -eu
cd "$(dirname "$0")/../.."
folder=${1:?usage: tests/cases/unreset_output.sh FOLDER}
mkdir -p "$folder"

# Drop the first dm_first assignment, the one under the reset
sed "0,/dm_first <= 1'b0;/{/dm_first <= 1'b0;/d}" rtl/dm_port.sv > "$folder/dm_port.sv"
if cmp -s rtl/dm_port.sv "$folder/dm_port.sv"; then
  echo "unreset_output: dm_first's reset not found in rtl/dm_port.sv"
  exit 1
fi
echo "unreset_output: $folder/dm_port.sv has no reset value for dm_first"
