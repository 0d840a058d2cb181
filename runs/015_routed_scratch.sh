#!/bin/bash
# Diagnostic: the routed top with its two router violations left, through
# the finish, timing, image and ECO-pin stages, outside the flow's folder
cd "$(dirname "$0")/.."
S=build/scratch/routed015
E="env DESIGN=qinling_sxr FLOW_OUT=$S FLOW_SETTINGS=flow/qinling_sxr.tcl"
flow/run_stage.sh $S final $E THREADS=12 openroad -no_init -no_splash -exit flow/scripts/finish.tcl || exit 1
flow/run_stage.sh $S final_timing_func $E THREADS=4 MODE=func openroad -no_init -no_splash -exit flow/scripts/final_timing.tcl &
flow/run_stage.sh $S final_timing_shift $E THREADS=4 MODE=shift openroad -no_init -no_splash -exit flow/scripts/final_timing.tcl &
flow/run_stage.sh $S eco_pin_timing $E THREADS=4 openroad -no_init -no_splash -exit flow/scripts/eco_pin_timing.tcl &
wait
flow/run_stage.sh $S final_image $E THREADS=4 QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/scripts/final_image.tcl
