#!/usr/bin/env bash
# Proof of one unit against release 1.4

# A netlist of the unit, synthesized from release 2.0's RTL, is proved equal
# to release 2.0's RTL and to release 1.4's RTL. Make passes the sources in
# R14_FILES and R20_FILES, the residue's delay wrapper in R20_WRAPPER and the
# libraries in R20_LIBS.
set -uo pipefail
unit=$1
work=$2
threads=$3
tools=$(cd "$(dirname "$0")" && pwd -P)

# Unit settings
# Both releases keep their clock gates as cells, so registers are free and
# compared from the first cycle. The lane product holds other registers in
# release 2.0, and the residue takes its phasors a cycle early, so those two
# are compared only from a reset. Release 1.4's residue is fed through the
# wrapper that delays the phasors as release 1.4's channel does. The residue
# holds test_enable at 0, because release 1.4's lane steps in every cycle
# while its gate is held open, and release 2.0 picks the early phasor by the
# gate's enable.
notches=1
boxes=-
clocks="'clk'"
budget=120
golden_top=$unit
r14_extra=
keys=$'mode: strict\nregisters: free'
case $unit in
    regenerator)
        budget=240
        ;;
    detector)
        keys+=$'\ngolden_x: dont_care'
        ;;
    cdc)
        clocks="'core_clk', 'fab_clk'"
        keys+=$'\ncontrol_rule: off'
        ;;
    regs)
        ;;
    sample_in | cir_accum | sram_sp512x64 | sram_tp256x32 | sram_tp512x32)
        notches=-
        ;;
    nbis)
        notches=-
        boxes=notch_bank,detector,cir_accum,regenerator,regs,cdc,sram_sp512x64,sram_tp256x32,sram_tp512x32
        clocks="'core_clk', 'fab_clk'"
        keys=$'mode: strict\nregisters: paired\ncontrol_rule: off'
        ;;
    lane_product)
        notches=-
        keys=$'mode: reset\nregisters: free\nreset: {rst_n: 0}\nreset_cycles: 1'
        ;;
    notch_residue)
        notches=-
        budget=240
        golden_top=notch_residue_r14
        r14_extra=$R20_WRAPPER
        keys=$'mode: reset\nregisters: free\nreset: {rst_n: 0}\nreset_cycles: 1\nconstants: {test_enable: 0}'
        ;;
    *)
        echo "proof_r20_unit: no settings for unit $unit"
        exit 1
        ;;
esac

# The checker refuses linked paths, so the unit works in the real folder.
rm -rf "$work" && mkdir -p "$work/in"
work=$(cd "$work" && pwd -P)
start=$(date +%s)

# Stop with a verdict line that says why
give_up() {
    echo "$unit ERROR $1 $(( $(date +%s) - start ))s" | tee "$work/verdict"
    exit 0
}
trap '[ -s "$work/verdict" ] || give_up script' EXIT

# Write both references and the netlist of release 2.0
echo "== $unit: references and netlist, from $(date -u +%H:%M:%S)"
gatesyn "$tools/proof_r15_unit.tcl" reference "$work/in/r14" "$threads" "$golden_top" $notches $boxes \
    $R14_FILES $r14_extra > "$work/r14.ref.log" 2>&1 || give_up "reference-1.4"
gatesyn "$tools/proof_r15_unit.tcl" reference "$work/in/r20" "$threads" "$unit" $notches $boxes $R20_FILES \
    > "$work/r20.ref.log" 2>&1 || give_up "reference-2.0"
gatesyn "$tools/proof_r15_unit.tcl" synthesis "$work/in/net" "$threads" "$unit" $notches $boxes $R20_FILES \
    > "$work/net.synth.log" 2>&1 || give_up "synthesis"
grep -h '^x ' "$work"/in/r14/ref.findings "$work"/in/r20/ref.findings | sed "s/^/$unit: golden finding: /"

# Write the jobs from the template
for leg in r14 r20; do
    top=$unit
    [ $leg = r14 ] && top=$golden_top
    sed -e "s|@LEG@|$leg|g; s|@GOLDEN_TOP@|$top|; s|@TOP@|$unit|; s|@LIBS@|$R20_LIBS|; s|@CLOCKS@|$clocks|" \
        -e "s|@THREADS@|$threads|; s|@BUDGET@|$budget|; s|@KEYS@|${keys//$'\n'/\\n}|" \
        "$tools/eqcheck_r20.yaml" > "$work/job_$leg.yaml"
done

# Prove the netlist against each release
cd "$work" || give_up "folder"
declare -A code seconds
for leg in r20 r14; do
    echo "== $unit: against release ${leg:1:1}.${leg:2:1}'s RTL, budget ${budget} s, from $(date -u +%H:%M:%S)"
    leg_start=$(date +%s)
    eqcheck --config "job_$leg.yaml" > "$leg.log" 2>&1
    code[$leg]=$?
    seconds[$leg]=$(( $(date +%s) - leg_start ))
    grep -h 'Verdict' "$leg.log" | sed 's/^\[[^]]*\] \[info\] \[eqcheck\] /    /' | cut -c1-240
    grep -h 'not decided\|points that differ' "$leg.log" | sed 's/^\[[^]]*\] \[info\] \[eqcheck\] diagnosis: /    /' | cut -c1-400
done

# Judge the unit by both legs
if [ "${code[r14]}" = 0 ] && [ "${code[r20]}" = 0 ]; then
    verdict=EQUIVALENT
elif [ "${code[r14]}" = 1 ] || [ "${code[r20]}" = 1 ]; then
    verdict=NOT-EQUIVALENT
elif [ "${code[r14]}" = 2 ] || [ "${code[r20]}" = 2 ]; then
    verdict=UNDECIDED
else
    verdict=ERROR
fi
echo "$unit $verdict r14=${code[r14]}/${seconds[r14]}s r20=${code[r20]}/${seconds[r20]}s $(( $(date +%s) - start ))s" | tee verdict
