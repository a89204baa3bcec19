# ----------------------------------------------------------------------------
# drivers.sdc    drivers of the slice's inputs
# ----------------------------------------------------------------------------

# Every input, the clock included, sees a port-strip buffer of the top
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
