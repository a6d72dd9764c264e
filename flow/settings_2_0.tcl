source flow/settings.tcl

# clock tree
# each SRAM joins a register leaf and a feed of its own
set clock_sram_spread 1

# pins
# release 1.3's signal pins, each on its layer, box and status (scripts/pin_list.py)
set pin_list flow/pins_1_3.txt
