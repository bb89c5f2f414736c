#!/usr/bin/env bash
# Usage: tests/occ/run_bad_inputs.sh NETLIST
# Each bad input must make tests/occ/run.sh fail with the message of its fault.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=${1:-}
work=${OCC_DIR:-$root/build/own/occ}_bad
[[ -s $netlist ]] || { echo "occ bad inputs: netlist ${netlist:-(none)} is missing"; echo "OCC BAD INPUTS FAIL"; exit 1; }
mkdir -p "$work"
caught=0

# ONE PULSE PROGRAMMED, TWO EXPECTED
if OCC_DIR=$work/expect "$root/tests/occ/run.sh" "$netlist" "+pulses=1 +expect=2" >"$work/expect.log" 2>&1; then
  echo "occ bad inputs: two pulses expected where one is programmed, and the run passed"
else
  echo "occ bad inputs: two pulses expected where one is programmed, rejected"
  grep -m 2 "capture pulses, 2 expected" "$work/expect/"*.log && caught=$((caught + 1))
fi

# WAIT COUNTER CUT
python3 "$root/tests/occ/occ_probes.py" "$netlist" "$work/probes.svh" --cut-wait "$work/cut_wait.v" >/dev/null \
  || { echo "OCC BAD INPUTS FAIL"; exit 1; }
if OCC_DIR=$work/cut "$root/tests/occ/run.sh" "$work/cut_wait.v" >"$work/cut.log" 2>&1; then
  echo "occ bad inputs: netlist with the wait counter cut, and the run passed"
else
  echo "occ bad inputs: netlist with the wait counter cut, rejected"
  grep -m 2 "before 16 cycles\|capture pulses" "$work/cut/"*.log && caught=$((caught + 1))
fi

# PULSE GATE WITHOUT ITS LATCH
python3 "$root/tests/occ/occ_probes.py" "$netlist" "$work/probes.svh" --latchless-gate "$work/latchless.v" >/dev/null \
  || { echo "OCC BAD INPUTS FAIL"; exit 1; }
if OCC_DIR=$work/latchless "$root/tests/occ/run.sh" "$work/latchless.v" >"$work/latchless.log" 2>&1; then
  echo "occ bad inputs: netlist with each pulse gate an AND of clock and enable, and the run passed"
else
  echo "occ bad inputs: netlist with each pulse gate an AND of clock and enable, rejected"
  grep -m 2 "capture pulse .* wide\|low for" "$work/latchless/"*.log && caught=$((caught + 1))
fi

if [[ $caught -eq 3 ]]; then
  echo "OCC BAD INPUTS PASS"
else
  echo "OCC BAD INPUTS FAIL"
  exit 1
fi
