# power recovery
# Cells on paths with slack left are downsized within the setup, slew and capacitance limits, against the
# correlated global-route estimate. The flow's own recovery step reports power with one scene, which stops the stage
# with two corners loaded (STA-0103), so it runs here.
global_route -start_incremental
estimate_parasitics -global_routing
report_worst_slack -max
repair_timing -recover_power 100 -verbose
report_worst_slack -max
report_worst_slack -min
global_route -end_incremental
check_placement -verbose

# antenna repair of release 1.0 on the global routes
source [file join [file dirname [info script]] antenna.tcl]
