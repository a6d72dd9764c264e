source flow/settings_2_0.tcl

# repairs on global routes
# the router prices the power of the workload run in its repairs, one
# percent of it as much as one percent of area. Priced in placement too, it
# lines registers up by clock, and the SRAM leaves then missed the 30 ps
# bound of the clock check by up to 15 ps
set power_area_per_power 1
set power_test_stages {groute route}
