#!/bin/sh
# a bench with two empty crossings in its latency run and two loaded ones in its workload run
case "$*" in
  *+test=latency*) copies=0 ;;
  *) copies=3 ;;
esac
for crossing in 10 11 12; do
  for destination in 0 1 2 3 4 5; do
    echo "trace t=$((crossing * 25)).000 dst$destination bx $((3500 + crossing)) (crossing $crossing): trailer 0000000010000dc2 after $copies copies"
  done
done
echo "BENCH PASS"
