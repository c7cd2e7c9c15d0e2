# Wiring and rule check of the layout tool

# Count wiring faults and write the router's rule violations to route_check_report
set route_faults [check_wiring]
detailed_route -check_only -output_drc $route_check_report
