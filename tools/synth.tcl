set out $env(SYNTH_OUT)
set threads $env(SYNTH_THREADS)
file mkdir $out

set_thread_count $threads

# libraries, slow corner first for its units, macros last
read_liberty -dont_use $env(SYNTH_DONT_USE) {*}$env(SYNTH_LIBS)
read_liberty {*}$env(MACRO_LIBS)
read_lef -tech $env(TECH_LEF)
read_lef -library {*}$env(CELL_LEFS) {*}$env(MACRO_LEFS)

# registers stay as written, so that they pair by name with the rtl
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# cells grouped by module, for the count by unit only
set names {}
if {[info exists env(SYNTH_BY_UNIT)]} {
  set_keep_hierarchy -all -across
  set names -paths
}

read_rtl -top $env(DESIGN_TOP) {*}$env(DESIGN_FILES)
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# instantiated clock gates stay, also one whose enable turns out constant
set_dont_touch [get_cells -hierarchical -filter "ref_name == $env(CLOCK_GATE_CELL)"]

synthesize -effort $env(SYNTH_EFFORT) -stages $out/stages

report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record -flat $out/registers.tsv
write_netlist -flat {*}$names $out/$env(DESIGN_TOP).v
