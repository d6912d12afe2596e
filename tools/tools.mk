# Tool commands for the Makefile; the only place that names them
SIM ?= poppy sim
VERILATE ?= poppy verilate
SYNTH ?= gatesyn
PNR ?= laypnr
EQUIV ?= eqcheck
THREADS ?= 4
PNR_HOOKS ?= tools/layout_hooks.tcl
