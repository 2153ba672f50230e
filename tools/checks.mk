# four-state simulation of a netlist from X with the kit's cell models: $(call four_state_sim,FILE_LIST,TOP)
four_state_sim = $(SIM) sim -nospecify --timescale 1ns/1ps --threads 1 --build-threads $(CHECK_THREADS) -f $(1) --top $(2)
