#!/usr/bin/env bash
# Equivalence run
set -euo pipefail

kind=$1
netlist=$2
synth_dir=$3
work=$4
template=tools/equivalence/$kind.yaml
if [[ ! -f $template ]]; then
    echo "equivalence: no job template for $kind" >&2
    exit 1
fi

# Work in the real folder with the inputs one level below
# The checker refuses a path through a link and inputs in its own folder.
mkdir -p "$work"
work=$(cd "$work" && pwd -P)
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir "$work/in"
cp "$netlist" "$work/in/netlist.v"
cp "$synth_dir/reference.v" "$synth_dir/reference.v.boxes" tools/equivalence/pads.lib "$work/in/"
cp -r "$synth_dir/stages" "$work/in/stages"

# List what the reference leaves open
if grep -qE '^(x|undriven|full_case|parallel_case|z|latch) ' "$synth_dir/reference.findings"; then
    echo "equivalence: the reference holds values that the RTL leaves open:"
    grep -E '^(x|undriven|full_case|parallel_case|z|latch) ' "$synth_dir/reference.findings"
fi

# Fill in the job
kit=$(readlink -f "$PDK_ROOT")/ihp-sg13g2/libs.ref
sed -e "s|@KIT@|$kit|g" "$template" > "$work/job.yaml"

# Prove
echo "equivalence: proving $netlist against the RTL in $work"
cd "$work"
status=0
start=$SECONDS
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -h 'Verdict' run.log || tail -5 run.log
echo "equivalence: exit $status after $((SECONDS - start)) s"
exit $status
