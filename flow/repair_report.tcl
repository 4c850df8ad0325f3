# Repair summary

set report_stage place_repair
source $::env(TRIGLAV_FLOW)/place_report.tcl
