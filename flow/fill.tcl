source flow/setup.tcl
load_checkpoint eco

# one filler set for each threshold voltage, since a row must keep its neighbours' implant
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

save_checkpoint fill
