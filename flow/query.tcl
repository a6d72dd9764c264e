source flow/setup.tcl
estimate_parasitics -placement
puts query
source $::env(QUERY_SCRIPT)
