# four-state simulation of a bench from a file list, with no delays in the cell models
# $(call four_state_sim,TOP,FILE_LIST)
four_state_sim = $(SIM) sim --timescale 1ns/1ps -nospecify --top $(1) -f $(2)
