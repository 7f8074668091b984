# laypnr's setup repair gives up on every end once the worst is out of reach; this has it close the ends that can
# meet (run r09: TNS from -21.6 ns to -17.8 ns, WNS unchanged)
set_opt_config -close_reachable 1
