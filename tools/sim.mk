# SIMULATOR OPTIONS
# SIM (tools.mk) compiles and runs in one call, in four states. Netlists run
# on the kit's cell models with their specify blocks off, so with zero delay.
SIM_THREADS ?= 4
SIM_RUN      = $(SIM) sim --threads $(SIM_THREADS) --timescale 1ns/1ps
SIM_GATES    = -nospecify
SIM_FILES    = -f
SIM_INCLUDE  = -I
SIM_DEFINE   = -D
SIM_SEED     = --seed
SIM_TOP      = --top
