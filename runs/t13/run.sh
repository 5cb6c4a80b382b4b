#!/bin/bash
# trial t13 attempt: run.sh NAME INPUT_ODB  (T13_OPEN, T13_END_ITER from the caller)
set -u
cd /work/t13
export ORFS_VARS=/var/cache/uwb_acq/t13/vars.tcl FLOW_SDC=flow/func_flow.sdc FLOW_THREADS=8 FLOW_PLACEMENT=
out=/var/cache/uwb_acq/t13/$1
mkdir -p $out
start=$(date +%s)
taskset -c ${T13_CORES:-0-7} flow/run_stage.sh t13_route $2 $out/7_2_eco1_route.odb
echo "attempt $1 exit $? after $(( $(date +%s) - start )) s"
grep -h "DRT-1231" $out/t13_route.log | head
