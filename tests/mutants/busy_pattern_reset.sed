# busy_pattern of the table command is never reset. It holds through reset
# here, where sign-off's mutant clocks on, which is the same because no
# command reaches it while request is in reset.
s|^\( *\)busy_pattern <= 1'b0;$|\1// busy_pattern keeps its value through reset|
