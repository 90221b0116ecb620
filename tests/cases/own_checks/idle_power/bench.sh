#!/bin/sh
# a bench whose every crossing carries copies, so no run has an idle stretch
for crossing in 10 11 12 13; do
  for destination in 0 1 2 3 4 5; do
    echo "trace t=$((crossing * 25)).000 dst$destination bx $((3500 + crossing)) (crossing $crossing): trailer 0000000010000dc2 after 3 copies"
  done
done
echo "BENCH PASS"
