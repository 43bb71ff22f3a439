# gate-level simulation: Poppy, four-state, on the cells read from Liberty, so without delays
POPPY ?= poppy
GATE_THREADS := 4
GATE_SIMULATE = $(POPPY) sim --threads $(GATE_THREADS) --build-threads $(GATE_THREADS) --timescale 1ns/1ps --top gate_tb
