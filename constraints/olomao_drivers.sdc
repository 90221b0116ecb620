# every input, clocks included, is driven by a buffer of drive 4
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
