ifndef SIMULATOR_INCLUDED
SIMULATOR_INCLUDED := 1

SIMULATOR_THREADS ?= 4
SIMULATOR_SEED ?= 1

# four-state simulation of a file list and a top
SIMULATOR_BENCH = poppy sim --threads $(SIMULATOR_THREADS) --build-threads $(SIMULATOR_THREADS) --timescale 1ns/1ps --seed $(SIMULATOR_SEED) -f $(1) --top $(2)

endif
