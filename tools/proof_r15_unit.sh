#!/usr/bin/env bash
# Proof of one unit against release 1.3

# One netlist of the unit, synthesized from release 1.4's RTL with its clock
# gates rewritten as enables, is proved equal to release 1.4's RTL with each
# gate taken as its enable, and to release 1.3's RTL. Make passes the sources
# in R13_FILES, R14_FILES and R14E_FILES, and the libraries in R15_LIBS.
set -uo pipefail
unit=$1
work=$2
threads=$3
tools=$(dirname "$0")
scripts=$tools/../scripts

# Unit settings
# The release 1.4 leg takes free registers, because under paired ones the
# checker counts each clock gate as a register without a partner. Synthesis
# builds registers that reset to 1 complemented, so the release 1.3 leg lets a
# register hold its partner's complement, which needs plain resets. The notch
# bank has no such register, and there that setting cost the search its whole
# budget. The detector's golden reads past the end of a one-entry array, an x
# that the checker takes as any value only with free registers. The crossing's
# complemented registers sit behind its own synchronized reset, which is not
# plain.
notches=1
boxes=-
clocks="'clk'"
budget=60
keys_r14=$'registers: free\nclock_gates: as_enables'
keys_r13=$'registers: paired\npolarity: either\ncontrols: plain\nconstants: {test_enable: 0}'
case $unit in
    regenerator)
        budget=240
        ;;
    notch_bank)
        budget=180
        keys_r13=$'registers: paired\nconstants: {test_enable: 0}'
        ;;
    detector)
        budget=120
        keys_r14+=$'\ngolden_x: dont_care'
        keys_r13=$'registers: free\ngolden_x: dont_care\nconstants: {test_enable: 0}'
        ;;
    cdc)
        clocks="'core_clk', 'fab_clk'"
        keys_r14+=$'\ncontrol_rule: off'
        keys_r13=$'registers: free\ncontrol_rule: off\nconstants: {test_enable: 0}'
        ;;
    cir_accum | sram_sp512x64 | sram_tp256x32 | sram_tp512x32)
        notches=-
        ;;
    regs)
        ;;
    nbis)
        notches=-
        boxes=notch_bank,detector,cir_accum,regenerator,regs,cdc,sram_sp512x64,sram_tp256x32,sram_tp512x32
        clocks="'core_clk', 'fab_clk'"
        keys_r14=$'registers: paired\ncontrol_rule: off'
        keys_r13=$'registers: paired\ncontrol_rule: off\nconstants: {scan_en: 0}'
        ;;
    *)
        echo "proof_r15_unit: no settings for unit $unit"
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

# Write both references and the netlist of the rewritten RTL
echo "== $unit: references and netlist, from $(date -u +%H:%M:%S)"
gatesyn "$tools/proof_r15_unit.tcl" reference "$work/in/r13" "$threads" "$unit" $notches $boxes $R13_FILES \
    > "$work/r13.ref.log" 2>&1 || give_up "reference-1.3"
gatesyn "$tools/proof_r15_unit.tcl" reference "$work/in/r14" "$threads" "$unit" $notches $boxes $R14_FILES \
    > "$work/r14.ref.log" 2>&1 || give_up "reference-1.4"
gatesyn "$tools/proof_r15_unit.tcl" synthesis "$work/in/net" "$threads" "$unit" $notches $boxes $R14E_FILES \
    > "$work/net.synth.log" 2>&1 || give_up "synthesis"
grep -h '^x ' "$work"/in/r1[34]/ref.findings | sed "s/^/$unit: golden finding: /"

# Give release 1.3's unit the test enable, and the netlist release 1.3's names
if [ "$unit" = nbis ]; then
    python3 "$scripts/strip_box_pin.py" --boxes "$work/in/r13/ref.v.boxes" --pin test_enable --net scan_en \
        --expect 14 "$work/in/net/net.v" "$work/in/net/net13.v" > "$work/pins.log" || give_up "box-pins"
    tail -n 1 "$work/pins.log"
else
    mv "$work/in/r13/ref.v" "$work/in/r13/unit.v"
    python3 "$scripts/add_input.py" --name test_enable "$work/in/r13/unit.v" "$work/in/r13/ref.v" || give_up "test-enable"
    # Release 1.4 packs the regenerator's five slots into one word, so its
    # slot[k] pairs with slot[k / 32][k % 32] of release 1.3.
    if [ "$unit" = regenerator ]; then
        python3 "$scripts/pair_registers.py" --packed slot:32 --expect 160 \
            "$work/in/net/net.v" "$work/in/net/net13.v" || give_up "slot-pairing"
    else
        cp "$work/in/net/net.v" "$work/in/net/net13.v"
    fi
fi

# Write the jobs from their templates
for leg in r14 r13; do
    name=keys_$leg
    keys=${!name}
    sed -e "s|@TOP@|$unit|; s|@LIBS@|$R15_LIBS|; s|@CLOCKS@|$clocks|; s|@THREADS@|$threads|" \
        -e "s|@BUDGET@|$budget|; s|@KEYS@|${keys//$'\n'/\\n}|" "$tools/eqcheck_r15_$leg.yaml" > "$work/job_$leg.yaml"
done

# Prove the netlist against each release
cd "$work" || give_up "folder"
declare -A code seconds
for leg in r14 r13; do
    echo "== $unit: against release ${leg:1:1}.${leg:2:1}'s RTL, budget ${budget} s, from $(date -u +%H:%M:%S)"
    leg_start=$(date +%s)
    eqcheck --config "job_$leg.yaml" > "$leg.log" 2>&1
    code[$leg]=$?
    seconds[$leg]=$(( $(date +%s) - leg_start ))
    grep -h 'Verdict' "$leg.log" | sed 's/^\[[^]]*\] \[info\] \[eqcheck\] /    /' | cut -c1-240
    grep -h 'not decided\|points that differ' "$leg.log" | sed 's/^\[[^]]*\] \[info\] \[eqcheck\] diagnosis: /    /' | cut -c1-400
done

# Judge the unit by both legs
if [ "${code[r14]}" = 0 ] && [ "${code[r13]}" = 0 ]; then
    verdict=EQUIVALENT
elif [ "${code[r14]}" = 1 ] || [ "${code[r13]}" = 1 ]; then
    verdict=NOT-EQUIVALENT
elif [ "${code[r14]}" = 2 ] || [ "${code[r13]}" = 2 ]; then
    verdict=UNDECIDED
else
    verdict=ERROR
fi
echo "$unit $verdict r14=${code[r14]}/${seconds[r14]}s r13=${code[r13]}/${seconds[r13]}s $(( $(date +%s) - start ))s" | tee verdict
