# The partition's functional SDC with a clock slew limit added, for clock_port_max_transition.case
source constraints/sms_port_func.sdc
set_max_transition 60 [current_design]
