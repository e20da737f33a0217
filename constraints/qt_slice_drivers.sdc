# PORT DRIVERS
# A slice view is written without this file, because the timing model would
# count the clock driver into every arc and the top's own tree drives the pin.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
