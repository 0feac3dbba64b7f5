# global route
# M2 and M3 carry most of the demand and all pin access, while M5 to M7 stay
# under 15% used, so the lower layers keep more room for the detailed router
# and the upper ones give up less.
set layer_adjustments {M2 0.45 M3 0.35 M4 0.25 M5 0.10 M6 0.10 M7 0.10}
set congestion_iterations 50

# repair at global route
set grt_setup_margin 0.0
set grt_hold_margin 5.0
set grt_tns_end_percent 100
set grt_max_displacement 20
set antenna_iterations 5

# detailed route
set route_end_iteration 64
