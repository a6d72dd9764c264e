SYNTH_TOOL := gatesyn
ROUTER_TOOL := laypnr
EQUIV_TOOL := eqcheck
TOOL_THREADS := 8
TOOL_VERSIONS := $(shell $(SYNTH_TOOL) --version; $(ROUTER_TOOL) -version; $(EQUIV_TOOL) --version)

SYNTH_EFFORT := medium
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*
CLOCK_GATE_CELL := ICGx1_ASAP7_75t_R

# synthesis: $(1) output folder
synthesize = SYNTH_OUT=$(1) SYNTH_THREADS=$(TOOL_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
  SYNTH_DONT_USE='$(SYNTH_DONT_USE)' CLOCK_GATE_CELL=$(CLOCK_GATE_CELL) \
  $(SYNTH_TOOL) tools/synth.tcl > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }

# layout stage: $(1) script, $(2) folder of the stage
layout = $(ROUTER_TOOL) -threads $(TOOL_THREADS) -no_init -no_splash -exit -log $(2)/stage.log $(1) > /dev/null \
  || { grep -E 'FLOW FAIL|ERROR|Error' $(2)/stage.log | tail -20; exit 1; }

# equivalence of a layout netlist with the rtl: $(1) netlist, $(2) folder, $(3) synthesis folder,
# $(4) the rtl files when they are not the design's own
EQUIV_BUDGET := 3000
equivalence = rm -rf $(2) && mkdir -p $(2)/in && \
  $(SYNTH_TOOL) ref --top $(DESIGN_TOP) $(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),--lib $(lib)) \
    --remove-port scan_out --findings $(2)/in/findings.txt -o $(2)/in/ref.v $(or $(4),$(RTL_FILES)) > $(2)/ref.log 2>&1 && \
  tclsh tools/drop_ports.tcl $(1) $(2)/in/net.v scan_out && \
  cp -r $(3)/stages $(2)/in/stages && \
  sed -e 's|@TOP@|$(DESIGN_TOP)|g' -e 's|@LIBS@|$(subst $(space),$(comma)$(space),$(strip $(SLOW_LIBS) $(MACRO_LIBS)))|' \
    -e 's|@BUDGET@|$(EQUIV_BUDGET)|' -e 's|@THREADS@|$(TOOL_THREADS)|' tools/equiv.yaml > $(2)/job.yaml && \
  cd "$$(realpath $(2))" && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1; \
  status=$$?; tail -5 equiv.log; exit $$status

# equivalence of two netlists of the same registers, register by register:
# $(1) golden netlist, $(2) revised netlist, $(3) folder, $(4) the rtl files, for the macros' boxes
netlist_equivalence = rm -rf $(3) && mkdir -p $(3)/in && \
  $(SYNTH_TOOL) ref --top $(DESIGN_TOP) $(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),--lib $(lib)) \
    --remove-port scan_out --findings $(3)/in/findings.txt -o $(3)/in/ref.v $(4) > $(3)/ref.log 2>&1 && \
  tclsh tools/drop_ports.tcl $(1) $(3)/in/golden.v scan_out && \
  tclsh tools/drop_ports.tcl $(2) $(3)/in/net.v scan_out && \
  sed -e 's|@TOP@|$(DESIGN_TOP)|g' -e 's|@LIBS@|$(subst $(space),$(comma)$(space),$(strip $(SLOW_LIBS) $(MACRO_LIBS)))|' \
    -e 's|@BUDGET@|$(EQUIV_BUDGET)|' -e 's|@THREADS@|$(TOOL_THREADS)|' tools/equiv_netlists.yaml > $(3)/job.yaml && \
  cd "$$(realpath $(3))" && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1; \
  status=$$?; tail -5 equiv.log; exit $$status

space := $(empty) $(empty)
comma := ,

# commands of the router's own that the layout scripts source at fixed points
export ROUTER_HOOKS := tools/hooks
