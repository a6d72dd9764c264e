SIM_TOOL := poppy
SIM_THREADS := 4
SIM_BUILD ?= $(BUILD)/sim
SRAM_MODELS := sim/fakeram7_256x32.sv sim/fakeram_256x128.sv sim/fakeram_256x64.sv
RTL_CELL_MODELS := sim/and_or_cell.sv sim/icg_cell.sv sim/inverter_cell.sv
BENCH_FILES := model/mdet_model_pkg.sv tb/mdet_tb_pkg.sv tb/mdet_tb.sv

.PHONY: scan-shift xcheck

# scan shift on the layout netlist
# the kit models only its RVT cells, and the LVT and SLVT cells of the same name
# have the same function, so a copy of the netlist names them as RVT
SCAN_NETLIST ?= $(BUILD)/place/$(DESIGN_TOP).v
SCAN_CHAINS ?= $(BUILD)/gplace/chains.txt
SCAN_CELL_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)
SCAN_DIR = $(SIM_BUILD)/scan

scan-shift:
	rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' $(SCAN_NETLIST) > $(SCAN_DIR)/netlist.v
	awk '/^chain / {printf "+chain%s=%s\n", $$2, $$4}' $(SCAN_CHAINS) > $(SCAN_DIR)/chains.f
	$(SIM_TOOL) sim --top mdet_scan_tb -nospecify --threads $(SIM_THREADS) --seed 1 tb/mdet_scan_tb.sv $(SRAM_MODELS) \
	  $(SCAN_DIR)/netlist.v $(addprefix -v ,$(SCAN_CELL_MODELS)) -f $(SCAN_DIR)/chains.f > $(SCAN_DIR)/scan.log 2>&1; \
	  status=$$?; grep -E '^chain |^scan shift' $(SCAN_DIR)/scan.log; \
	  result=$$(grep -E '^SCAN (PASS|FAIL)' $(SCAN_DIR)/scan.log); \
	  if [ $$status -ne 0 ] || [ -z "$$result" ]; then tail -5 $(SCAN_DIR)/scan.log; fi; \
	  echo "scan-shift: $${result:-SCAN FAIL: the simulation ended without a result}"; \
	  [ $$status -eq 0 ] && echo "$$result" | grep -q '^SCAN PASS'

# four-state runs of the rtl from unknown registers
XCHECK_RTL ?= $(RTL_FILES)
XCHECK_MODELS ?= $(RTL_CELL_MODELS)
XCHECK_BENCH ?= $(BENCH_FILES)
XCHECK_FLAGS ?=
XCHECK_PERIOD ?= 0.8888
XCHECK_PLUSARGS ?=
# a run is a test name, with plusargs of its own after colons; the power-up
# orders of the bench (+power_up=core_first, +power_up=hclk_late) start from
# unknown registers as well, and reset_order takes a waiting commit through
# both resets at their minimum length
XCHECK_RUNS ?= core_reset fabric_reset registers fabric_reset:+power_up=hclk_late registers:+power_up=core_first \
  reset_order
XCHECK_DIR = $(SIM_BUILD)/xcheck

xcheck:
	rm -rf $(XCHECK_DIR) && mkdir -p $(XCHECK_DIR)
	@passed=0; failed=0; \
	for run in $(XCHECK_RUNS); do \
	  test=$${run%%:*}; extra=$$(echo "$$run" | sed -n 's/^[^:]*://p' | tr ':' ' '); log=$$(echo "$$run" | tr ':+=' '___'); \
	  $(SIM_TOOL) sim --top mdet_tb $(XCHECK_FLAGS) --threads $(SIM_THREADS) --seed 1 $(XCHECK_MODELS) $(SRAM_MODELS) $(XCHECK_RTL) $(XCHECK_BENCH) \
	    +test=$$test $$extra +period_ns=$(XCHECK_PERIOD) $(XCHECK_PLUSARGS) > $(XCHECK_DIR)/$$log.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(XCHECK_DIR)/$$log.log && ! grep -q 'BENCH FAIL' $(XCHECK_DIR)/$$log.log; then \
	    passed=$$((passed + 1)); echo "$$run: pass"; \
	  else \
	    failed=$$((failed + 1)); echo "$$run: fail"; grep -m 1 'BENCH FAIL' $(XCHECK_DIR)/$$log.log || tail -3 $(XCHECK_DIR)/$$log.log; \
	  fi; \
	done; \
	echo "xcheck: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# port traces of every bench run of one design copy, one dump a run
# The kit's cell models are given as libraries after the models of sim/, so
# they only supply the cells that sim/ lacks (the ties and AO21 of release 2.0).
TRACE_JOBS := 3
TRACE_MODELS = $(RTL_CELL_MODELS) $(SRAM_MODELS)

# $(1) design copy, $(2) output folder, $(3) core period in ns, $(4) plusargs
# added to every run (optional)
bench_traces = rm -rf $(2) && mkdir -p $(2) && \
  { printf '%s\n' $(addprefix $(1)/,$(TRACE_MODELS)); \
    $(foreach model,$(SCAN_CELL_MODELS),echo '-v $(model)';) \
    tclsh scripts/design_files.tcl $(1)/design.json files | tr ' ' '\n'; \
    tclsh scripts/design_files.tcl $(1)/design.json bench_files | tr ' ' '\n'; } > $(2)/files.f && \
  tclsh scripts/design_files.tcl $(1)/design.json plusargs | awk '{ printf "%02d %s\n", NR, $$0 }' > $(2)/runs.txt && \
  sed 's|^|$(2) |' $(2)/runs.txt | xargs -P $(TRACE_JOBS) -L 1 sh -c 'folder=$$0 run=$$1; shift; \
    $(SIM_TOOL) sim -f $$folder/files.f --top $$(tclsh scripts/design_files.tcl $(1)/design.json bench_top) \
      --threads $(SIM_THREADS) --seed 1 -nospecify -vcd $$folder/$$run.vcd "$$@" +period_ns=$(3) $(4) > $$folder/$$run.log 2>&1; \
    echo "$(notdir $(2)) $$run: $$(grep -m 1 -E "^BENCH (PASS|FAIL)" $$folder/$$run.log || echo "no bench result")"' | sort

# the workload run of one design copy with the whole design dumped, for the
# router's pricing of power and the count of register clock edges: $(1)
# design copy, $(2) the VCD, $(3) core period in ns, $(4) options of the dump
SIM_DUMP_ARRAYS := +vcd_arrays
workload_vcd = mkdir -p $(dir $(2)) && \
  { printf '%s\n' $(addprefix $(1)/,$(TRACE_MODELS)); \
    $(foreach model,$(SCAN_CELL_MODELS),echo '-v $(model)';) \
    tclsh scripts/design_files.tcl $(1)/design.json files | tr ' ' '\n'; \
    tclsh scripts/design_files.tcl $(1)/design.json bench_files | tr ' ' '\n'; } > $(2).f && \
  $(SIM_TOOL) sim -f $(2).f --top $$(tclsh scripts/design_files.tcl $(1)/design.json bench_top) --threads $(SIM_THREADS) \
    --seed 1 -nospecify -vcd $(2).new $(4) $$(tclsh scripts/design_files.tcl $(1)/design.json plusargs | head -1) \
    +period_ns=$(3) > $(2).log 2>&1 && grep -q '^BENCH PASS' $(2).log && mv $(2).new $(2) || \
  { tail -5 $(2).log; exit 1; }
