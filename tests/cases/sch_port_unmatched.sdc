source $::env(SCH_BASE_SDC)

# a bound on a port that the partition does not have, which the check must refuse
set_max_delay 2.0 -from [get_ports enq_parity]
