#!/bin/bash
set -euo pipefail

out=$1
shift
rtl=("$@")

for file in rtl/sie_pkg.sv rtl/sie_clock_gate.sv rtl/sie_sram_2p.sv rtl/sie_mbist_compare.sv rtl/sie_stager_lane.sv \
            rtl/sie_input.sv rtl/sie_spill_arbiter.sv rtl/sie_pass_controller.sv rtl/sie_ahb_slave.sv \
            rtl/sie_mbist.sv rtl/sie_registers.sv rtl/sie_sync.sv rtl/sie_reset_sync.sv \
            sim/ICGx1_ASAP7_75t_L.sv sim/fakeregfile_128x64.sv \
            tests/mutants/stager_lane_miter.sv tests/mutants/regfile_shared.sv tests/mutants/take_check.sv \
            tests/mutants/update_select_check.sv tests/mutants/side_end_check.sv tests/mutants/job_contract.sv \
            tests/mutants/bridge_hold_check.sv tests/mutants/bridge_hold_clocks.v; do
    test -f "$file" || { echo "missing: $file"; exit 1; }
done
for command in sby yosys yosys-smtbmc yices-smt2 yosys-abc; do
    command -v $command > /dev/null || { echo "missing: $command"; exit 1; }
done

mkdir -p "$out"
out=$(realpath "$out")
root=$(pwd)
summary=$out/summary.txt
: > "$summary"
{ yosys -V; echo "sby $(sby --version 2>&1 | head -n 1)"; } >> "$summary"

# Each mutant is written at run time from the committed RTL by one sed, and
# the script stops if that changes any other number of lines than expected.
# source, mutant file, lines expected to change, sed arguments
mutate() {
    local source=$1 target=$2 expected=$3
    shift 3
    mkdir -p "$(dirname "$target")"
    sed "$@" "$source" > "$target"
    local changed
    changed=$(diff "$source" "$target" | grep -c '^>' || true)
    if [ "$changed" != "$expected" ]; then
        echo "the mutation changed $changed lines of $source, not $expected"
        exit 1
    fi
}

lane_name='s/^module sie_stager_lane$/module sie_stager_lane_mutant/'

# The partition term of one address slot's clock gate enable held at a value
# (sign-off mutants 93 of the first draw and 105 of the second).
# folder, partition, slot, value
mutate_slot() {
    mutate rtl/sie_stager_lane.sv "$1/sie_stager_lane_mutant.sv" 2 -e "$lane_name" \
        -e "/staged_count\[p\] == 2'(k)/s/(partition == PART_BITS'(p))/((p == $2 \&\& k == $3) ? 1'b$4 : (partition == PART_BITS'(p)))/"
}

# One queue entry's clock gate on the inverted clock (mutant 27 of the first
# draw), or its enable held at 1, which writes the entry while it is queued.
# folder, entry, change
mutate_entry() {
    local change
    case $3 in
        inverted) change="s/\.clk         (\([a-z_]*\)),/.clk         ((t == $2) ? ~\1 : \1),/" ;;
        enabled) change="s/\.enable      (\(.*\)),/.enable      ((t == $2) ? 1'b1 : (\1)),/" ;;
    esac
    mutate rtl/sie_stager_lane.sv "$1/sie_stager_lane_mutant.sv" 2 -e "$lane_name" \
        -e "/for (genvar t = 0; t < GROUP_QUEUE_DEPTH; t++)/,/\.gated_clk/$change"
}

# job name, mode, depth, engine, top, read options, files. A plain Verilog
# wrapper read after them, with wrapper_options, may be named in wrapper, and
# becomes the top.
write_job() {
    local name=$1 mode=$2 depth=$3 engine=$4 top=$5 options=$6
    shift 6
    local names=() file
    for file in "$@"; do
        names+=("$(basename "$file")")
    done
    {
        printf '[options]\nmode %s\ndepth %s\nmulticlock on\n\n' "$mode" "$depth"
        printf '[engines]\n%s\n\n' "$engine"
        printf '[script]\nread_slang %s --top %s %s\n' "$options" "$top" "${names[*]}"
        if [ -n "${wrapper:-}" ]; then
            printf 'read_verilog -formal %s %s\n' "${wrapper_options:-}" "$(basename "$wrapper")"
            printf 'prep -top %s\nflatten\nsetundef -undriven -anyseq\n' "$(basename "$wrapper" .v)"
        else
            printf 'prep -top %s\n' "$top"
        fi
        printf 'memory_map\nopt_clean\n\n'
        printf '[files]\n'
        printf '%s\n' "$@" ${wrapper:-}
    } > "$out/$name.sby"
}

# Jobs run side by side, at most PROOF_JOBS at once (4 unless set), each
# solver on one thread, and are judged in order once all have ended.
# job name, expected status, what it shows
jobs_max=${PROOF_JOBS:-4}
job_names=()
declare -A job_expected job_claim

run_job() {
    local name=$1
    job_names+=("$name")
    job_expected[$name]=$2
    job_claim[$name]=$3
    rm -rf "${out:?}/$name"
    while [ "$(jobs -rp | wc -l)" -ge "$jobs_max" ]; do
        wait -n || true
    done
    (cd "$out" && sby -f "$name.sby") > "$out/$name.log" 2>&1 &
}

judge_jobs() {
    wait || true
    local name status
    for name in "${job_names[@]}"; do
        status=$(sed -n 's/.*DONE (\([A-Z]*\), rc=[0-9]*).*/\1/p' "$out/$name.log" | tail -n 1)
        echo "$name: ${status:-NONE} (expected ${job_expected[$name]}): ${job_claim[$name]}" | tee -a "$summary"
        grep -E 'summary: (engine|successful|counterexample|  failed|  reached|  unreached|Elapsed clock)' "$out/$name.log" \
            | sed 's/^SBY *[0-9:]* \[[a-z_0-9]*\] /    /' >> "$summary" || true
        [ "$status" = "${job_expected[$name]}" ] || failed=1
    done
}

lane_files() {
    echo "$root/rtl/sie_pkg.sv $root/sim/ICGx1_ASAP7_75t_L.sv $root/rtl/sie_clock_gate.sv $root/tests/mutants/regfile_shared.sv"
    echo "$root/rtl/sie_sram_2p.sv $root/rtl/sie_mbist_compare.sv $root/rtl/sie_stager_lane.sv $1/sie_stager_lane_mutant.sv"
    [ -z "${2:-}" ] || echo "$root/rtl/sie_spill_arbiter.sv"
    echo "$root/tests/mutants/stager_lane_miter.sv"
}

failed=0

# stager lane: address slots
mutate_slot "$out/slot_14_0" 14 0 1
mutate_slot "$out/slot_31_2" 31 2 1
mutate_slot "$out/slot_31_0_zero" 31 0 0

write_job slot_14_0_prove prove 4 "smtbmc yices" stager_lane_miter "-D MUTANT_PARTITION=14 -D MUTANT_SLOT=0" $(lane_files "$out/slot_14_0")
write_job slot_31_2_prove prove 4 "smtbmc yices" stager_lane_miter "-D MUTANT_PARTITION=31 -D MUTANT_SLOT=2" $(lane_files "$out/slot_31_2")
write_job slot_31_2_cover cover 40 "smtbmc yices" stager_lane_miter "-D MUTANT_PARTITION=31 -D MUTANT_SLOT=2" $(lane_files "$out/slot_31_2")
write_job slot_zero_ports bmc 40 "smtbmc yices" stager_lane_miter "-D MUTANT_PARTITION=31 -D MUTANT_SLOT=0 -D PORTS_ONLY" $(lane_files "$out/slot_31_0_zero")

run_job slot_14_0_prove PASS "slot 0 of partition 14 stuck at 1 is equivalent at the lane's ports after reset, by induction"
run_job slot_31_2_prove PASS "slot 2 of partition 31 stuck at 1 is equivalent at the lane's ports after reset, by induction"
run_job slot_31_2_cover PASS "the miter reaches a group leaving while the next is read"
run_job slot_zero_ports FAIL "slot 0 of partition 31 stuck at 0 differs at the ports or the register file's pins"

# stager lane: queue entry clock
mutate_entry "$out/entry_10" 10 inverted
mutate_entry "$out/entry_0_enabled" 0 enabled

write_job entry_10_prove prove 3 "smtbmc yices" stager_lane_miter "-D MUTANT_ENTRY=10" $(lane_files "$out/entry_10" arbiter)
write_job entry_10_cover cover 40 "smtbmc yices" stager_lane_miter "-D MUTANT_ENTRY=10" $(lane_files "$out/entry_10" arbiter)
write_job entry_enabled_ports bmc 40 "smtbmc yices" stager_lane_miter "-D MUTANT_ENTRY=0 -D PORTS_ONLY" $(lane_files "$out/entry_0_enabled" arbiter)

run_job entry_10_prove PASS "entry 10 clocked on the inverted clock is equivalent at the spill arbiter's ports, by induction"
run_job entry_10_cover PASS "that miter reaches a group leaving while the next is read"
run_job entry_enabled_ports FAIL "entry 0 written while queued differs at the spill arbiter's ports"

# The miter gates each take with the lane's own ready. At the top every lane
# must see that, in every state, and the check must fail without the gating.
take_check() {
    local name=$1 input=$2 expected=$3
    local files=()
    for file in "${rtl[@]}"; do
        if [ "$file" = rtl/sie_input.sv ]; then
            files+=("$input")
        else
            files+=("$root/$file")
        fi
    done
    local status=FAIL
    if yosys -q -l "$out/$name.log" -p "read_slang --ignore-assertions --top take_check ${files[*]} \
            $root/sim/ICGx1_ASAP7_75t_L.sv $root/sim/fakeregfile_128x64.sv $root/tests/mutants/take_check.sv; \
            prep -top take_check; flatten; memory_map; clk2fflogic; opt_clean; \
            sat -seq 1 -prove ready_when_taken 4'b1111 -verify" > /dev/null 2>&1; then
        status=PASS
    fi
    grep -q 'SAT proof finished' "$out/$name.log" \
        || { echo "$name: the check did not run, see $out/$name.log" | tee -a "$summary"; return 1; }
    echo "$name: $status (expected $expected)" | tee -a "$summary"
    [ "$status" = "$expected" ]
}

sed 's/assign stager_take = partition_pass & hash_stage_valid & stager_ready;/assign stager_take = partition_pass \& hash_stage_valid;/' \
    rtl/sie_input.sv > "$out/sie_input_ungated.sv"
cmp -s rtl/sie_input.sv "$out/sie_input_ungated.sv" && { echo "the take in rtl/sie_input.sv was not found"; exit 1; }

take_check take_ready "$root/rtl/sie_input.sv" PASS || failed=1
take_check take_ready_ungated "$out/sie_input_ungated.sv" FAIL || failed=1

# pass controller: the update select loaded in every cycle (mutant 107 of
# the first draw), beside the controller's own
select_files="$root/rtl/sie_pkg.sv $root/sim/ICGx1_ASAP7_75t_L.sv $root/rtl/sie_clock_gate.sv
              $root/rtl/sie_pass_controller.sv $root/tests/mutants/update_select_check.sv"

write_job select_prove prove 2 "smtbmc yices" update_select_check "" $select_files
write_job select_cover cover 30 "smtbmc yices" update_select_check "" $select_files
write_job select_uncounted_bmc bmc 30 "smtbmc yices" update_select_check "-D SELECT_UNCOUNTED" $select_files

run_job select_prove PASS "the select loaded in every cycle agrees wherever the controller reads it, by induction"
run_job select_cover PASS "the selects differ, and the check reaches the scan of the bank"
run_job select_uncounted_bmc FAIL "a select not loaded for a count update disagrees"

# spill arbiter: side end flag set by the inverted term (mutant 12 of the
# second draw), against the pass controller's contract. The dispatcher is
# read without its queue bound assertion, whose form the reader does not take.
mkdir -p "$out/side_end"
mutate rtl/sie_dispatch.sv "$out/side_end/sie_dispatch.sv" 0 -e '/queue_bound : assert property/d'
removed=$(diff rtl/sie_dispatch.sv "$out/side_end/sie_dispatch.sv" | grep -c '^<' || true)
[ "$removed" = 1 ] || { echo "removed $removed lines of rtl/sie_dispatch.sv, not 1"; exit 1; }

base_files="$root/rtl/sie_pkg.sv $root/sim/ICGx1_ASAP7_75t_L.sv $root/rtl/sie_clock_gate.sv"
side_files="$base_files $root/rtl/sie_input.sv $out/side_end/sie_dispatch.sv $root/rtl/sie_result_packer.sv
            $root/rtl/sie_spill_arbiter.sv $root/tests/mutants/job_contract.sv $root/tests/mutants/side_end_check.sv"

write_job job_contract_prove prove 3 "smtbmc yices" job_contract "" $base_files $root/rtl/sie_pass_controller.sv \
    $root/tests/mutants/job_contract.sv
write_job job_contract_cover cover 30 "smtbmc yices" job_contract "" $base_files $root/rtl/sie_pass_controller.sv \
    $root/tests/mutants/job_contract.sv
write_job job_contract_set bmc 200 "abc bmc3" job_contract "-D CONTRACT_ONLY -D SET_PASS_END" $base_files \
    $root/rtl/sie_pass_controller.sv $root/tests/mutants/job_contract.sv
write_job side_end_prove prove 20 "abc pdr" side_end_check "" $side_files
write_job side_end_cover cover 40 "smtbmc yices" side_end_check "" $side_files
write_job side_end_zero_ports bmc 40 "smtbmc yices" side_end_check "-D SIDE_END_STUCK_0" $side_files

run_job job_contract_prove PASS "the pass controller keeps the job contract, by induction"
run_job job_contract_cover PASS "the controller ends a partition pass"
run_job job_contract_set FAIL "the controller ends a set pass, after the scan of the bank"
run_job side_end_prove PASS "the inverted side end term is equivalent at the arbiter's ports, by PDR"
run_job side_end_cover PASS "the check reaches both end markers"
run_job side_end_zero_ports FAIL "the term stuck at 0 differs at the arbiter's ports"

# AHB slave: the holding registers' clock gate enable without its reset term
# (mutant 6 of the second draw), or enabled in every cycle
# folder, change
mutate_hold() {
    local change
    case $2 in
        raise) change="s/\.enable      (raise \& ~ahb_reset),/.enable      (raise),/" ;;
        always) change="s/\.enable      (raise \& ~ahb_reset),/.enable      (1'b1),/" ;;
    esac
    mutate rtl/sie_ahb_slave.sv "$1/sie_ahb_slave_mutant.sv" 2 \
        -e 's/^module sie_ahb_slave ($/module sie_ahb_slave_mutant (/' -e "$change"
}

mutate_hold "$out/hold_raise" raise
mutate_hold "$out/hold_always" always

bridge_files() {
    echo "$base_files $root/rtl/sie_sync.sv $root/rtl/sie_reset_sync.sv $root/rtl/sie_ahb_slave.sv"
    echo "$1/sie_ahb_slave_mutant.sv $root/rtl/sie_mbist.sv $root/rtl/sie_registers.sv $root/tests/mutants/bridge_hold_check.sv"
}

# Three steps, each on the same check. With steady clocks, the minimum
# hresetn gives at least 6 clk_core edges in each span of the slave's reset.
# On free clocks with that span, the core holds no request that it could
# still take when a raise meets the slave's reset. With that too, the two
# slaves agree at their ports and wherever the core takes the holding
# registers. Each assumption is seen to matter once.
wrapper=$root/tests/mutants/bridge_hold_clocks.v
write_job hold_span_prove prove 20 "abc pdr" bridge_hold_check "-D SPAN_ONLY" $(bridge_files "$out/hold_raise")
wrapper_options="-D CLK_SLOW"
write_job hold_span_clk_prove prove 20 "abc pdr" bridge_hold_check "-D SPAN_ONLY" $(bridge_files "$out/hold_raise")
wrapper_options="-D HCLK_SLOW"
write_job hold_span_hclk_prove prove 20 "abc pdr" bridge_hold_check "-D SPAN_ONLY" $(bridge_files "$out/hold_raise")
wrapper_options=
write_job hold_span_short prove 20 "abc pdr" bridge_hold_check "-D SPAN_ONLY -D RESET_MIN=4" $(bridge_files "$out/hold_raise")
wrapper=
write_job hold_clear_prove prove 20 "abc pdr" bridge_hold_check "-D CORE_CLEAR_ONLY" $(bridge_files "$out/hold_raise")
write_job hold_clear_short prove 20 "abc pdr" bridge_hold_check "-D CORE_CLEAR_ONLY -D SPAN_MIN=4" $(bridge_files "$out/hold_raise")
write_job hold_prove prove 20 "abc pdr" bridge_hold_check "" $(bridge_files "$out/hold_raise")
write_job hold_cover cover 60 "smtbmc yices" bridge_hold_check "" $(bridge_files "$out/hold_raise")
write_job hold_always_bmc bmc 60 "smtbmc yices" bridge_hold_check "" $(bridge_files "$out/hold_always")

run_job hold_span_prove PASS "half periods of 1 to 4 steps and the minimum hresetn give 6 clk_core edges in each span of the slave's reset, by PDR"
run_job hold_span_clk_prove PASS "the same with clk_core 1 to 8 times as slow as hclk"
run_job hold_span_hclk_prove PASS "the same with hclk 1 to 8 times as slow as clk_core"
run_job hold_span_short FAIL "an hresetn of 4 cycles does not"
run_job hold_clear_prove PASS "with that span, the core holds no request that it could take when a raise meets the reset, by PDR"
run_job hold_clear_short FAIL "a span of 4 edges does not ensure it"
run_job hold_prove PASS "with both, the holding registers loaded on the raise alone are alike wherever the core takes them, by PDR"
run_job hold_cover PASS "the check ends an access, and reaches a load of the mutant's holding registers alone"
run_job hold_always_bmc FAIL "holding registers loaded in every cycle differ where the core takes them"

judge_jobs

if [ $failed != 0 ]; then
    echo "mutant proof: FAIL, see $summary"
    exit 1
fi
echo "mutant proof: PASS"
