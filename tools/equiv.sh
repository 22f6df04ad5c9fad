#!/usr/bin/env bash
# usage: tools/equiv.sh [--scan] [--expect-failure] JOB_FOLDER NETLIST
set -uo pipefail

scan=0
expect_failure=0
while [ $# -gt 2 ]; do
    case "$1" in
        --scan) scan=1 ;;
        --expect-failure) expect_failure=1 ;;
        *) echo "equiv: unknown option $1" >&2; exit 2 ;;
    esac
    shift
done
[ $# -eq 2 ] || { echo "usage: tools/equiv.sh [--scan] [--expect-failure] JOB_FOLDER NETLIST" >&2; exit 2; }
netlist="$2"
for input in "$netlist" "$SYNTH_STAGES/ladder.txt"; do
    [ -f "$input" ] || { echo "equiv: $input is missing, synthesize again" >&2; exit 1; }
done

# The checker refuses a path through a symbolic link and inputs in its own folder, so the
# job runs in the real folder with every input copied one level below it.
mkdir -p "$1" || exit 1
job="$(cd -P "$1" && pwd)"
rm -rf "$job/inputs" "$job/report.json" "$job/eqcheck.log"
mkdir -p "$job/inputs"
cp "$netlist" "$job/inputs/netlist.v"
cp -r "$SYNTH_STAGES" "$job/inputs/stages"

# reference
reference_options=()
for file in $EQUIV_LIBERTY; do
    reference_options+=(--lib "$file")
done
if [ $scan -eq 1 ]; then
    reference_options+=(--remove-port scan_out)
fi
for define in ${RTL_DEFINES:-}; do
    reference_options+=(-D "$define")
done
if ! gatesyn ref --top "$DESIGN_TOP" "${reference_options[@]}" -o "$job/inputs/reference.v" \
        --findings "$job/inputs/reference.found" $RTL_FILES > "$job/reference.log" 2>&1; then
    tail -20 "$job/reference.log"
    echo "equiv: FAIL, no reference written"
    exit 1
fi

# job file
liberty=$(printf "'%s', " $EQUIV_LIBERTY)
clocks=$(printf "'%s', " $EQUIV_CLOCKS)
sed -e "s|@TOP@|$DESIGN_TOP|" -e "s|@LIBERTY@|${liberty%, }|" -e "s|@CLOCKS@|${clocks%, }|" \
    -e "s|@THREADS@|$EQUIV_THREADS|" -e "s|@BUDGET@|$EQUIV_BUDGET_S|" \
    "$(dirname "$0")/equiv_job.yaml" > "$job/job.yaml"
if [ $scan -eq 1 ]; then
    # Functional mode only: with scan_en low the scan flops take D and the lockup latches
    # reach no output.
    echo "constants: {scan_en: 0}" >> "$job/job.yaml"
fi

# A hung checker must end as a failure too, so it gets five minutes past its own budget.
start=$SECONDS
(cd "$job" && timeout $((EQUIV_BUDGET_S + 300)) eqcheck --config job.yaml) > "$job/run.log" 2>&1
status=$?
grep -h "Verdict:\|Found difference\|suspect:" "$job/run.log" | sed 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] //' | head -8
echo "equiv: $netlist, exit $status after $((SECONDS - start)) s, log in $job/run.log"

# On a damaged netlist the checker must not prove, and must have run. On the layout netlist
# it finds no register relation to build a trace on, so a fault there ends without an answer
# (exit 2), which the proof counts as a failure as well.
if [ $expect_failure -eq 1 ]; then
    case $status in
        0) echo "equiv: FAIL, the damaged netlist was proved equal"; exit 1 ;;
        1) echo "equiv: pass, the damaged netlist was found different"; exit 0 ;;
        2) echo "equiv: pass, the damaged netlist was not proved"; exit 0 ;;
        *) echo "equiv: FAIL, the check did not run on the damaged netlist"; exit 1 ;;
    esac
fi
if [ $status -eq 0 ]; then
    echo "equiv: pass"
    exit 0
fi
tail -5 "$job/run.log"
echo "equiv: FAIL"
exit 1
