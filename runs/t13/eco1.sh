#!/bin/bash
# trial t13: the eco1 stage of main on r12's release 1.0 final database
set -u
cd /work/t13
export ORFS_VARS=/var/cache/uwb_acq/t13/vars.tcl FLOW_SDC=flow/func_flow.sdc FLOW_THREADS=8 FLOW_PLACEMENT=
export ECO1_SYNTH=build/eco1/flow/synth/1_synth.v ECO1_START_DIGEST=eco/start_digest.txt
mkdir -p /var/cache/uwb_acq/t13/start
cp /var/cache/uwb_acq/r12_build/flow/final/6_final.odb /var/cache/uwb_acq/r12_build/flow/final/6_final.spef /var/cache/uwb_acq/t13/start/
taskset -c ${T13_CORES:-8-14} flow/run_stage.sh eco1 /var/cache/uwb_acq/t13/start/6_final.odb /var/cache/uwb_acq/t13/eco1/7_1_eco1.odb
echo "eco1 exit $?"
