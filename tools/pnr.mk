# Place and route

PNR_EXE ?= laypnr
PNR_THREADS ?= 4
PNR = $(PNR_EXE) -no_init -no_splash -threads $(PNR_THREADS) -exit

# Settings of the tool's own, which every stage sources after loading
export FLOW_TOOL_HOOKS := tools/pnr_hooks.tcl
