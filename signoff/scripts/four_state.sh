#!/bin/sh
# usage: four_state.sh FILE_LIST LOG SIMULATOR_COMMAND...
# The simulator command reads FILE_LIST, which this script writes from design.json.
# FOUR_STATE_MODELS may name other cell and memory models.
set -u
list=$1
log=$2
shift 2
if [ $# -eq 0 ]; then
  echo "four_state: no simulator command"
  exit 2
fi
mkdir -p "$(dirname "$list")" "$(dirname "$log")"

# cell and memory models, the design's RTL, then the bench
python3 -c "import json; d = json.load(open('design.json')); print('\n'.join(d['files']))" > "$list.design" || exit 2
models=${FOUR_STATE_MODELS:-tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeregfile_128x64.sv}
{
  printf '%s\n' $models
  cat "$list.design"
  echo signoff/scripts/four_state_tb.sv
} > "$list"
rm -f "$list.design"
while read -r file; do
  if [ ! -f "$file" ]; then
    echo "four_state: missing input $file"
    exit 2
  fi
done < "$list"

"$@" > "$log" 2>&1
status=$?
grep -E "^(unknown|FOUR STATE)" "$log" | head -25
if [ $status -ne 0 ] || ! grep -q "^FOUR STATE PASS" "$log"; then
  echo "four_state: FAIL (exit $status, see $log)"
  tail -5 "$log"
  exit 1
fi
echo "four_state: PASS"
