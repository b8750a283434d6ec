#!/usr/bin/env bash
# Timing sessions of the integration ECO, one corner and mode each, side by side
# Usage: timing_sessions.sh TASK SWAPS CORNER:MODE...
# INT_SCRIPT names another session script (by default flow/integration_timing.tcl), such as the
# slew repair on the routed database.
set -u
task=$1
swaps=$2
shift 2
kit=$FLOW_HOME/platforms/asap7/lib/NLDM

# OpenSTA passes no clock edge through an ICG whose enable is held by case analysis, as scan_en is
# in shift, while sign-off times those registers. A run-time copy of the register libraries
# without the clock gates' when conditions times them too.
libcopy=$INT_WORK/liberty
mkdir -p $libcopy
for lib in $kit/asap7sc7p5t_SEQ_*_nldm_*.lib; do
    copy=$libcopy/$(basename $lib)
    [ -s $copy ] || sed '/when : "(ENA) + (!ENA \* SE)";/d' $lib > $copy || exit 1
done

pids=()
for spec in "$@"; do
    corner=${spec%%:*}
    mode=${spec#*:}
    libs=""
    for vt in RVT LVT SLVT; do
        for kind in AO INVBUF OA SEQ SIMPLE; do
            folder=$kit
            [ $kind = SEQ ] && folder=$libcopy
            lib=$(ls $folder/asap7sc7p5t_${kind}_${vt}_${corner}_*.lib* 2>/dev/null | head -1)
            [ -n "$lib" ] || { echo "timing_sessions: no $kind $vt library at $corner"; exit 1; }
            libs="$libs $lib"
        done
    done
    for name in fakeram7_64x256 fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64; do
        libs="$libs $PWD/build/macro_liberty/$name.lib"
    done
    out=$INT_WORK/${task}_${corner}_${mode}
    INT_LIBS="$libs" INT_SPEF=$INT_SPEF/$corner.spef INT_SDC=constraints/$mode.sdc INT_TASK=$task \
        INT_OUT=$out.txt INT_SWAPS=$INT_WORK/$swaps \
        taskset -c $FLOW_CPUS openroad -no_splash -no_init -threads $INT_THREADS -exit ${INT_SCRIPT:-flow/integration_timing.tcl} \
        > $out.log 2>&1 &
    pids+=($!)
done

status=0
for pid in "${pids[@]}"; do
    wait $pid || status=1
done
[ $status = 0 ] || echo "timing_sessions: a $task session failed, see $INT_WORK/${task}_*.log"
exit $status
