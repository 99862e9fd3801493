#!/bin/sh
# Runs the proofs in tb/formal. Each must pass on the design and on its survivor, and must not
# pass on its fault.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/formal}
mkdir -p "$build"
cd "$build"
rm -rf rtl && ln -s "$root/rtl" rtl
cp "$root"/tb/formal/*.v "$root"/tb/formal/*.sv "$root"/tb/formal/*.svh "$root"/tb/formal/*.sby .

for change in take_during_report_step nominal_at_every_start nominal_in_every_cycle m2_cleared_high m1_cleared_high \
    position_without_reset pair_write_at_even_positions read_word_off_by_one; do
  python3 "$root/tb/formal/changes.py" $change $change
done

status=0
check() {
  proof=$1 task=$2 expected=$3
  sby -f $proof.sby $task > $proof.$task.log 2>&1 || true
  result=$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' $proof.$task.log | tail -1)
  case "$expected:$result" in
    PASS:PASS | fault:FAIL | fault:UNKNOWN)
      echo "PROOF OK $proof $task: $result" ;;
    *)
      echo "PROOF FAIL $proof $task: ${result:-no result} (see $build/$proof.$task.log)"
      status=1 ;;
  esac
}

check sequencer_contract written PASS
check sequencer_contract fault fault
check interpolator_nominal survivor PASS
check interpolator_nominal fault fault
check detector_clear survivor PASS
check detector_clear fault fault
check sequencer_position written PASS
check sequencer_position survivor PASS
check sequencer_position fault_write fault
check sequencer_position fault_read fault
exit $status
