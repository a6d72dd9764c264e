source flow/settings.tcl

# clock tree
# each SRAM joins a register leaf and a feed of its own
set clock_sram_spread 1
