#!/usr/bin/env bash
# Equivalence of a layout netlist with the RTL
set -euo pipefail

usage="usage: equiv.sh WORK TOP NETLIST STAGES CLOCKS RESET -- RTL..."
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

# Work in the real folder
# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so the inputs lie one folder below the real one.
mkdir -p "$work"
work=$(realpath "$work")
cd "$work"
rm -rf ref net stages report.json equiv.log
mkdir -p ref net

# Read the libraries of the slow corner, macros last
liberty=$(tclsh <<TCL
source $TECH_TCL
puts [join [concat \$kit_liberty(ss) \$kit_macro_liberty] " "]
TCL
)

# Write the reference without the scan outputs
# The RTL ties scan_out low and the layout drives it from the chains, so the
# port is compared on neither side.
echo "equiv: reference of $top"
gatesyn ref --top "$top" $(for lib in $liberty; do echo --lib "$lib"; done) --remove-port scan_out \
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

# Write the job and prove
sed -e "s|@TOP@|$top|g" -e "s|@LIBERTY@|$(echo $liberty | sed 's/ /, /g')|" -e "s|@CLOCKS@|$(echo $clocks | sed 's/ /, /g')|" \
  -e "s|@RESET@|$(echo $reset | sed 's/ /, /g; s/=/: /g')|" \
  -e "s|@BUDGET@|${EQUIV_BUDGET:-1800}|" -e "s|@THREADS@|${THREADS:-8}|" "$tools"/equiv_job.yaml > job.yaml
echo "equiv: proving $netlist against the RTL in $work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -h "Verdict" run.log | sed 's/^.*\] //' || true
echo "equiv: exit $status"
exit $status
