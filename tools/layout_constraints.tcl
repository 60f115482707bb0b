# laypnr times the forwarded clock at its own port as data against lclk, which the sign-off timer
# does not (it finds no path there). The path is cut in the layout sessions alone, so that repair
# does not take the clock as out of reach because of it
set_false_path -to [get_ports fwd_clk]
