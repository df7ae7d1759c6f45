#!/usr/bin/env bash
# Equivalence of a layout netlist with the RTL
set -euo pipefail

usage="usage: equiv.sh [--blackbox MODULE]... WORK TOP NETLIST STAGES CLOCKS RESET -- RTL..."
blackboxes=""
while [ "${1:-}" = "--blackbox" ]; do
  [ $# -ge 2 ] || { echo "$usage" >&2; exit 2; }
  blackboxes="$blackboxes --blackbox $2"
  shift 2
done
[ $# -ge 8 ] && [ "$7" = "--" ] || { echo "$usage" >&2; exit 2; }
work=$1
top=$2
netlist=$(realpath "$3")
stages=$(realpath "$4")
clocks=$5
reset=$6
shift 7
rtl=$(for file in "$@"; do realpath "$file"; done)
tools=$(dirname "$(realpath "$0")")

# Check the inputs
for tool in gatesyn eqcheck; do
  command -v $tool > /dev/null || { echo "equiv: FAIL, $tool is not installed"; exit 1; }
done
for input in "$netlist" $rtl; do
  [ -s "$input" ] || { echo "equiv: FAIL, no file $input"; exit 1; }
done
[ -d "$stages" ] || { echo "equiv: FAIL, no synthesis stages in $stages"; exit 1; }

# Work in the real folder
# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so the inputs lie one folder below the real one.
mkdir -p "$work"
work=$(realpath "$work")
cd "$work"
rm -rf ref net folded tied stages rtl.* gates.* copies.*
mkdir -p ref net

# Read the libraries of the slow corner, macros last
# At the top the set-up lists the partition's view among the cells.
liberty=$(tclsh <<TCL
source $TECH_TCL
puts [join [concat \$kit_liberty(ss) \$kit_macro_liberty] " "]
TCL
)

# Write the reference without the scan outputs
# The RTL ties the level's own scan outputs low and the layout drives them
# from the chains, so the port is compared on neither side.
echo "equiv: reference of $top"
gatesyn ref --top "$top" $(for lib in $liberty; do echo --lib "$lib"; done) $blackboxes --remove-port scan_out \
  -o ref/"$top".v --findings ref/findings.txt $rtl > ref/ref.log 2>&1 || { tail -20 ref/ref.log; exit 1; }

# Name the x findings of the reference
# The job keeps golden_x free, so the netlist must agree whatever such an x
# holds. An x that reaches an output then fails the proof instead of passing.
if grep -qE "^(x|undriven|full_case|parallel_case) " ref/findings.txt; then
  echo "equiv: the reference holds x, proved strictly:"
  grep -E "^(x|undriven|full_case|parallel_case) " ref/findings.txt | sed 's/^/equiv:   /'
fi

# Copy the netlist and the synthesis stages
python3 "$FLOW_ROOT"/flow/common/equiv_netlist.py --netlist "$netlist" --out net/"$top".v \
  --remove-port scan_out --remove-cells $(tclsh <<<"source $TECH_TCL; puts \"\$kit_tap_cell \$kit_fill_cells\"")
cp -r "$stages" stages

# Fold the clock gate copies
# The search of the RTL proof finds no partner for a register behind a copy
# of a clock gate made after synthesis. The RTL is proved against a netlist
# with every copy folded into its gate. That netlist is proved against one in
# which each copy reads its gate's enable nets, with copies allowed, and that
# one against the real netlist, register by register.
python3 "$tools"/fold_clock_gates.py --netlist net/"$top".v --out folded/"$top".v --tied tied/"$top".v
candidate=folded/$top.v
if cmp -s net/"$top".v folded/"$top".v; then
  candidate=net/$top.v
fi

# Fill a job template
job() {
  sed -e "s|@TOP@|$top|g" -e "s|@CANDIDATE@|$candidate|" -e "s|@LIBERTY@|$(echo $liberty | sed 's/ /, /g')|" \
    -e "s|@CLOCKS@|$(echo $clocks | sed 's/ /, /g')|" -e "s|@RESET@|$(echo $reset | sed 's/ /, /g; s/=/: /g')|" \
    -e "s|@BUDGET@|${EQUIV_BUDGET:-1800}|" -e "s|@THREADS@|${THREADS:-8}|" "$tools/$1"
}

# Run one proof and read its report
prove() {
  local name=$1 report=$2 status=0
  eqcheck --config $name.yaml > $name.run.log 2>&1 || status=$?
  grep -h "Verdict" $name.run.log | sed 's/^.*\] /equiv:   /' || true
  python3 "$tools"/equiv_report.py "$report" --label "$name" || [ $status -ne 0 ] || status=1
  return $status
}

# Prove the RTL
# Beside several clocks the pulse guard needs the registers paired one to
# one, which this proof does not do, so there the guard is off and glitches
# and clock crossings are left to timing and sign-off.
job equiv_job.yaml > rtl.yaml
if [ $(echo $clocks | wc -w) -gt 1 ]; then
  echo "control_rule: off" >> rtl.yaml
fi
echo "equiv: proving $netlist against the RTL in $work"
status=0
prove rtl rtl.json || status=$?

# Prove the folded clock gates and the copies' enables
if [ "$candidate" != "net/$top.v" ]; then
  job equiv_gates_job.yaml > gates.yaml
  echo "equiv: proving the folded copy against the netlist with tied enables"
  prove gates gates.json || status=$?
  job equiv_copies_job.yaml > copies.yaml
  echo "equiv: proving the netlist with tied enables against $netlist"
  prove copies copies.json || status=$?
fi

echo "equiv: exit $status"
exit $status
