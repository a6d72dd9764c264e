source flow/setup.tcl
source scripts/bump_sources.tcl
