#!/bin/bash
# Clean top-level scenario on the synthesized netlist of both images: netlist_smoke.sh [OUT] [PYTHON]
set -u
out=${1:-build/netlist}
python=${2:-python3}
export TMPDIR=/tmp
mkdir -p "$out"

rtl=$(find rtl -name '*.v' | sort | tr '\n' ' ')
headers=$(find rtl -name '*.vh' | sort | tr '\n' ' ')
includes=$(find rtl -name '*.vh' -printf '-I%h\n' | sort -u | tr '\n' ' ')
bench=$(ls tests/tb/top/*.v | tr '\n' ' ')
bench_headers=$(ls tests/tb/top/*.vh 2>/dev/null | tr '\n' ' ')
cells=$(yosys-config --datdir) || exit 1
cases=$(realpath tests/cases/top)
samples=$("$python" -c "import json; print(json.load(open('$cases/stream.json'))['samples'])") || exit 1

# Nets that the testbench probes would be merged into LUTs, so they are kept.
keep=$("$python" scripts/netlist_wrapper.py --keep-selection --bench $bench $bench_headers) || exit 1

smoke() {
    local name=$1 variant=$2 fifo=$3
    local run=$out/$name
    local parameters="-set VARIANT $variant -set NUSED 32 -set FRAME_LEN 2880 -set NSYM 9 -set WFIFO_DEPTH_LOG2 $fifo"
    rm -rf "$run/sim" "$run/obj" "$run/rtl_sim" "$run/rtl_obj"
    mkdir -p "$run/sim" "$run/rtl_sim"

    # Synthesis as in make synth, at the short-frame parameters. The script
    # stops after reading the cell library so that the probed nets can be marked
    # on the flattened design, then carries on from the coarse step.
    local start=$(date +%s)
    "$python" scripts/stage.py --stamp "$run/netlist.stamp" --inputs $rtl $headers $bench $bench_headers \
        --outputs "$run/netlist.json" "$run/netlist.v" -- \
        yosys -q -l "$run/synth.log" -p "'read_verilog -DSYNTHESIS $includes $rtl; chparam $parameters bte_top; \
            scratchpad -set abc9.script \"+&scorr;&sweep;&dc2;&dch,-f,-r;&ps;&if,{W},{D},{R},-v\"; \
            synth_ecp5 -top bte_top -nowidelut -run :coarse; proc -latches warn; flatten; setattr -set keep 1 $keep; \
            synth_ecp5 -top bte_top -nowidelut -json $run/netlist.json -run coarse:; tee -o $run/synth.stat stat; \
            rename bte_top bte_netlist; write_verilog -noattr $run/netlist.v'" > "$run/synth.out" 2>&1 || return 1
    echo "synthesis $(( $(date +%s) - start )) s" > "$run/times.txt"

    "$python" scripts/netlist_wrapper.py --netlist "$run/netlist.json" --bench $bench $bench_headers \
        --parameter VARIANT=$variant --parameter NUSED=32 --parameter FRAME_LEN=2880 --parameter NSYM=9 \
        --parameter WFIFO_DEPTH_LOG2=$fifo --out "$run/wrapper.v" || return 1

    # The logic cell models come from the Yosys installation, the clock and I/O
    # primitives from tests/sim_models and the block RAM from tests/netlist,
    # because Yosys has DP16KD only as a black box. NO_INCLUDES leaves out the
    # flip-flop and pad wrappers, which the netlist does not use. The C++ is
    # compiled without optimization, which takes minutes instead of most of an
    # hour and runs the scenario in about three.
    start=$(date +%s)
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module tb_top -O2 -j 8 \
        -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -GVARIANT=$variant -GWFIFO_DEPTH_LOG2=$fifo \
        -Mdir "$run/obj" +define+NO_INCLUDES +define+NETLIST_BENCH -I"$cells/ecp5" -Itests/tb/top \
        "$cells/ecp5/common_sim.vh" "$cells/ecp5/ccu2c_sim.vh" "$cells/simcells.v" tests/netlist/DP16KD.v \
        tests/sim_models/*.v "$run/wrapper.v" "$run/netlist.v" \
        $bench > "$run/build.log" 2>&1 || return 1
    echo "verilator build $(( $(date +%s) - start )) s" >> "$run/times.txt"

    # the same scenario on the RTL, for comparison
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module tb_top -O2 -j 4 \
        -GVARIANT=$variant -GWFIFO_DEPTH_LOG2=$fifo -Mdir "$run/rtl_obj" $includes -Itests/tb/top \
        tests/sim_models/*.v $rtl $bench > "$run/rtl_build.log" 2>&1 || return 1
    (cd "$run/rtl_sim" && timeout 1800 ../rtl_obj/Vtb_top +scenario=clean +out=. +stim="$cases" +samples=$samples \
        > sim.log 2>&1)
    timeout 1800 "$python" model/check_top.py "$run/rtl_sim" --stream "$cases" \
        --summary "$run/rtl_sim/summary.json" > "$run/rtl_check.log" 2>&1

    start=$(date +%s)
    (cd "$run/sim" && timeout 7200 ../obj/Vtb_top +scenario=clean +out=. +stim="$cases" +samples=$samples \
        > sim.log 2>&1)
    echo "simulation $(( $(date +%s) - start )) s" >> "$run/times.txt"

    timeout 1800 "$python" model/check_top.py "$run/sim" --stream "$cases" --summary "$run/sim/summary.json" \
        > "$run/check.log" 2>&1
    grep -q "^TB DONE errors 0 " "$run/sim/sim.log" && grep -q "^CHECK PASS" "$run/check.log"
}

smoke p2p 0 9 &
p2p=$!
smoke hub 1 4 &
hub=$!

status=0
for name in p2p hub; do
    wait ${!name} && result=PASS || result=FAIL
    [ $result = PASS ] || status=1
    echo "$name: $result, $(paste -sd, "$out/$name/times.txt" 2>/dev/null | sed 's/,/, /g')"
    echo "  netlist: $(grep -h "^TB DONE\|^CHECK" "$out/$name/sim/sim.log" "$out/$name/check.log" 2>/dev/null | paste -sd';')"
    echo "  RTL: $(grep -h "^TB DONE\|^CHECK" "$out/$name/rtl_sim/sim.log" "$out/$name/rtl_check.log" 2>/dev/null | paste -sd';')"
    echo "  ABC assertions in the synthesis log: $(grep -c "Abc_LitIsCompl" "$out/$name/synth.log" 2>/dev/null)"

    # Logs of the netlist run against the RTL run, line by line. Events at
    # time 0 are left out, because RTL registers start at zero before the
    # power-up reset and netlist flip-flops at their reset value.
    for log in samples events link beamformer sdram; do
        if [ ! -f "$out/$name/sim/$log.log" ] || [ ! -f "$out/$name/rtl_sim/$log.log" ]; then
            echo "  $log.log: missing in the netlist or the RTL run"
            status=1
            continue
        fi
        first=$(cmp <(grep -v "^[A-Z] 0 " "$out/$name/sim/$log.log") \
                    <(grep -v "^[A-Z] 0 " "$out/$name/rtl_sim/$log.log") 2>&1 | grep -o "line [0-9]*\|EOF.*")
        if [ -n "$first" ]; then
            echo "  $log.log: netlist differs from RTL at $first"
            status=1
        else
            echo "  $log.log: same as RTL"
        fi
    done
done
[ $status -eq 0 ] && echo "NETLIST SMOKE PASS" || echo "NETLIST SMOKE FAIL"
exit $status
