# Place and route

PNR_EXE ?= laypnr
PNR_THREADS ?= 4
PNR = $(PNR_EXE) -no_init -no_splash -threads $(PNR_THREADS) -exit
