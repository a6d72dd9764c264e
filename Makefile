DESIGN_TOP := $(shell tclsh scripts/design_files.tcl design.json top)
RTL_FILES := $(shell tclsh scripts/design_files.tcl design.json files)
BUILD := build
FLOW_SETTINGS ?= flow/settings.tcl
FLOW_SDC ?= constraints/func.sdc

# platform views
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
FLAVOURS := LVT RVT SLVT
corner_libs = $(foreach flavour,$(FLAVOURS),\
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(flavour)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavour)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(flavour)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(flavour)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)_$(1)_nldm_220123.lib)
SLOW_LIBS := $(call corner_libs,SS)
FAST_LIBS := $(call corner_libs,FF)
MACROS := $(shell tclsh scripts/design_files.tcl design.json macros)
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
MACRO_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
CELL_GDS := $(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

export DESIGN_TOP FLOW_SETTINGS FLOW_SDC PLATFORM_DIR SLOW_LIBS FAST_LIBS MACRO_LIBS TECH_LEF CELL_LEFS MACRO_LEFS
export DESIGN_FILES := $(RTL_FILES)
export SYNTH_LIBS := $(SLOW_LIBS)
export SYNTH_SDC := $(FLOW_SDC)

include tools/tools.mk
include tools/sim.mk
include tools/unit.mk

SYNTH := $(BUILD)/synth
FLOORPLAN := $(BUILD)/floorplan
GPLACE := $(BUILD)/gplace
PLACE := $(BUILD)/place
CTS := $(BUILD)/cts
GROUTE := $(BUILD)/groute
ROUTE := $(BUILD)/route
ECO := $(BUILD)/eco
FINISH := $(BUILD)/finish
FINAL := $(BUILD)/final
VIEWS := $(BUILD)/views
STAMPS := $(BUILD)/stamps
FLOW_COMMON := flow/setup.tcl flow/checks.tcl flow/tree_constraints.tcl $(sort $(FLOW_SETTINGS) flow/settings.tcl) $(FLOW_SDC) tools/tools.mk $(FLOW_EXTRA_INPUTS)

.PHONY: all ci release signoff-1.0 r13-src r13-synth r13-eco r13-gds r13-equiv r13-views r13-scan r13-xcheck r13-signoff release-1.3 check-masks r13-report r13-picture r12-report r12-picture release-1.2 r12-signoff r12-equiv r12-views r12-scan r12-xcheck check-spares r12-src r12-synth r12-eco r12-gds r11-picture r11-report release-1.1 r11-signoff r11-scan r11-xcheck r11-views r11-src r11-synth r11-eco r11-gds r11-equiv layout-picture synth floorplan gplace place cts groute route gds views signoff check-clocks check-bumps ci-flow equiv early \
  check-floorplan check-vt cell-counts picture query clean FORCE
all: gds

# a stage runs again only when the content of its inputs changes, each stamp
# holds a digest of the inputs and keeps its date while the digest stays the same.
digest = mkdir -p $(@D) && { sha256sum $(1); echo '$(DESIGN_TOP) $(TOOL_VERSIONS) $(SLOW_LIBS) $(FAST_LIBS) $(MACRO_LIBS)'; } \
  | sha256sum > $@.new && { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }

SYNTH_INPUTS := $(RTL_FILES) $(FLOW_SDC) tools/synth.tcl tools/tools.mk
$(STAMPS)/synth: FORCE
	@$(call digest,$(SYNTH_INPUTS))

$(SYNTH)/$(DESIGN_TOP).v: $(STAMPS)/synth
	rm -rf $(SYNTH) && mkdir -p $(SYNTH)
	$(call synthesize,$(SYNTH))
	grep -E 'FLOW-040|FLOW-046' $(SYNTH)/synth.log

FLOORPLAN_INPUTS := $(SYNTH)/$(DESIGN_TOP).v $(FLOW_COMMON) flow/floorplan.tcl flow/scan_replace.tcl \
  flow/macros.tcl flow/pins.tcl flow/power.tcl flow/pins_frozen.tcl flow/pins_1_3.txt
$(STAMPS)/floorplan: $(SYNTH)/$(DESIGN_TOP).v FORCE
	@$(call digest,$(FLOORPLAN_INPUTS))

$(FLOORPLAN)/$(DESIGN_TOP).odb: $(STAMPS)/floorplan
	rm -rf $(FLOORPLAN) && mkdir -p $(FLOORPLAN)
	STAGE_DIR=$(FLOORPLAN) STAGE_NETLIST=$(SYNTH)/$(DESIGN_TOP).v $(call layout,flow/floorplan.tcl,$(FLOORPLAN))

GPLACE_INPUTS := $(FLOORPLAN)/$(DESIGN_TOP).odb $(FLOW_COMMON) flow/global_place.tcl flow/scan_stitch.tcl
$(STAMPS)/gplace: $(FLOORPLAN)/$(DESIGN_TOP).odb FORCE
	@$(call digest,$(GPLACE_INPUTS))

$(GPLACE)/$(DESIGN_TOP).odb: $(STAMPS)/gplace
	rm -rf $(GPLACE) && mkdir -p $(GPLACE)
	STAGE_DIR=$(GPLACE) STAGE_DB=$(FLOORPLAN)/$(DESIGN_TOP).odb $(call layout,flow/global_place.tcl,$(GPLACE))

PLACE_INPUTS := $(GPLACE)/$(DESIGN_TOP).odb $(FLOW_COMMON) flow/detail_place.tcl flow/report_placed.tcl $(FLOW_SPARES)
$(STAMPS)/place: $(GPLACE)/$(DESIGN_TOP).odb FORCE
	@$(call digest,$(PLACE_INPUTS))

$(PLACE)/$(DESIGN_TOP).odb: $(STAMPS)/place
	rm -rf $(PLACE) && mkdir -p $(PLACE)
	STAGE_DIR=$(PLACE) STAGE_DB=$(GPLACE)/$(DESIGN_TOP).odb $(call layout,flow/detail_place.tcl,$(PLACE))
	grep -A2 '^unrepaired timing' $(PLACE)/stage.log
	grep -A4 '^placed timing' $(PLACE)/stage.log

CTS_INPUTS := $(PLACE)/$(DESIGN_TOP).odb $(FLOW_COMMON) flow/clock_tree.tcl flow/report_placed.tcl \
  flow/sram_wires.tcl flow/shift_hold.tcl flow/slack.tcl constraints/shift.sdc scripts/clock_skew.tcl $(ROUTER_HOOKS)/clock_tree.tcl
$(STAMPS)/cts: $(PLACE)/$(DESIGN_TOP).odb FORCE
	@$(call digest,$(CTS_INPUTS))

$(CTS)/$(DESIGN_TOP).odb: $(STAMPS)/cts
	rm -rf $(CTS) && mkdir -p $(CTS)
	mkdir -p $(CTS)/tree $(CTS)/shift
	STAGE_DIR=$(CTS)/tree STAGE_DB=$(PLACE)/$(DESIGN_TOP).odb $(call layout,flow/clock_tree.tcl,$(CTS)/tree)
	sed -n '/^clock skew$$/,/^clock skew [PF]/p' $(CTS)/tree/stage.log
	grep -A4 '^placed timing' $(CTS)/tree/stage.log
	STAGE_DIR=$(CTS) STAGE_DB=$(CTS)/tree/$(DESIGN_TOP).odb FLOW_SDC=constraints/shift.sdc \
	  $(call layout,flow/shift_hold.tcl,$(CTS)/shift)
	grep -A2 '^shift timing$$' $(CTS)/shift/stage.log

GROUTE_INPUTS := $(CTS)/$(DESIGN_TOP).odb $(FLOW_COMMON) flow/route_global.tcl flow/scan_slew.tcl flow/report_routed.tcl flow/slack.tcl
$(STAMPS)/groute: $(CTS)/$(DESIGN_TOP).odb FORCE
	@$(call digest,$(GROUTE_INPUTS))

$(GROUTE)/$(DESIGN_TOP).odb: $(STAMPS)/groute
	rm -rf $(GROUTE) && mkdir -p $(GROUTE)
	STAGE_DIR=$(GROUTE) STAGE_DB=$(CTS)/$(DESIGN_TOP).odb $(call layout,flow/route_global.tcl,$(GROUTE))
	grep -A6 "^routed timing" $(GROUTE)/stage.log

ROUTE_INPUTS := $(GROUTE)/$(DESIGN_TOP).odb $(FLOW_COMMON) flow/route_detail.tcl flow/report_routed.tcl flow/slack.tcl \
  $(ROUTER_HOOKS)/route_detail.tcl
$(STAMPS)/route: $(GROUTE)/$(DESIGN_TOP).odb FORCE
	@$(call digest,$(ROUTE_INPUTS))

$(ROUTE)/$(DESIGN_TOP).odb: $(STAMPS)/route
	rm -rf $(ROUTE) && mkdir -p $(ROUTE)
	STAGE_DIR=$(ROUTE) STAGE_DB=$(GROUTE)/$(DESIGN_TOP).odb $(call layout,flow/route_detail.tcl,$(ROUTE))
	grep -A6 '^routed timing' $(ROUTE)/stage.log

ECO_INPUTS := $(ROUTE)/$(DESIGN_TOP).odb $(FLOW_COMMON) flow/eco.tcl flow/scan_slew.tcl flow/report_routed.tcl flow/slack.tcl
$(STAMPS)/eco: $(ROUTE)/$(DESIGN_TOP).odb FORCE
	@$(call digest,$(ECO_INPUTS))

$(ECO)/$(DESIGN_TOP).odb: $(STAMPS)/eco
	rm -rf $(ECO) && mkdir -p $(ECO)
	STAGE_DIR=$(ECO) STAGE_DB=$(ROUTE)/$(DESIGN_TOP).odb STAGE_SPEF=$(ROUTE)/$(DESIGN_TOP).spef $(call layout,flow/eco.tcl,$(ECO))
	grep -A6 '^routed timing' $(ECO)/stage.log

FINAL_INPUTS := $(ECO)/$(DESIGN_TOP).odb $(FLOW_COMMON) flow/finish.tcl
$(STAMPS)/final: $(ECO)/$(DESIGN_TOP).odb FORCE
	@$(call digest,$(FINAL_INPUTS))

$(FINISH)/$(DESIGN_TOP).odb: $(STAMPS)/final
	rm -rf $(FINISH) && mkdir -p $(FINISH)
	STAGE_DIR=$(FINISH) STAGE_DB=$(ECO)/$(DESIGN_TOP).odb $(call layout,flow/finish.tcl,$(FINISH))
	grep -A3 '^final layout' $(FINISH)/stage.log

# the power-up change, made on the finished layout: new cells in free sites, only
# the nets that they touch routed again. The stage deletes the GDS beside it,
# so the GDS stamp goes as well, or make would take the GDS for current by the
# stamp's unchanged date.
POWER_UP_INPUTS := $(FINISH)/$(DESIGN_TOP).odb $(ECO)/$(DESIGN_TOP).spef $(FLOW_COMMON) flow/power_up_eco.tcl \
  flow/power_up_edit.tcl flow/eco_edit.tcl flow/report_routed.tcl scripts/clock_skew.tcl
$(STAMPS)/power-up: $(FINISH)/$(DESIGN_TOP).odb FORCE
	@$(call digest,$(POWER_UP_INPUTS))

$(FINAL)/$(DESIGN_TOP).odb: $(STAMPS)/power-up
	rm -rf $(FINAL) $(STAMPS)/gds && mkdir -p $(FINAL)
	STAGE_DIR=$(FINAL) STAGE_DB=$(FINISH)/$(DESIGN_TOP).odb STAGE_SPEF=$(ECO)/$(DESIGN_TOP).spef \
	  $(call layout,flow/power_up_eco.tcl,$(FINAL))
	grep '^eco' $(FINAL)/stage.log | grep -v '^eco cell'
	grep -A6 '^routed timing' $(FINAL)/stage.log

# the release's synthesized netlist: the layout's synthesis with the
# power-up change, made by the edit of the stage above
RELEASE_SYNTH := $(BUILD)/release/synth
RELEASE_SYNTH_INPUTS := $(SYNTH)/$(DESIGN_TOP).v $(FLOW_COMMON) flow/power_up_netlist.tcl flow/power_up_edit.tcl \
  flow/eco_edit.tcl
$(STAMPS)/release-synth: $(SYNTH)/$(DESIGN_TOP).v FORCE
	@$(call digest,$(RELEASE_SYNTH_INPUTS))

$(RELEASE_SYNTH)/$(DESIGN_TOP).v: $(STAMPS)/release-synth
	rm -rf $(RELEASE_SYNTH) && mkdir -p $(RELEASE_SYNTH)
	STAGE_DIR=$(RELEASE_SYNTH) STAGE_NETLIST=$(SYNTH)/$(DESIGN_TOP).v $(call layout,flow/power_up_netlist.tcl,$(RELEASE_SYNTH))
	grep '^power-up edit' $(RELEASE_SYNTH)/stage.log

GDS_INPUTS := $(FINAL)/$(DESIGN_TOP).odb scripts/stream_gds.py
$(STAMPS)/gds: $(FINAL)/$(DESIGN_TOP).odb FORCE
	@$(call digest,$(GDS_INPUTS))

$(FINAL)/$(DESIGN_TOP).gds: $(STAMPS)/gds
	STAGE_DEF=$(FINAL)/$(DESIGN_TOP).def STAGE_GDS=$@ GDS_FILES='$(CELL_GDS)' \
	  klayout -zz -r scripts/stream_gds.py > $(FINAL)/gds.log 2>&1 || { tail -20 $(FINAL)/gds.log; exit 1; }
	tail -2 $(FINAL)/gds.log

VIEWS_INPUTS := $(FINAL)/$(DESIGN_TOP).gds $(FLOW_COMMON) constraints/shift.sdc flow/views.tcl flow/extract.tcl \
  flow/cover_lef.tcl flow/pin_access.tcl $(VIEWS_INPUTS_EXTRA)
$(STAMPS)/views: $(FINAL)/$(DESIGN_TOP).gds FORCE
	@$(call digest,$(VIEWS_INPUTS))

# the views committed under views/ must equal rebuilt ones, so the comments
# that the router writes (its version among them) give way to a fixed first line
view_header = made by make $(3) (flow/views.tcl) from the final layout

# the hand-off views of a final layout: $(1) its folder, $(2) the views folder, $(3) the make target
define write_views
	rm -rf $(2) && mkdir -p $(2)/slow $(2)/fast
	cp $(1)/$(DESIGN_TOP).gds $(2)/
	sed '/set_driving_cell/d' $(FLOW_SDC) > $(2)/views.sdc
	grep set_driving_cell $(FLOW_SDC) > $(2)/drivers.sdc
	STAGE_DEF=$(1)/$(DESIGN_TOP).def STAGE_SPEF=$(2)/extracted.spef \
	  openroad -no_init -no_splash -exit flow/extract.tcl > $(2)/extract.log 2>&1 || { tail -20 $(2)/extract.log; exit 1; }
	sed 's/^\*DATE .*/*DATE ""/' $(2)/extracted.spef > $(2)/$(DESIGN_TOP)_slow.spef && rm $(2)/extracted.spef
	cp $(2)/$(DESIGN_TOP)_slow.spef $(2)/$(DESIGN_TOP)_fast.spef
	STAGE_DIR=$(2)/slow STAGE_DB=$(1)/$(DESIGN_TOP).odb VIEW_CORNER=slow VIEW_SDC=$(2)/views.sdc \
	  VIEW_DRIVERS=$(2)/drivers.sdc VIEW_SPEF=$(2)/$(DESIGN_TOP)_slow.spef $(call layout,flow/views.tcl,$(2)/slow)
	STAGE_DIR=$(2)/fast STAGE_DB=$(1)/$(DESIGN_TOP).odb VIEW_CORNER=fast VIEW_SDC=$(2)/views.sdc \
	  VIEW_DRIVERS=$(2)/drivers.sdc VIEW_SPEF=$(2)/$(DESIGN_TOP)_fast.spef $(call layout,flow/views.tcl,$(2)/fast)
	mv $(2)/slow/$(DESIGN_TOP).v $(2)/
	mkdir -p $(2)/lef
	STAGE_DB=$(1)/$(DESIGN_TOP).odb VIEW_LEF=$(2)/lef/$(DESIGN_TOP).lef $(call layout,flow/cover_lef.tcl,$(2)/lef)
	grep -A3 '^cover abstract' $(2)/lef/stage.log
	{ echo '# made by make $(3) (flow/cover_lef.tcl) from the final layout'; cat $(2)/lef/$(DESIGN_TOP).lef; } > $(2)/$(DESIGN_TOP).lef
	for corner in slow fast; do \
	  { echo '/* $(view_header), the groups with an sdf_cond hold the early delays */'; \
	    grep -v '^ */\*.*\*/ *$$' $(2)/$$corner/$(DESIGN_TOP)_$$corner.lib; } > $(2)/$(DESIGN_TOP)_$$corner.lib; \
	  { echo '# $(view_header)'; cat $(2)/$$corner/$(DESIGN_TOP)_budget_$$corner.sdc; } > $(2)/$(DESIGN_TOP)_budget_$$corner.sdc; \
	  grep '^budget reference' $(2)/$$corner/stage.log; \
	done
	{ echo '# $(view_header), a copy of $(FLOW_SDC)'; cat $(FLOW_SDC); } > $(2)/$(DESIGN_TOP)_func.sdc
	{ echo '# $(view_header), a copy of constraints/shift.sdc'; cat constraints/shift.sdc; } > $(2)/$(DESIGN_TOP)_shift.sdc
	cd $(2) && sha256sum $(DESIGN_TOP).gds $(DESIGN_TOP).v $(DESIGN_TOP)_slow.spef $(DESIGN_TOP)_fast.spef | tee SHA256SUMS
endef

VIEWS_TARGET ?= views
$(VIEWS)/$(DESIGN_TOP).lef: $(STAMPS)/views
	$(call write_views,$(FINAL),$(VIEWS),$(VIEWS_TARGET))

# the built views in a parent of one instance, against the port slacks of the sign-off run
.PHONY: check-views
SIGNOFF_TIMING ?= $(BUILD)/signoff/$(DESIGN_TOP)/timing
CHECK_VIEWS := $(BUILD)/check_views
CHECK_VIEW_DIR ?= $(VIEWS)
check-views: $(CHECK_VIEW_DIR)/$(DESIGN_TOP).lef
	rm -rf $(CHECK_VIEWS) && mkdir -p $(CHECK_VIEWS)/slow $(CHECK_VIEWS)/fast
	status=0; for corner in slow fast; do \
	  ( STAGE_DIR=$(CHECK_VIEWS)/$$corner VIEW_DIR=$(CHECK_VIEW_DIR) VIEW_CORNER=$$corner SIGNOFF_TIMING=$(SIGNOFF_TIMING) \
	    $(call layout,scripts/check_views.tcl,$(CHECK_VIEWS)/$$corner) ) || status=1; \
	  grep -h '^views' $(CHECK_VIEWS)/$$corner/stage.log; \
	done; exit $$status

synth: $(SYNTH)/$(DESIGN_TOP).v
floorplan: $(FLOORPLAN)/$(DESIGN_TOP).odb
gplace: $(GPLACE)/$(DESIGN_TOP).odb
place: $(PLACE)/$(DESIGN_TOP).odb
cts: $(CTS)/$(DESIGN_TOP).odb
groute: $(GROUTE)/$(DESIGN_TOP).odb
route: $(FINAL)/$(DESIGN_TOP).odb
gds: $(FINAL)/$(DESIGN_TOP).gds
release-synth: $(RELEASE_SYNTH)/$(DESIGN_TOP).v
views: $(VIEWS)/$(DESIGN_TOP).lef

# every release rebuilt from this checkout and signed off in its own
# configuration with the checks of our own; a failure of one fails the whole
signoff:
	status=0; $(MAKE) --no-print-directory signoff-1.0 || status=1; \
	$(MAKE) --no-print-directory r11-signoff || status=1; \
	$(MAKE) --no-print-directory r12-signoff || status=1; \
	$(MAKE) --no-print-directory r13-signoff || status=1; \
	$(MAKE) --no-print-directory r20-signoff || status=1; \
	$(MAKE) --no-print-directory r21-signoff || status=1; \
	$(MAKE) --no-print-directory r30-signoff || status=1; \
	exit $$status

# release 1.0: the whole sign-off on its layout, then the checks of our own
signoff-1.0: gds views r10-equiv
	status=0; signoff run signoff/$(DESIGN_TOP).toml || status=1; \
	$(MAKE) --no-print-directory check-views || status=1; \
	$(MAKE) --no-print-directory check-clocks check-bumps || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(FINAL)/$(DESIGN_TOP).v SCAN_CHAINS=$(FINAL)/chains.txt || status=1; \
	$(MAKE) --no-print-directory xcheck SIM_BUILD=$(R10)/sim XCHECK_RTL='$(R10_RTL_FILES)' XCHECK_BENCH='$(R10_BENCH_FILES)' \
	  XCHECK_RUNS='$(R10_XCHECK_RUNS)' || status=1; \
	tclsh scripts/vt_share.tcl $(FINAL)/$(DESIGN_TOP).v || status=1; \
	exit $$status

# release: the whole sign-off with the views and their check, then the sign-off's release bars
release:
	status=0; $(MAKE) --no-print-directory signoff-1.0 || status=1; \
	signoff run signoff/$(DESIGN_TOP).toml --release --out $(BUILD)/signoff_release || status=1; \
	exit $$status

# the test command of continuous integration: function checks of the sign-off
# command for release 1.0 and for the patched copies of releases 1.1 to 1.3, the flow
# through global placement with its checks, equivalence of that netlist, the
# early sign-off run, scan shift on it and the four-state check; then release
# 2.0's, 2.1's and 3.0's function checks, their flows through global placement
# with the floorplan and threshold checks, their proofs and early sign-off runs
# (r20-ci, r21-ci, r30-ci)
ci:
	$(MAKE) --no-print-directory r10-src
	signoff run signoff/$(DESIGN_TOP).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_ci
	$(MAKE) --no-print-directory r11-src r11-release-src
	signoff run signoff/$(DESIGN_TOP)_eco.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_ci_eco
	$(MAKE) --no-print-directory r12-src r12-release-src
	signoff run signoff/$(DESIGN_TOP)_r12.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_ci_r12
	$(MAKE) --no-print-directory r13-src r13-release-src
	signoff run signoff/$(DESIGN_TOP)_r13.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_ci_r13
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory equiv
	$(MAKE) --no-print-directory early
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(GPLACE)/$(DESIGN_TOP).v
	$(MAKE) --no-print-directory xcheck SIM_BUILD=$(R10)/sim XCHECK_RTL='$(R10_RTL_FILES)' XCHECK_BENCH='$(R10_BENCH_FILES)' \
	  XCHECK_RUNS='$(R10_XCHECK_RUNS)'
	$(MAKE) --no-print-directory r20-ci
	$(MAKE) --no-print-directory r21-ci
	$(MAKE) --no-print-directory r30-ci
	$(MAKE) --no-print-directory unit-mutants
	$(MAKE) --no-print-directory unit-equivalent

# the power-up change, applied last to every release's copy: the rtl patch,
# then the bench patch of the release's testbench and the patch of its runs
POWER_UP_RTL := eco/power_up/rtl.patch
power_up_patches = $(POWER_UP_RTL) eco/power_up/tb_$(1).patch eco/power_up/design_$(2).patch
R10_POWER_UP := $(call power_up_patches,1_0,1_0)
R11_POWER_UP := $(call power_up_patches,1_1,1_1)
R12_POWER_UP := $(call power_up_patches,1_1,1_2)
R13_POWER_UP := $(call power_up_patches,1_3,1_3)
R20_POWER_UP := $(call power_up_patches,2_0,2_0)
R21_POWER_UP := $(call power_up_patches,2_0,2_1)
R30_POWER_UP := $(call power_up_patches,2_0,3_0)
POWER_UP_NETLIST_INPUTS := $(FLOW_COMMON) flow/power_up_netlist.tcl flow/power_up_edit.tcl flow/eco_edit.tcl

# the power-up edit on a synthesized netlist: $(1) netlist, $(2) folder
power_up_netlist = rm -rf $(2) && mkdir -p $(2) && \
  STAGE_DIR=$(2) STAGE_NETLIST=$(1) $(call layout,flow/power_up_netlist.tcl,$(2)) && grep '^power-up edit' $(2)/stage.log

# release 1.0's design with the power-up change, for the sign-off, the proofs
# and the benches
R10 := $(BUILD)/release
R10_SRC := $(R10)/src
R10_RTL_FILES := $(addprefix $(R10_SRC)/,$(RTL_FILES))
R10_BENCH_FILES = $(addprefix $(R10_SRC)/,$(BENCH_FILES))
# release 1.0's bench takes one test a run, and +reset_order runs the
# power-up test after it
R10_XCHECK_RUNS := core_reset fabric_reset registers fabric_reset:+power_up=hclk_late registers:+power_up=core_first \
  reset_access:+reset_order
$(STAMPS)/r10-src: FORCE
	@$(call digest,$(R10_POWER_UP) design.json $(sort $(wildcard rtl/*.sv model/* tb/*.sv sim/*.sv)))

$(R10_SRC)/design.json: $(STAMPS)/r10-src
	rm -rf $(R10_SRC) && mkdir -p $(R10_SRC)
	cp -r rtl model tb sim design.json $(R10_SRC)/
	for patch in $(R10_POWER_UP); do patch -s -p1 -d $(R10_SRC) < $$patch || exit 1; done
	sed -i 's#"\(rtl\|model\|tb\|sim\)/#"$(R10_SRC)/\1/#' $(R10_SRC)/design.json

.PHONY: r10-src r10-equiv release-synth
r10-src: $(R10_SRC)/design.json

# the layout's synthesis against the frozen rtl, and the release's netlist,
# that synthesis with the power-up edit, against the final one. The changed
# rtl against the release's netlist ran out of the proof's budget, since the
# edited netlist no longer matches its synthesis's hints; the sign-off's rtl
# check compares them.
r10-equiv: gds release-synth r10-src
	$(call equivalence,$(SYNTH)/$(DESIGN_TOP).v,$(R10)/equiv_rtl,$(SYNTH))
	$(call netlist_equivalence,$(RELEASE_SYNTH)/$(DESIGN_TOP).v,$(FINAL)/$(DESIGN_TOP).v,$(R10)/equiv_eco,$(R10_RTL_FILES))

# release 1.1: the patches of eco/ applied to a copy of the design
R11 := $(BUILD)/r11
R11_SRC := $(R11)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
R11_RTL_FILES := $(addprefix $(R11_SRC)/,$(RTL_FILES))
R11_SOURCES := $(ECO_PATCHES) design.json $(sort $(wildcard rtl/*.sv model/* tb/*.sv sim/*.sv))
$(STAMPS)/r11-src: FORCE
	@$(call digest,$(R11_SOURCES))

$(R11_SRC)/design.json: $(STAMPS)/r11-src
	rm -rf $(R11_SRC) && mkdir -p $(R11_SRC)
	cp -r rtl model tb sim design.json $(R11_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(R11_SRC) < $$patch || exit 1; done
	sed -i 's#"\(rtl\|model\|tb\|sim\)/#"$(R11_SRC)/\1/#' $(R11_SRC)/design.json

R11_SYNTH := $(R11)/synth
$(STAMPS)/r11-synth: $(R11_SRC)/design.json FORCE
	@$(call digest,$(R11_RTL_FILES) $(FLOW_SDC) tools/synth.tcl tools/tools.mk)

$(R11_SYNTH)/$(DESIGN_TOP).v: $(STAMPS)/r11-synth
	rm -rf $(R11_SYNTH) && mkdir -p $(R11_SYNTH)
	DESIGN_FILES='$(R11_RTL_FILES)' $(call synthesize,$(R11_SYNTH))

# release 1.1's design: the patched copy with the power-up change last, for
# the sign-off, the proofs and the benches, and its synthesized netlist, the
# patched copy's synthesis with the power-up edit
R11_RELEASE := $(R11)/release
R11_RELEASE_SRC := $(R11_RELEASE)/src
R11_RELEASE_RTL := $(addprefix $(R11_RELEASE_SRC)/,$(RTL_FILES))
$(STAMPS)/r11-release-src: FORCE
	@$(call digest,$(R11_SOURCES) $(R11_POWER_UP))

$(R11_RELEASE_SRC)/design.json: $(STAMPS)/r11-release-src
	rm -rf $(R11_RELEASE_SRC) && mkdir -p $(R11_RELEASE_SRC)
	cp -r rtl model tb sim design.json $(R11_RELEASE_SRC)/
	for patch in $(ECO_PATCHES) $(R11_POWER_UP); do patch -s -p1 -d $(R11_RELEASE_SRC) < $$patch || exit 1; done
	sed -i 's#"\(rtl\|model\|tb\|sim\)/#"$(R11_RELEASE_SRC)/\1/#' $(R11_RELEASE_SRC)/design.json

$(STAMPS)/r11-release-synth: $(R11_SYNTH)/$(DESIGN_TOP).v FORCE
	@$(call digest,$(R11_SYNTH)/$(DESIGN_TOP).v $(POWER_UP_NETLIST_INPUTS))

$(R11_RELEASE)/synth/$(DESIGN_TOP).v: $(STAMPS)/r11-release-synth
	$(call power_up_netlist,$(R11_SYNTH)/$(DESIGN_TOP).v,$(R11_RELEASE)/synth)

.PHONY: r11-release-src r11-release-synth
r11-release-src: $(R11_RELEASE_SRC)/design.json
r11-release-synth: $(R11_RELEASE)/synth/$(DESIGN_TOP).v

# the functional ECO on release 1.0's final database: new cells in free sites,
# only the touched nets routed again, then fill
R11_ECO := $(R11)/eco
R11_ECO_INPUTS := $(FINAL)/$(DESIGN_TOP).odb $(FINAL)/$(DESIGN_TOP).spef $(FLOW_COMMON) flow/sign_eco.tcl flow/eco_edit.tcl flow/report_routed.tcl \
  scripts/clock_skew.tcl
$(STAMPS)/r11-eco: $(FINAL)/$(DESIGN_TOP).odb FORCE
	@$(call digest,$(R11_ECO_INPUTS))

$(R11_ECO)/$(DESIGN_TOP).odb: $(STAMPS)/r11-eco
	rm -rf $(R11_ECO) $(STAMPS)/r11-gds && mkdir -p $(R11_ECO)
	STAGE_DIR=$(R11_ECO) STAGE_DB=$(FINAL)/$(DESIGN_TOP).odb STAGE_SPEF=$(FINAL)/$(DESIGN_TOP).spef \
	  $(call layout,flow/sign_eco.tcl,$(R11_ECO))
	grep '^eco' $(R11_ECO)/stage.log | grep -v '^eco scan' 
	grep -A6 '^routed timing' $(R11_ECO)/stage.log

R11_FINAL := $(R11)/final
$(STAMPS)/r11-gds: $(R11_ECO)/$(DESIGN_TOP).odb FORCE
	@$(call digest,$(R11_ECO)/$(DESIGN_TOP).odb scripts/stream_gds.py)

$(R11_FINAL)/$(DESIGN_TOP).gds: $(STAMPS)/r11-gds
	rm -rf $(R11_FINAL) && mkdir -p $(R11_FINAL)
	cp $(R11_ECO)/$(DESIGN_TOP).odb $(R11_ECO)/$(DESIGN_TOP).def $(R11_ECO)/$(DESIGN_TOP).v $(R11_ECO)/chains.txt $(R11_FINAL)/
	STAGE_DEF=$(R11_FINAL)/$(DESIGN_TOP).def STAGE_GDS=$@ GDS_FILES='$(CELL_GDS)' \
	  klayout -zz -r scripts/stream_gds.py > $(R11_FINAL)/gds.log 2>&1 || { tail -20 $(R11_FINAL)/gds.log; exit 1; }
	tail -2 $(R11_FINAL)/gds.log

# the patched rtl against its synthesis, then the release's netlist, that
# synthesis with the power-up edit, against the ECO's final netlist, register
# by register, since the ECO's logic did not come from that synthesis; the
# changed rtl against the release's netlist is left to the sign-off's rtl
# check, as for release 1.0
r11-equiv: $(R11_FINAL)/$(DESIGN_TOP).gds $(R11_RELEASE)/synth/$(DESIGN_TOP).v $(R11_RELEASE_SRC)/design.json
	$(call equivalence,$(R11_SYNTH)/$(DESIGN_TOP).v,$(R11)/equiv_rtl,$(R11_SYNTH),$(R11_RTL_FILES))
	$(call netlist_equivalence,$(R11_RELEASE)/synth/$(DESIGN_TOP).v,$(R11_FINAL)/$(DESIGN_TOP).v,$(R11)/equiv_eco,$(R11_RELEASE_RTL))

R11_VIEWS := $(R11)/views
R11_VIEWS_INPUTS := $(R11_FINAL)/$(DESIGN_TOP).gds $(FLOW_COMMON) constraints/shift.sdc flow/views.tcl flow/extract.tcl \
  flow/cover_lef.tcl flow/pin_access.tcl
$(STAMPS)/r11-views: $(R11_FINAL)/$(DESIGN_TOP).gds FORCE
	@$(call digest,$(R11_VIEWS_INPUTS))

$(R11_VIEWS)/$(DESIGN_TOP).lef: $(STAMPS)/r11-views
	$(call write_views,$(R11_FINAL),$(R11_VIEWS),r11-views)

r11-views: $(R11_VIEWS)/$(DESIGN_TOP).lef
# scan shift through every chain of the ECO netlist, and the four-state reset
# runs of the patched testbench on that netlist with the kit's cell models
r11-scan: $(R11_FINAL)/$(DESIGN_TOP).gds
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(R11_FINAL)/$(DESIGN_TOP).v SCAN_CHAINS=$(R11_FINAL)/chains.txt \
	  SIM_BUILD=$(R11)/sim

R11_BENCH_FILES = $(addprefix $(R11_RELEASE_SRC)/,$(BENCH_FILES))
r11-xcheck: $(R11_FINAL)/$(DESIGN_TOP).gds $(R11_RELEASE_SRC)/design.json
	mkdir -p $(R11)/sim
	sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' $(R11_FINAL)/$(DESIGN_TOP).v > $(R11)/sim/xcheck_netlist.v
	$(MAKE) --no-print-directory xcheck SIM_BUILD=$(R11)/sim XCHECK_RTL=$(R11)/sim/xcheck_netlist.v XCHECK_FLAGS=-nospecify \
	  XCHECK_MODELS='$(addprefix -v ,$(SCAN_CELL_MODELS))' XCHECK_BENCH='$(R11_BENCH_FILES)'

# release 1.1: the ECO layout, its views and proofs, the sign-off of the ECO
# configuration with the checks of our own, then its release bars
R11_CHECKS := CHECK_LAYOUT=$(R11_FINAL) BUMPS=$(R11)/bumps CLOCKS=$(R11)/clocks
r11-signoff: r11-views r11-equiv
	status=0; signoff run signoff/$(DESIGN_TOP)_eco.toml || status=1; \
	$(MAKE) --no-print-directory check-views CHECK_VIEW_DIR=$(R11_VIEWS) CHECK_VIEWS=$(R11)/check_views \
	  SIGNOFF_TIMING=$(BUILD)/signoff/$(DESIGN_TOP)_eco/timing || status=1; \
	$(MAKE) --no-print-directory check-clocks check-bumps $(R11_CHECKS) || status=1; \
	$(MAKE) --no-print-directory r11-scan || status=1; \
	$(MAKE) --no-print-directory r11-xcheck || status=1; \
	tclsh scripts/vt_share.tcl $(R11_FINAL)/$(DESIGN_TOP).v || status=1; \
	exit $$status

release-1.1:
	status=0; $(MAKE) --no-print-directory r11-signoff || status=1; \
	signoff run signoff/$(DESIGN_TOP)_eco.toml --release --out $(BUILD)/signoff_eco_release || status=1; \
	exit $$status

# setup and hold of the groups that the ECO touches, before and after, at each corner
r11-report: $(R11_FINAL)/$(DESIGN_TOP).gds
	for release in 1.0 1.1; do for corner in slow fast; do \
	  db=$$( [ $$release = 1.0 ] && echo $(FINAL) || echo $(R11_FINAL) ); \
	  mkdir -p $(R11)/report/$$release-$$corner; \
	  STAGE_DIR=$(R11)/report/$$release-$$corner STAGE_DB=$$db/$(DESIGN_TOP).odb REPORT_CORNER=$$corner \
	    $(call layout,flow/report_eco.tcl,$(R11)/report/$$release-$$corner) || exit 1; \
	  echo "release $$release"; grep '^eco group' $(R11)/report/$$release-$$corner/stage.log; \
	done; done

# the ECO layout with its new cells marked by part
ECO_LEGEND := '\#00ff00' 'sign side-band' '\#ffff00' 'extrinsic negation' '\#00ffff' 'a-priori negation' \
  '\#ff00ff' 'register file'
r11-picture: $(R11_FINAL)/$(DESIGN_TOP).gds
	mkdir -p $(R11)/pictures
	QT_QPA_PLATFORM=offscreen STAGE_DEF=$(R11_FINAL)/$(DESIGN_TOP).def STAGE_IMAGE=$(R11)/pictures/eco.png PICTURE_WIDTH=1280 \
	  timeout 600 openroad -gui -no_init -no_splash flow/picture_eco.tcl > $(R11)/pictures/eco.log 2>&1
	grep '^eco part' $(R11)/pictures/eco.log
	tclsh scripts/legend.tcl $(R11)/pictures/legend.png 640 $(ECO_LEGEND)
	convert $(R11)/pictures/eco.png -resize 640x $(R11)/pictures/legend.png -append +dither -colors 48 -set comment 'made by make r11-picture from the release 1.1 layout' doc/eco_1_1.png

r11-eco: $(R11_ECO)/$(DESIGN_TOP).odb
r11-gds: $(R11_FINAL)/$(DESIGN_TOP).gds
r11-src: $(R11_SRC)/design.json
r11-synth: $(R11_SYNTH)/$(DESIGN_TOP).v

# release 1.2: release 1.1's patches, then those of eco/1.2/, on a copy of the design
R12 := $(BUILD)/r12
R12_SRC := $(R12)/src
R12_PATCHES := $(ECO_PATCHES) $(sort $(wildcard eco/1.2/*.patch))
R12_RTL_FILES := $(addprefix $(R12_SRC)/,$(RTL_FILES))
R12_SOURCES := $(R12_PATCHES) design.json $(sort $(wildcard rtl/*.sv model/* tb/*.sv sim/*.sv))
$(STAMPS)/r12-src: FORCE
	@$(call digest,$(R12_SOURCES))

$(R12_SRC)/design.json: $(STAMPS)/r12-src
	rm -rf $(R12_SRC) && mkdir -p $(R12_SRC)
	cp -r rtl model tb sim design.json $(R12_SRC)/
	for patch in $(R12_PATCHES); do patch -s -p1 -d $(R12_SRC) < $$patch || exit 1; done
	sed -i 's#"\(rtl\|model\|tb\|sim\)/#"$(R12_SRC)/\1/#' $(R12_SRC)/design.json

R12_SYNTH := $(R12)/synth
$(STAMPS)/r12-synth: $(R12_SRC)/design.json FORCE
	@$(call digest,$(R12_RTL_FILES) $(FLOW_SDC) tools/synth.tcl tools/tools.mk)

$(R12_SYNTH)/$(DESIGN_TOP).v: $(STAMPS)/r12-synth
	rm -rf $(R12_SYNTH) && mkdir -p $(R12_SYNTH)
	DESIGN_FILES='$(R12_RTL_FILES)' $(call synthesize,$(R12_SYNTH))

# release 1.2's design: the patched copy with the power-up change last, for
# the sign-off, the proofs and the benches, and its synthesized netlist, the
# patched copy's synthesis with the power-up edit
R12_RELEASE := $(R12)/release
R12_RELEASE_SRC := $(R12_RELEASE)/src
R12_RELEASE_RTL := $(addprefix $(R12_RELEASE_SRC)/,$(RTL_FILES))
$(STAMPS)/r12-release-src: FORCE
	@$(call digest,$(R12_SOURCES) $(R12_POWER_UP))

$(R12_RELEASE_SRC)/design.json: $(STAMPS)/r12-release-src
	rm -rf $(R12_RELEASE_SRC) && mkdir -p $(R12_RELEASE_SRC)
	cp -r rtl model tb sim design.json $(R12_RELEASE_SRC)/
	for patch in $(R12_PATCHES) $(R12_POWER_UP); do patch -s -p1 -d $(R12_RELEASE_SRC) < $$patch || exit 1; done
	sed -i 's#"\(rtl\|model\|tb\|sim\)/#"$(R12_RELEASE_SRC)/\1/#' $(R12_RELEASE_SRC)/design.json

$(STAMPS)/r12-release-synth: $(R12_SYNTH)/$(DESIGN_TOP).v FORCE
	@$(call digest,$(R12_SYNTH)/$(DESIGN_TOP).v $(POWER_UP_NETLIST_INPUTS))

$(R12_RELEASE)/synth/$(DESIGN_TOP).v: $(STAMPS)/r12-release-synth
	$(call power_up_netlist,$(R12_SYNTH)/$(DESIGN_TOP).v,$(R12_RELEASE)/synth)

.PHONY: r12-release-src r12-release-synth
r12-release-src: $(R12_RELEASE_SRC)/design.json
r12-release-synth: $(R12_RELEASE)/synth/$(DESIGN_TOP).v

# spare clusters and the REVISION ties on release 1.1's final database
R12_ECO := $(R12)/eco
R12_ECO_INPUTS := $(R11_ECO)/$(DESIGN_TOP).odb $(FLOW_COMMON) flow/spare_eco.tcl flow/eco_edit.tcl flow/report_routed.tcl \
  scripts/clock_skew.tcl
$(STAMPS)/r12-eco: $(R11_ECO)/$(DESIGN_TOP).odb FORCE
	@$(call digest,$(R12_ECO_INPUTS))

$(R12_ECO)/$(DESIGN_TOP).odb: $(STAMPS)/r12-eco
	rm -rf $(R12_ECO) $(STAMPS)/r12-gds && mkdir -p $(R12_ECO)
	STAGE_DIR=$(R12_ECO) STAGE_DB=$(R11_ECO)/$(DESIGN_TOP).odb $(call layout,flow/spare_eco.tcl,$(R12_ECO))
	grep '^eco' $(R12_ECO)/stage.log | grep -v '^eco cluster'
	grep -A6 '^routed timing' $(R12_ECO)/stage.log

R12_FINAL := $(R12)/final
$(STAMPS)/r12-gds: $(R12_ECO)/$(DESIGN_TOP).odb FORCE
	@$(call digest,$(R12_ECO)/$(DESIGN_TOP).odb scripts/stream_gds.py)

# release 1.1's final layout holds the scan chains and the frozen start
$(R12_FINAL)/$(DESIGN_TOP).gds: $(STAMPS)/r12-gds $(R11_FINAL)/$(DESIGN_TOP).gds
	rm -rf $(R12_FINAL) && mkdir -p $(R12_FINAL)
	cp $(R12_ECO)/$(DESIGN_TOP).odb $(R12_ECO)/$(DESIGN_TOP).def $(R12_ECO)/$(DESIGN_TOP).v $(R11_FINAL)/chains.txt $(R12_FINAL)/
	STAGE_DEF=$(R12_FINAL)/$(DESIGN_TOP).def STAGE_GDS=$@ GDS_FILES='$(CELL_GDS)' \
	  klayout -zz -r scripts/stream_gds.py > $(R12_FINAL)/gds.log 2>&1 || { tail -20 $(R12_FINAL)/gds.log; exit 1; }
	tail -2 $(R12_FINAL)/gds.log

# the two proofs of release 1.1
r12-equiv: $(R12_FINAL)/$(DESIGN_TOP).gds $(R12_RELEASE)/synth/$(DESIGN_TOP).v $(R12_RELEASE_SRC)/design.json
	$(call equivalence,$(R12_SYNTH)/$(DESIGN_TOP).v,$(R12)/equiv_rtl,$(R12_SYNTH),$(R12_RTL_FILES))
	$(call netlist_equivalence,$(R12_RELEASE)/synth/$(DESIGN_TOP).v,$(R12_FINAL)/$(DESIGN_TOP).v,$(R12)/equiv_eco,$(R12_RELEASE_RTL))

R12_VIEWS := $(R12)/views
R12_VIEWS_INPUTS := $(R12_FINAL)/$(DESIGN_TOP).gds $(FLOW_COMMON) constraints/shift.sdc flow/views.tcl flow/extract.tcl \
  flow/cover_lef.tcl flow/pin_access.tcl
$(STAMPS)/r12-views: $(R12_FINAL)/$(DESIGN_TOP).gds FORCE
	@$(call digest,$(R12_VIEWS_INPUTS))

$(R12_VIEWS)/$(DESIGN_TOP).lef: $(STAMPS)/r12-views
	$(call write_views,$(R12_FINAL),$(R12_VIEWS),r12-views)

r12-views: $(R12_VIEWS)/$(DESIGN_TOP).lef

r12-scan: $(R12_FINAL)/$(DESIGN_TOP).gds
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(R12_FINAL)/$(DESIGN_TOP).v SCAN_CHAINS=$(R12_FINAL)/chains.txt \
	  SIM_BUILD=$(R12)/sim

R12_BENCH_FILES = $(addprefix $(R12_RELEASE_SRC)/,$(BENCH_FILES))
r12-xcheck: $(R12_FINAL)/$(DESIGN_TOP).gds $(R12_RELEASE_SRC)/design.json
	mkdir -p $(R12)/sim
	sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' $(R12_FINAL)/$(DESIGN_TOP).v > $(R12)/sim/xcheck_netlist.v
	$(MAKE) --no-print-directory xcheck SIM_BUILD=$(R12)/sim XCHECK_RTL=$(R12)/sim/xcheck_netlist.v XCHECK_FLAGS=-nospecify \
	  XCHECK_MODELS='$(addprefix -v ,$(SCAN_CELL_MODELS))' XCHECK_BENCH='$(R12_BENCH_FILES)'

# the spare clusters and the REVISION ties of a final layout
SPARES := $(BUILD)/spares
REVISION_BITS ?= 0x0102
check-spares: $(CHECK_LAYOUT)/$(DESIGN_TOP).odb
	rm -rf $(SPARES) && mkdir -p $(SPARES)
	STAGE_DIR=$(SPARES) STAGE_DB=$(CHECK_LAYOUT)/$(DESIGN_TOP).odb REVISION_BITS=$(REVISION_BITS) \
	  $(call layout,scripts/check_spares.tcl,$(SPARES)) || \
	  { grep '^spares' $(SPARES)/stage.log | grep -v '^spares cluster'; exit 1; }
	grep '^spares' $(SPARES)/stage.log | grep -v '^spares cluster'

# release 1.2: the ECO layout, its views and proofs, the sign-off of its
# configuration with the checks of our own, then its release bars
R12_CHECKS := CHECK_LAYOUT=$(R12_FINAL) BUMPS=$(R12)/bumps CLOCKS=$(R12)/clocks
r12-signoff: r12-views r12-equiv
	status=0; signoff run signoff/$(DESIGN_TOP)_r12.toml || status=1; \
	$(MAKE) --no-print-directory check-views CHECK_VIEW_DIR=$(R12_VIEWS) CHECK_VIEWS=$(R12)/check_views \
	  SIGNOFF_TIMING=$(BUILD)/signoff/$(DESIGN_TOP)_r12/timing || status=1; \
	$(MAKE) --no-print-directory check-clocks check-bumps $(R12_CHECKS) || status=1; \
	$(MAKE) --no-print-directory check-spares CHECK_LAYOUT=$(R12_FINAL) SPARES=$(R12)/spares || status=1; \
	$(MAKE) --no-print-directory r12-scan || status=1; \
	$(MAKE) --no-print-directory r12-xcheck || status=1; \
	tclsh scripts/vt_share.tcl $(R12_FINAL)/$(DESIGN_TOP).v || status=1; \
	exit $$status

release-1.2:
	status=0; $(MAKE) --no-print-directory r12-signoff || status=1; \
	signoff run signoff/$(DESIGN_TOP)_r12.toml --release --out $(BUILD)/signoff_r12_release || status=1; \
	exit $$status

# setup and hold of each group of the path report, one release against the
# next, at each corner: $(1) and $(2) the releases, $(3) and $(4) their final
# layouts, $(5) the report folder
define compare_releases
	for release in $(1) $(2); do for corner in slow fast; do \
	  db=$$( [ $$release = $(1) ] && echo $(3) || echo $(4) ); \
	  rm -rf $(5)/$$release-$$corner && mkdir -p $(5)/$$release-$$corner; \
	  sdc=$$( [ $$release = $(1) ] && echo $(or $(6),$(FLOW_SDC)) || echo $(or $(7),$(FLOW_SDC)) ); \
	  STAGE_DIR=$(5)/$$release-$$corner STAGE_DB=$$db/$(DESIGN_TOP).odb REPORT_CORNER=$$corner FLOW_SDC=$$sdc \
	    $(call layout,flow/report_release.tcl,$(5)/$$release-$$corner) || exit 1; \
	  grep '^release group ' $(5)/$$release-$$corner/stage.log | sed 's/^release group //' > $(5)/$$release-$$corner.txt; \
	done; done
	for corner in slow fast; do echo "groups at $$corner: setup $(1), $(2), change; hold $(1), $(2), change (ps)"; \
	  paste -d '|' $(5)/$(1)-$$corner.txt $(5)/$(2)-$$corner.txt | \
	  awk -F'|' '{ split($$1, a, " +setup +| +hold +"); split($$2, b, " +setup +| +hold +"); \
	    printf "%-36s %8.1f %8.1f %6.1f   %8s %8s %6s\n", a[1], a[2], b[2], b[2] - a[2], a[3], b[3], \
	      (a[3] == "untimed") ? "" : sprintf("%.1f", b[3] - a[3]) }'; \
	done | tee $(5)/groups.txt
endef

r12-report: $(R12_FINAL)/$(DESIGN_TOP).gds
	$(call compare_releases,1.1,1.2,$(R11_FINAL),$(R12_FINAL),$(R12)/report)

# the release 1.2 layout with its spare clusters and REVISION cells marked
SPARE_LEGEND := '\#00ff00' 'spare cluster' '\#ffff00' 'control cluster (6 flip-flops)' '\#00ffff' 'REVISION gates and ties'
r12-picture: $(R12_FINAL)/$(DESIGN_TOP).gds
	mkdir -p $(R12)/pictures
	QT_QPA_PLATFORM=offscreen STAGE_DEF=$(R12_FINAL)/$(DESIGN_TOP).def STAGE_IMAGE=$(R12)/pictures/spares.png PICTURE_WIDTH=1280 \
	  timeout 600 openroad -gui -no_init -no_splash flow/picture_spares.tcl > $(R12)/pictures/spares.log 2>&1
	grep '^spare picture' $(R12)/pictures/spares.log
	tclsh scripts/legend.tcl $(R12)/pictures/legend.png 640 $(SPARE_LEGEND)
	convert $(R12)/pictures/spares.png -resize 640x $(R12)/pictures/legend.png -append +dither -colors 48 -set comment 'made by make r12-picture from the release 1.2 layout' doc/eco_1_2.png

r12-src: $(R12_SRC)/design.json
r12-synth: $(R12_SYNTH)/$(DESIGN_TOP).v
r12-eco: $(R12_ECO)/$(DESIGN_TOP).odb
r12-gds: $(R12_FINAL)/$(DESIGN_TOP).gds

# release 1.3: release 1.2's patches, then those of eco/1.3/, on a copy of the design
R13 := $(BUILD)/r13
R13_SRC := $(R13)/src
R13_PATCHES := $(R12_PATCHES) $(sort $(wildcard eco/1.3/*.patch))
R13_RTL_FILES := $(addprefix $(R13_SRC)/,$(RTL_FILES))
R13_SOURCES := $(R13_PATCHES) design.json $(sort $(wildcard rtl/*.sv model/* tb/*.sv sim/*.sv))
$(STAMPS)/r13-src: FORCE
	@$(call digest,$(R13_SOURCES))

$(R13_SRC)/design.json: $(STAMPS)/r13-src
	rm -rf $(R13_SRC) && mkdir -p $(R13_SRC)
	cp -r rtl model tb sim design.json $(R13_SRC)/
	for patch in $(R13_PATCHES); do patch -s -p1 -d $(R13_SRC) < $$patch || exit 1; done
	sed -i 's#"\(rtl\|model\|tb\|sim\)/#"$(R13_SRC)/\1/#' $(R13_SRC)/design.json

R13_SYNTH := $(R13)/synth
$(STAMPS)/r13-synth: $(R13_SRC)/design.json FORCE
	@$(call digest,$(R13_RTL_FILES) $(FLOW_SDC) tools/synth.tcl tools/tools.mk)

$(R13_SYNTH)/$(DESIGN_TOP).v: $(STAMPS)/r13-synth
	rm -rf $(R13_SYNTH) && mkdir -p $(R13_SYNTH)
	DESIGN_FILES='$(R13_RTL_FILES)' $(call synthesize,$(R13_SYNTH))

# release 1.3's design: the patched copy with the power-up change last, for
# the sign-off, the proofs and the benches, and its synthesized netlist, the
# patched copy's synthesis with the power-up edit
R13_RELEASE := $(R13)/release
R13_RELEASE_SRC := $(R13_RELEASE)/src
R13_RELEASE_RTL := $(addprefix $(R13_RELEASE_SRC)/,$(RTL_FILES))
$(STAMPS)/r13-release-src: FORCE
	@$(call digest,$(R13_SOURCES) $(R13_POWER_UP))

$(R13_RELEASE_SRC)/design.json: $(STAMPS)/r13-release-src
	rm -rf $(R13_RELEASE_SRC) && mkdir -p $(R13_RELEASE_SRC)
	cp -r rtl model tb sim design.json $(R13_RELEASE_SRC)/
	for patch in $(R13_PATCHES) $(R13_POWER_UP); do patch -s -p1 -d $(R13_RELEASE_SRC) < $$patch || exit 1; done
	sed -i 's#"\(rtl\|model\|tb\|sim\)/#"$(R13_RELEASE_SRC)/\1/#' $(R13_RELEASE_SRC)/design.json

$(STAMPS)/r13-release-synth: $(R13_SYNTH)/$(DESIGN_TOP).v FORCE
	@$(call digest,$(R13_SYNTH)/$(DESIGN_TOP).v $(POWER_UP_NETLIST_INPUTS))

$(R13_RELEASE)/synth/$(DESIGN_TOP).v: $(STAMPS)/r13-release-synth
	$(call power_up_netlist,$(R13_SYNTH)/$(DESIGN_TOP).v,$(R13_RELEASE)/synth)

.PHONY: r13-release-src r13-release-synth
r13-release-src: $(R13_RELEASE_SRC)/design.json
r13-release-synth: $(R13_RELEASE)/synth/$(DESIGN_TOP).v

# the metal-only change on release 1.2's final database, with its spare cells
R13_ECO := $(R13)/eco
R13_ECO_INPUTS := $(R12_ECO)/$(DESIGN_TOP).odb $(FLOW_COMMON) flow/metal_eco.tcl flow/eco_edit.tcl flow/report_routed.tcl \
  scripts/clock_skew.tcl
$(STAMPS)/r13-eco: $(R12_ECO)/$(DESIGN_TOP).odb FORCE
	@$(call digest,$(R13_ECO_INPUTS))

$(R13_ECO)/$(DESIGN_TOP).odb: $(STAMPS)/r13-eco
	rm -rf $(R13_ECO) $(STAMPS)/r13-gds && mkdir -p $(R13_ECO)
	STAGE_DIR=$(R13_ECO) STAGE_DB=$(R12_ECO)/$(DESIGN_TOP).odb $(call layout,flow/metal_eco.tcl,$(R13_ECO))
	grep '^eco' $(R13_ECO)/stage.log
	grep -A6 '^routed timing' $(R13_ECO)/stage.log

R13_FINAL := $(R13)/final
$(STAMPS)/r13-gds: $(R13_ECO)/$(DESIGN_TOP).odb FORCE
	@$(call digest,$(R13_ECO)/$(DESIGN_TOP).odb scripts/stream_gds.py)

# release 1.2's final layout is the frozen start and the masks' reference
$(R13_FINAL)/$(DESIGN_TOP).gds: $(STAMPS)/r13-gds $(R12_FINAL)/$(DESIGN_TOP).gds
	rm -rf $(R13_FINAL) && mkdir -p $(R13_FINAL)
	cp $(R13_ECO)/$(DESIGN_TOP).odb $(R13_ECO)/$(DESIGN_TOP).def $(R13_ECO)/$(DESIGN_TOP).v $(R13_ECO)/chains.txt $(R13_FINAL)/
	STAGE_DEF=$(R13_FINAL)/$(DESIGN_TOP).def STAGE_GDS=$@ GDS_FILES='$(CELL_GDS)' \
	  klayout -zz -r scripts/stream_gds.py > $(R13_FINAL)/gds.log 2>&1 || { tail -20 $(R13_FINAL)/gds.log; exit 1; }
	tail -2 $(R13_FINAL)/gds.log

# the two proofs of release 1.1
r13-equiv: $(R13_FINAL)/$(DESIGN_TOP).gds $(R13_RELEASE)/synth/$(DESIGN_TOP).v $(R13_RELEASE_SRC)/design.json
	$(call equivalence,$(R13_SYNTH)/$(DESIGN_TOP).v,$(R13)/equiv_rtl,$(R13_SYNTH),$(R13_RTL_FILES))
	$(call netlist_equivalence,$(R13_RELEASE)/synth/$(DESIGN_TOP).v,$(R13_FINAL)/$(DESIGN_TOP).v,$(R13)/equiv_eco,$(R13_RELEASE_RTL))

# the views of release 1.3 time the inputs of a gate one by one, as the
# sign-off's timer does; earlier releases keep the views they were written with
R13_VIEWS := $(R13)/views
R13_VIEWS_INPUTS := $(R13_FINAL)/$(DESIGN_TOP).gds $(FLOW_COMMON) constraints/shift.sdc flow/views.tcl flow/extract.tcl \
  flow/cover_lef.tcl flow/pin_access.tcl $(ROUTER_HOOKS)/views.tcl
$(STAMPS)/r13-views: $(R13_FINAL)/$(DESIGN_TOP).gds FORCE
	@$(call digest,$(R13_VIEWS_INPUTS))

$(R13_VIEWS)/$(DESIGN_TOP).lef: export VIEW_SEPARATE_INPUTS := 1
$(R13_VIEWS)/$(DESIGN_TOP).lef: $(STAMPS)/r13-views
	$(call write_views,$(R13_FINAL),$(R13_VIEWS),r13-views)

r13-views: $(R13_VIEWS)/$(DESIGN_TOP).lef

r13-scan: $(R13_FINAL)/$(DESIGN_TOP).gds
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(R13_FINAL)/$(DESIGN_TOP).v SCAN_CHAINS=$(R13_FINAL)/chains.txt \
	  SIM_BUILD=$(R13)/sim

R13_BENCH_FILES = $(addprefix $(R13_RELEASE_SRC)/,$(BENCH_FILES))
r13-xcheck: $(R13_FINAL)/$(DESIGN_TOP).gds $(R13_RELEASE_SRC)/design.json
	mkdir -p $(R13)/sim
	sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' $(R13_FINAL)/$(DESIGN_TOP).v > $(R13)/sim/xcheck_netlist.v
	$(MAKE) --no-print-directory xcheck SIM_BUILD=$(R13)/sim XCHECK_RTL=$(R13)/sim/xcheck_netlist.v XCHECK_FLAGS=-nospecify \
	  XCHECK_MODELS='$(addprefix -v ,$(SCAN_CELL_MODELS))' XCHECK_BENCH='$(R13_BENCH_FILES)'

# masks of release 1.3 against release 1.2: metal and via layers only
MASKS_OLD ?= $(R12_FINAL)/$(DESIGN_TOP).gds
MASKS_NEW ?= $(R13_FINAL)/$(DESIGN_TOP).gds
MASKS := $(BUILD)/masks
MASKS_PYTHON ?= $(or $(PYTHON_EXE),/opt/eda/bin/python)
check-masks: $(MASKS_OLD) $(MASKS_NEW)
	mkdir -p $(MASKS)
	$(MASKS_PYTHON) scripts/compare_masks.py $(MASKS_OLD) $(MASKS_NEW) > $(MASKS)/masks.txt; \
	  status=$$?; cat $(MASKS)/masks.txt; exit $$status

# release 1.3: the metal-only layout, its views and proofs, the sign-off of its
# configuration with the checks of our own, then its release bars
R13_CHECKS := CHECK_LAYOUT=$(R13_FINAL) BUMPS=$(R13)/bumps CLOCKS=$(R13)/clocks
r13-signoff: r13-views r13-equiv
	status=0; signoff run signoff/$(DESIGN_TOP)_r13.toml || status=1; \
	$(MAKE) --no-print-directory check-views CHECK_VIEW_DIR=$(R13_VIEWS) CHECK_VIEWS=$(R13)/check_views \
	  SIGNOFF_TIMING=$(BUILD)/signoff/$(DESIGN_TOP)_r13/timing || status=1; \
	$(MAKE) --no-print-directory check-clocks check-bumps $(R13_CHECKS) || status=1; \
	$(MAKE) --no-print-directory check-spares CHECK_LAYOUT=$(R13_FINAL) SPARES=$(R13)/spares REVISION_BITS=0x0103 \
	  SPARES_START=$(R12_FINAL) || status=1; \
	$(MAKE) --no-print-directory check-masks MASKS=$(R13)/masks || status=1; \
	$(MAKE) --no-print-directory r13-scan || status=1; \
	$(MAKE) --no-print-directory r13-xcheck || status=1; \
	tclsh scripts/vt_share.tcl $(R13_FINAL)/$(DESIGN_TOP).v || status=1; \
	exit $$status

release-1.3:
	status=0; $(MAKE) --no-print-directory r13-signoff || status=1; \
	signoff run signoff/$(DESIGN_TOP)_r13.toml --release --out $(BUILD)/signoff_r13_release || status=1; \
	exit $$status

r13-report: $(R13_FINAL)/$(DESIGN_TOP).gds
	$(call compare_releases,1.2,1.3,$(R12_FINAL),$(R13_FINAL),$(R13)/report)

# the release 1.3 layout with the spares in use and the nets routed again, and the change up close
METAL_LEGEND := '\#00ff00' 'spare in use' '\#ffff00' 'free spare' '\#00ffff' 'REVISION bit 0 ties' '\#ff00ff' 'net routed again'
r13-picture: $(R13_FINAL)/$(DESIGN_TOP).gds
	mkdir -p $(R13)/pictures
	QT_QPA_PLATFORM=offscreen STAGE_DEF=$(R13_FINAL)/$(DESIGN_TOP).def ROUTED_LIST=$(R13_ECO)/rerouted.txt PICTURE_WIDTH=1280 \
	  STAGE_IMAGE=$(R13)/pictures/die.png ZOOM_IMAGE=$(R13)/pictures/zoom.png ZOOM_AREA='92 0 150 36' \
	  timeout 600 openroad -gui -no_init -no_splash flow/picture_metal_eco.tcl > $(R13)/pictures/picture.log 2>&1
	grep '^metal picture' $(R13)/pictures/picture.log
	tclsh scripts/legend.tcl $(R13)/pictures/legend.png 1280 $(METAL_LEGEND)
	convert \( $(R13)/pictures/die.png -resize 640x \) \( $(R13)/pictures/zoom.png -resize x$$(convert $(R13)/pictures/die.png -resize 640x -format %h info:) \) +append \
	  $(R13)/pictures/legend.png -append -resize 960x +dither -colors 48 -set comment 'made by make r13-picture from the release 1.3 layout' doc/eco_1_3.png

r13-src: $(R13_SRC)/design.json
r13-synth: $(R13_SYNTH)/$(DESIGN_TOP).v
r13-eco: $(R13_ECO)/$(DESIGN_TOP).odb
r13-gds: $(R13_FINAL)/$(DESIGN_TOP).gds

# the feed points of the drop analysis, from the final grid, against those in the configuration
BUMPS := $(BUILD)/bumps
CHECK_LAYOUT ?= $(FINAL)
BUMPS_CONFIG ?= signoff/$(DESIGN_TOP).toml
check-bumps: $(CHECK_LAYOUT)/$(DESIGN_TOP).odb
	mkdir -p $(BUMPS)
	STAGE_DIR=$(BUMPS) STAGE_DB=$(CHECK_LAYOUT)/$(DESIGN_TOP).odb $(call layout,flow/check_bumps.tcl,$(BUMPS))
	grep '^bump sites' $(BUMPS)/stage.log
	grep '^sources\.' $(BUMPS)/stage.log > $(BUMPS)/grid.txt
	grep '^sources\.' $(BUMPS_CONFIG) > $(BUMPS)/configured.txt
	cmp -s $(BUMPS)/grid.txt $(BUMPS)/configured.txt || { echo 'FAIL: power.sources differ from the grid'; exit 1; }
	grep -q '^bump sites PASS' $(BUMPS)/stage.log

# clock skew and insertion delay of the final layout, on extracted wires
CLOCKS := $(BUILD)/clocks
check-clocks: $(CHECK_LAYOUT)/$(DESIGN_TOP).odb
	mkdir -p $(CLOCKS)
	STAGE_DIR=$(CLOCKS) STAGE_DB=$(CHECK_LAYOUT)/$(DESIGN_TOP).odb $(call layout,flow/check_clocks.tcl,$(CLOCKS))
	sed -n '/^clock skew$$/,/^clock skew [PF]/p' $(CLOCKS)/stage.log
	grep -q '^clock skew PASS' $(CLOCKS)/stage.log

# continuous integration: the flow through global placement and its checks
ci-flow: gplace check-floorplan check-vt

equiv: $(GPLACE)/$(DESIGN_TOP).odb
	$(call equivalence,$(GPLACE)/$(DESIGN_TOP).v,$(BUILD)/equiv,$(SYNTH))

EARLY_DEF ?= $(GPLACE)/$(DESIGN_TOP).def
early: $(GPLACE)/$(DESIGN_TOP).odb
	signoff run signoff/$(DESIGN_TOP).toml --early $(EARLY_DEF)

check-floorplan: $(GPLACE)/$(DESIGN_TOP).odb
	STAGE_DEF=$(GPLACE)/$(DESIGN_TOP).def openroad -no_init -no_splash -exit scripts/check_floorplan.tcl 2>&1 | tee $(GPLACE)/check_floorplan.log | grep -E '^(check|FAIL|PASS)'; \
	grep -q '^PASS' $(GPLACE)/check_floorplan.log

check-vt: $(GPLACE)/$(DESIGN_TOP).odb
	tclsh scripts/vt_share.tcl $(GPLACE)/$(DESIGN_TOP).v

# a second synthesis that groups the cells by module, for the count by unit
UNITS := $(BUILD)/units
cell-counts: $(SYNTH)/$(DESIGN_TOP).v
	rm -rf $(UNITS) && mkdir -p $(UNITS)
	SYNTH_BY_UNIT=1 $(call synthesize,$(UNITS))
	tclsh scripts/cell_counts.tcl $(UNITS)/$(DESIGN_TOP).v u_detector | tee $(UNITS)/unit_counts.txt
	tclsh scripts/vt_share.tcl $(SYNTH)/$(DESIGN_TOP).v

# the layout picture of a stage, as in: make picture STAGE_PICTURE=final
STAGE_PICTURE ?= place
picture: $(BUILD)/$(STAGE_PICTURE)/$(DESIGN_TOP).odb
	QT_QPA_PLATFORM=offscreen STAGE_DEF=$(BUILD)/$(STAGE_PICTURE)/$(DESIGN_TOP).def STAGE_IMAGE=$(BUILD)/$(STAGE_PICTURE)/$(DESIGN_TOP).png \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/$(STAGE_PICTURE)/picture.log 2>&1

# the picture of the README, from the final layout, with the top mesh blended in
PICTURES := $(BUILD)/pictures
layout-picture: $(FINAL)/$(DESIGN_TOP).odb
	mkdir -p $(PICTURES)
	QT_QPA_PLATFORM=offscreen STAGE_DEF=$(FINAL)/$(DESIGN_TOP).def STAGE_IMAGE=$(PICTURES)/layout.png \
	  GRID_IMAGE=$(PICTURES)/layout_grid.png openroad -no_init -no_splash -exit flow/picture.tcl > $(PICTURES)/layout.log 2>&1
	convert $(PICTURES)/layout.png $(PICTURES)/layout_grid.png -compose blend -define compose:args=30 -composite \
	  -resize 640x +dither -colors 48 -set comment 'made by make layout-picture from the final layout' doc/layout.png

# worst routed path of each group of the data flow at SS, and the global route's usage
.PHONY: report-groups unit-picture
GROUPS := $(BUILD)/groups
report-groups: $(FINAL)/$(DESIGN_TOP).odb $(GROUTE)/$(DESIGN_TOP).odb
	rm -rf $(GROUPS) && mkdir -p $(GROUPS)/timing $(GROUPS)/congestion
	STAGE_DIR=$(GROUPS)/timing STAGE_DB=$(FINAL)/$(DESIGN_TOP).odb $(call layout,flow/report_groups.tcl,$(GROUPS)/timing)
	sed -n '/^group timing$$/,$$p' $(GROUPS)/timing/stage.log
	STAGE_DIR=$(GROUPS)/congestion STAGE_DB=$(GROUTE)/$(DESIGN_TOP).odb $(call layout,flow/report_congestion.tcl,$(GROUPS)/congestion)
	sed -n '/^congestion$$/,$$p' $(GROUPS)/congestion/stage.log
	QT_QPA_PLATFORM=offscreen STAGE_DEF=$(GROUTE)/$(DESIGN_TOP).def STAGE_IMAGE=$(GROUPS)/macros.png PICTURE_WIDTH=1280 \
	  timeout 600 openroad -gui -no_init -no_splash flow/picture_macros.tcl > $(GROUPS)/macros.log 2>&1
	convert -size 1x64 gradient:'#000000'-'#1e3c8c' gradient:'#1e3c8c'-'#1e9650' gradient:'#1e9650'-'#f0d200' \
	  gradient:'#f0d200'-'#ff0000' -append +repage $(GROUPS)/colours.png
	convert $(GROUPS)/congestion/congestion.pgm -blur 0x3 -sample "$$(identify -format %wx%h! $(GROUPS)/macros.png)" \
	  $(GROUPS)/colours.png -clut $(GROUPS)/macros.png -compose lighten -composite -resize 640x $(GROUPS)/heat.png
	convert $(GROUPS)/colours.png -rotate -90 -resize 256x12! +repage -background black -fill white -font DejaVu-Sans \
	  -pointsize 13 label:'  0 to 100% of the tracks in use, M2 to M7' -gravity center +append +repage \
	  -gravity west -extent 640x24 $(GROUPS)/scale.png
	convert $(GROUPS)/heat.png $(GROUPS)/scale.png -append +dither -colors 48 -set comment 'made by make report-groups from the global route' doc/congestion.png

# the final placement, cells coloured by unit
UNIT_LEGEND := '\#00ff00' 'lane 0' '\#ffff00' 'lane 1' '\#00ffff' 'layer exchange' '\#ff00ff' 'soft-symbol mappers' \
  '\#ff0000' 'bank-to-layer reorder' '\#008000' 'layer-to-decoder reorder' '\#800080' 'ports' '\#0000ff' 'register file'
unit-picture: $(FINAL)/$(DESIGN_TOP).odb
	mkdir -p $(PICTURES)
	QT_QPA_PLATFORM=offscreen STAGE_DEF=$(FINAL)/$(DESIGN_TOP).def STAGE_IMAGE=$(PICTURES)/units.png PICTURE_WIDTH=1280 \
	  timeout 600 openroad -gui -no_init -no_splash flow/picture_units.tcl > $(PICTURES)/units.log 2>&1
	grep '^unit ' $(PICTURES)/units.log
	tclsh scripts/legend.tcl $(PICTURES)/legend.png 640 $(UNIT_LEGEND)
	convert $(PICTURES)/units.png -resize 640x $(PICTURES)/legend.png -append +dither -colors 48 -set comment 'made by make unit-picture from the final layout' doc/placement_units.png

# a script of one's own on a stage's database, as in: make query STAGE=place SCRIPT=paths.tcl
STAGE ?= place
query:
	mkdir -p $(BUILD)/query
	STAGE_DIR=$(BUILD)/query STAGE_DB=$(BUILD)/$(STAGE)/$(DESIGN_TOP).odb QUERY_SCRIPT=$(SCRIPT) \
	  $(call layout,flow/query.tcl,$(BUILD)/query)
	cat $(BUILD)/query/stage.log | sed -n '/^query$$/,$$p'

clean:
	rm -rf $(SYNTH) $(FLOORPLAN) $(GPLACE) $(PLACE) $(CTS) $(GROUTE) $(ROUTE) $(ECO) $(FINISH) $(FINAL) $(VIEWS) $(STAMPS) $(BUMPS) $(BUILD)/clocks $(BUILD)/equiv $(UNITS) $(BUILD)/query

# release 2.0: release 1.3's function at a core clock of 0.8333 ns, a new
# layout in release 1.3's outline and pins; release 1.3's patches, then those
# of eco/2.0/, on a copy of the design, and the flow's stages under build/r20
R20 := $(BUILD)/r20
R20_SRC := $(R20)/src
R20_PATCHES := $(R13_PATCHES) $(sort $(wildcard eco/2.0/*.patch))
# the design's files and the REVISION bit that release 2.0 adds
R20_RTL_FILES := $(addprefix $(R20_SRC)/,rtl/mdet_revision_bit.sv $(RTL_FILES))
R20_SOURCES := $(R20_PATCHES) design.json $(sort $(wildcard rtl/*.sv model/* tb/*.sv sim/*.sv))
R20_SDC := constraints/func_2_0.sdc
$(STAMPS)/r20-src: FORCE
	@$(call digest,$(R20_SOURCES))

$(R20_SRC)/design.json: $(STAMPS)/r20-src
	rm -rf $(R20_SRC) && mkdir -p $(R20_SRC)
	cp -r rtl model tb sim design.json $(R20_SRC)/
	for patch in $(R20_PATCHES); do patch -s -p1 -d $(R20_SRC) < $$patch || exit 1; done
	sed -i 's#"\(rtl\|model\|tb\|sim\)/#"$(R20_SRC)/\1/#' $(R20_SRC)/design.json

r20-src: $(R20_SRC)/design.json

# release 2.0's design: the layout's copy with the power-up change last, for
# the sign-off, the proofs and the benches; the layout is built from the copy
# without the change, and the change is made on the finished layout
R20_RELEASE := $(R20)/release
R20_RELEASE_SRC := $(R20_RELEASE)/src
R20_RELEASE_RTL := $(addprefix $(R20_RELEASE_SRC)/,rtl/mdet_revision_bit.sv $(RTL_FILES))
$(STAMPS)/r20-release-src: FORCE
	@$(call digest,$(R20_SOURCES) $(R20_POWER_UP))

$(R20_RELEASE_SRC)/design.json: $(STAMPS)/r20-release-src
	rm -rf $(R20_RELEASE_SRC) && mkdir -p $(R20_RELEASE_SRC)
	cp -r rtl model tb sim design.json $(R20_RELEASE_SRC)/
	for patch in $(R20_PATCHES) $(R20_POWER_UP); do patch -s -p1 -d $(R20_RELEASE_SRC) < $$patch || exit 1; done
	sed -i 's#"\(rtl\|model\|tb\|sim\)/#"$(R20_RELEASE_SRC)/\1/#' $(R20_RELEASE_SRC)/design.json

.PHONY: r20-release-src r20-release-synth
r20-release-src: $(R20_RELEASE_SRC)/design.json
r20-release-synth: r20-synth
	+$(R20_FLOW) release-synth

# a stage of the release 2.0 flow, as in: make r20-place
R20_FLOW = $(MAKE) --no-print-directory BUILD=$(R20) RTL_FILES='$(R20_RTL_FILES)' FLOW_SDC=$(R20_SDC) \
  FLOW_SPARES=flow/spares.tcl FLOW_SETTINGS=flow/settings_2_0.tcl
.PHONY: r20-placed-groups r20-equiv r20-views r20-scan r20-xcheck r20-signoff release-2.0 r20-report r20-picture r20-src r20-trial r20-synth r20-floorplan r20-gplace r20-place r20-cts r20-groute r20-route r20-gds
r20-synth r20-floorplan r20-gplace r20-place r20-cts r20-groute r20-route r20-gds: r20-%: r20-src
	+$(R20_FLOW) $*

R20_FINAL := $(R20)/final
$(R20_FINAL)/$(DESIGN_TOP).gds: r20-gds

# the layout's synthesis against its rtl, and the release's netlist against
# the final one, as for release 1.0
r20-equiv: $(R20_FINAL)/$(DESIGN_TOP).gds r20-release-synth r20-release-src
	$(call equivalence,$(R20)/synth/$(DESIGN_TOP).v,$(R20)/equiv_rtl,$(R20)/synth,$(R20_RTL_FILES))
	$(call netlist_equivalence,$(R20_RELEASE)/synth/$(DESIGN_TOP).v,$(R20_FINAL)/$(DESIGN_TOP).v,$(R20)/equiv_eco,$(R20_RELEASE_RTL))

# the views time the inputs of a gate one by one, as in release 1.3
r20-views: r20-gds
	+$(R20_FLOW) VIEW_SEPARATE_INPUTS=1 VIEWS_INPUTS_EXTRA=$(ROUTER_HOOKS)/views.tcl VIEWS_TARGET=r20-views views

r20-scan: r20-gds
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(R20_FINAL)/$(DESIGN_TOP).v SCAN_CHAINS=$(R20_FINAL)/chains.txt \
	  SIM_BUILD=$(R20)/sim

R20_BENCH_FILES = $(addprefix $(R20_RELEASE_SRC)/,$(BENCH_FILES))
r20-xcheck: r20-gds r20-release-src
	mkdir -p $(R20)/sim
	sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' $(R20_FINAL)/$(DESIGN_TOP).v > $(R20)/sim/xcheck_netlist.v
	$(MAKE) --no-print-directory xcheck SIM_BUILD=$(R20)/sim XCHECK_RTL=$(R20)/sim/xcheck_netlist.v XCHECK_FLAGS=-nospecify \
	  XCHECK_MODELS='$(addprefix -v ,$(SCAN_CELL_MODELS))' XCHECK_BENCH='$(R20_BENCH_FILES)' XCHECK_PERIOD=0.8333

# release 2.0: the layout, its views and proof, the sign-off of its
# configuration with the checks of our own, then its release bars
R20_CHECKS := CHECK_LAYOUT=$(R20_FINAL) BUMPS=$(R20)/bumps CLOCKS=$(R20)/clocks
r20-signoff: r20-views r20-equiv r13-gds
	status=0; signoff run signoff/$(DESIGN_TOP)_r20.toml || status=1; \
	$(MAKE) --no-print-directory check-views CHECK_VIEW_DIR=$(R20)/views CHECK_VIEWS=$(R20)/check_views \
	  SIGNOFF_TIMING=$(BUILD)/signoff/$(DESIGN_TOP)_r20/timing FLOW_SETTINGS=flow/settings_2_0.tcl || status=1; \
	$(MAKE) --no-print-directory check-clocks check-bumps $(R20_CHECKS) || status=1; \
	$(MAKE) --no-print-directory check-spares CHECK_LAYOUT=$(R20_FINAL) SPARES=$(R20)/spares REVISION_BITS=0x0200 || status=1; \
	$(MAKE) --no-print-directory r20-scan || status=1; \
	$(MAKE) --no-print-directory r20-xcheck || status=1; \
	tclsh scripts/vt_share.tcl $(R20_FINAL)/$(DESIGN_TOP).v || status=1; \
	$(MAKE) --no-print-directory r20-traces || status=1; \
	$(R20_PIN_LIST) --check flow/pins_1_3.txt || status=1; \
	exit $$status

# release 2.0 in continuous integration: its configuration's lock, design,
# bench, coverage and mutants, its flow through global placement with the
# floorplan and threshold checks, the proof of the placed netlist and the
# early sign-off of the placed layout
.PHONY: r20-ci
r20-ci: r20-src r20-release-src
	signoff run signoff/$(DESIGN_TOP)_r20.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_ci_r20
	+$(R20_FLOW) ci-flow
	+$(R20_FLOW) equiv
	signoff run signoff/$(DESIGN_TOP)_r20.toml --early $(R20)/gplace/$(DESIGN_TOP).def --out $(BUILD)/signoff_early_r20

# release 2.0's rtl and bench at release 1.3's core period (0.8888 ns): the
# configuration and the design description differ from release 2.0's only in
# that period and their name. It stood in for coverage and mutants while two
# bench runs failed at 0.8333 ns; release 2.0's figures are those of its own
# sign-off at 0.8333 ns. As in: make r20-bench-0888 MUTANT_SEED=2
R20_0888 := $(R20)/at_0888
MUTANT_SEED ?=
.PHONY: r20-bench-0888
r20-bench-0888: r20-release-src
	rm -rf $(R20_0888)/config && mkdir -p $(R20_0888)/config
	sed -e 's/"\(period\|target\)_ns": 0.8333/"\1_ns": 0.8888/' $(R20_RELEASE_SRC)/design.json > $(R20_0888)/config/design.json
	grep -c '"period_ns": 0.8888' $(R20_0888)/config/design.json | grep -qx 1
	sed -e 's#^design = .*#design = "$(R20_0888)/config/design.json"#' signoff/$(DESIGN_TOP)_r20.toml \
	  > $(R20_0888)/config/$(DESIGN_TOP)_r20_0888.toml
	signoff run $(R20_0888)/config/$(DESIGN_TOP)_r20_0888.toml --only bench,coverage,mutants \
	  $(if $(MUTANT_SEED),--seed $(MUTANT_SEED)) --out $(R20_0888)/seed$(or $(MUTANT_SEED),1)

# release 1.3's signal pins, which the release 2.0 floorplan places unchanged:
# make r20-pin-list writes the committed list, r20-signoff compares it with
# release 1.3's final layout
R20_PIN_LIST = python3 scripts/pin_list.py $(R13_FINAL)/$(DESIGN_TOP).def --source "release 1.3's final DEF (make r20-pin-list)"
.PHONY: r20-pin-list
r20-pin-list: r13-gds
	$(R20_PIN_LIST) --out flow/pins_1_3.txt

release-2.0:
	status=0; $(MAKE) --no-print-directory r20-signoff || status=1; \
	signoff run signoff/$(DESIGN_TOP)_r20.toml --release --out $(BUILD)/signoff_r20_release || status=1; \
	exit $$status

# every path group at SS and FF, release 1.3 against release 2.0
r20-report: r20-gds r13-gds
	$(call compare_releases,1.3,2.0,$(R13_FINAL),$(R20_FINAL),$(R20)/report,constraints/func.sdc,$(R20_SDC))

# the release 2.0 layout, with the top mesh blended in
r20-picture: r20-gds
	mkdir -p $(R20)/pictures
	QT_QPA_PLATFORM=offscreen STAGE_DEF=$(R20_FINAL)/$(DESIGN_TOP).def STAGE_IMAGE=$(R20)/pictures/layout.png \
	  GRID_IMAGE=$(R20)/pictures/layout_grid.png openroad -no_init -no_splash -exit flow/picture.tcl > $(R20)/pictures/layout.log 2>&1
	convert $(R20)/pictures/layout.png $(R20)/pictures/layout_grid.png -compose blend -define compose:args=30 -composite \
	  -resize 640x +dither -colors 48 -set comment 'made by make r20-picture from the release 2.0 layout' doc/layout_2_0.png

# the trial: release 1.3's rtl synthesized and placed at 0.8333 ns
R20_TRIAL := $(BUILD)/r20_trial
r20-trial: r13-src
	+$(MAKE) --no-print-directory BUILD=$(R20_TRIAL) RTL_FILES='$(R13_RTL_FILES)' FLOW_SDC=$(R20_SDC) place

# worst placed path of each group of the data flow at SS, as: make r20-placed-groups PLACED_BUILD=build/r20_trial
PLACED_BUILD ?= $(R20)
r20-placed-groups:
	rm -rf $(PLACED_BUILD)/groups && mkdir -p $(PLACED_BUILD)/groups
	STAGE_DIR=$(PLACED_BUILD)/groups STAGE_DB=$(PLACED_BUILD)/place/$(DESIGN_TOP).odb REPORT_PLACED=1 FLOW_SDC=$(R20_SDC) \
	  $(call layout,flow/report_groups.tcl,$(PLACED_BUILD)/groups)
	sed -n '/^group timing$$/,$$p' $(PLACED_BUILD)/groups/stage.log

# release 1.3 against release 2.0 at the ports, over every bench run at the
# core period of release 2.0. Both run under release 2.0's bench: release 1.3's
# rtl with the expected REVISION 0x00000103 (+revision=00000103), which is all
# that the two benches differ in. TRACES_SHIFT=1 delays the stream trace of 2.0
# by one clk cycle, which the comparison must report.
R20_TRACES := $(R20)/traces
R20_TRACES_13 := $(R20_TRACES)/rtl_1_3
R20_PERIOD := 0.8333
TRACES_SHIFT ?= 0
.PHONY: r20-traces
r20-traces: r13-release-src r20-release-src
	rm -rf $(R20_TRACES_13) && mkdir -p $(R20_TRACES_13) && cp -r $(R13_RELEASE_SRC)/sim $(R20_TRACES_13)/
	sed -e 's#"$(R13_RELEASE_SRC)/\(tb\|model\)/#"$(R20_RELEASE_SRC)/\1/#' $(R13_RELEASE_SRC)/design.json > $(R20_TRACES_13)/design.json
	test "$$(tclsh scripts/design_files.tcl $(R20_TRACES_13)/design.json bench_files)" = \
	  "$$(tclsh scripts/design_files.tcl $(R20_RELEASE_SRC)/design.json bench_files)"
	$(call bench_traces,$(R20_TRACES_13),$(R20_TRACES)/1.3,$(R20_PERIOD),+revision=00000103)
	$(call bench_traces,$(R20_RELEASE_SRC),$(R20_TRACES)/2.0,$(R20_PERIOD))
	python3 scripts/compare_traces.py --delay-cycles $(TRACES_SHIFT) --revision-write 0x103 0x200 $(R20_TRACES)/1.3 $(R20_TRACES)/2.0 \
	  > $(R20_TRACES)/compare_shift$(TRACES_SHIFT).txt; \
	  status=$$?; cat $(R20_TRACES)/compare_shift$(TRACES_SHIFT).txt; exit $$status

# release 2.1: release 2.0's function, clock, outline, pins and top grid with
# less power; release 2.0's patches, then those of eco/2.1/, on a copy of the
# design, and the flow's stages under build/r21
R21 := $(BUILD)/r21
R21_SRC := $(R21)/src
R21_PATCHES := $(R20_PATCHES) $(sort $(wildcard eco/2.1/*.patch))
R21_RTL_FILES := $(addprefix $(R21_SRC)/,rtl/mdet_revision_bit.sv $(RTL_FILES))
R21_SOURCES := $(R21_PATCHES) design.json $(sort $(wildcard rtl/*.sv model/* tb/*.sv sim/*.sv))
$(STAMPS)/r21-src: FORCE
	@$(call digest,$(R21_SOURCES))

$(R21_SRC)/design.json: $(STAMPS)/r21-src
	rm -rf $(R21_SRC) && mkdir -p $(R21_SRC)
	cp -r rtl model tb sim design.json $(R21_SRC)/
	for patch in $(R21_PATCHES); do patch -s -p1 -d $(R21_SRC) < $$patch || exit 1; done
	sed -i 's#"\(rtl\|model\|tb\|sim\)/#"$(R21_SRC)/\1/#' $(R21_SRC)/design.json

r21-src: $(R21_SRC)/design.json

# release 2.1's design: the layout's copy with the power-up change last, for
# the sign-off, the proofs and the benches; the layout is built from the copy
# without the change, and the change is made on the finished layout
R21_RELEASE := $(R21)/release
R21_RELEASE_SRC := $(R21_RELEASE)/src
R21_RELEASE_RTL := $(addprefix $(R21_RELEASE_SRC)/,rtl/mdet_revision_bit.sv $(RTL_FILES))
$(STAMPS)/r21-release-src: FORCE
	@$(call digest,$(R21_SOURCES) $(R21_POWER_UP))

$(R21_RELEASE_SRC)/design.json: $(STAMPS)/r21-release-src
	rm -rf $(R21_RELEASE_SRC) && mkdir -p $(R21_RELEASE_SRC)
	cp -r rtl model tb sim design.json $(R21_RELEASE_SRC)/
	for patch in $(R21_PATCHES) $(R21_POWER_UP); do patch -s -p1 -d $(R21_RELEASE_SRC) < $$patch || exit 1; done
	sed -i 's#"\(rtl\|model\|tb\|sim\)/#"$(R21_RELEASE_SRC)/\1/#' $(R21_RELEASE_SRC)/design.json

.PHONY: r21-release-src r21-release-synth
r21-release-src: $(R21_RELEASE_SRC)/design.json
r21-release-synth: r21-synth
	+$(R21_FLOW) release-synth

# the workload run of the 2.1 rtl, whose ports the router plays to price power
R21_WORKLOAD := $(R21)/workload
R21_WORKLOAD_VCD := $(R21_WORKLOAD)/workload.vcd
$(R21_WORKLOAD_VCD): $(R21_SRC)/design.json
	$(call workload_vcd,$(R21_SRC),$@,$(R20_PERIOD))

# a stage of the release 2.1 flow, as in: make r21-place
R21_FLOW = $(MAKE) --no-print-directory BUILD=$(R21) RTL_FILES='$(R21_RTL_FILES)' FLOW_SDC=$(R20_SDC) \
  FLOW_SPARES=flow/spares.tcl FLOW_SETTINGS=flow/settings_2_1.tcl FLOW_EXTRA_INPUTS=$(R21_WORKLOAD_VCD) \
  POWER_TEST_VCD=$(R21_WORKLOAD_VCD)
.PHONY: r21-equiv r21-views r21-scan r21-xcheck r21-signoff release-2.1 r21-report r21-picture r21-src r21-ci r21-traces \
  r21-pin-check r21-power r21-synth r21-floorplan r21-gplace r21-place r21-cts r21-groute r21-route r21-gds
r21-synth r21-floorplan r21-gplace r21-place r21-cts r21-groute r21-route r21-gds: r21-%: r21-src $(R21_WORKLOAD_VCD)
	+$(R21_FLOW) $*

R21_FINAL := $(R21)/final
$(R21_FINAL)/$(DESIGN_TOP).gds: r21-gds

# the final netlist against the release's rtl, in the two proofs of release 2.0
r21-equiv: $(R21_FINAL)/$(DESIGN_TOP).gds r21-release-synth r21-release-src
	$(call equivalence,$(R21)/synth/$(DESIGN_TOP).v,$(R21)/equiv_rtl,$(R21)/synth,$(R21_RTL_FILES))
	$(call netlist_equivalence,$(R21_RELEASE)/synth/$(DESIGN_TOP).v,$(R21_FINAL)/$(DESIGN_TOP).v,$(R21)/equiv_eco,$(R21_RELEASE_RTL))

r21-views: r21-gds
	+$(R21_FLOW) VIEW_SEPARATE_INPUTS=1 VIEWS_INPUTS_EXTRA=$(ROUTER_HOOKS)/views.tcl VIEWS_TARGET=r21-views views

r21-scan: r21-gds
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(R21_FINAL)/$(DESIGN_TOP).v SCAN_CHAINS=$(R21_FINAL)/chains.txt \
	  SIM_BUILD=$(R21)/sim

R21_BENCH_FILES = $(addprefix $(R21_RELEASE_SRC)/,$(BENCH_FILES))
r21-xcheck: r21-gds r21-release-src
	mkdir -p $(R21)/sim
	sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' $(R21_FINAL)/$(DESIGN_TOP).v > $(R21)/sim/xcheck_netlist.v
	$(MAKE) --no-print-directory xcheck SIM_BUILD=$(R21)/sim XCHECK_RTL=$(R21)/sim/xcheck_netlist.v XCHECK_FLAGS=-nospecify \
	  XCHECK_MODELS='$(addprefix -v ,$(SCAN_CELL_MODELS))' XCHECK_BENCH='$(R21_BENCH_FILES)' XCHECK_PERIOD=0.8333 \
	  XCHECK_PLUSARGS=+revision=00000201

# release 2.0's signal pins, from its final layout, against those of 2.1;
# R21_PIN_MOVE=1 moves one pin of a copy of the 2.1 layout, which must fail
R21_PINS := $(R21)/pins
R21_PIN_MOVE ?= 0
r21-pin-check: r21-gds r20-gds
	rm -rf $(R21_PINS) && mkdir -p $(R21_PINS)
	python3 scripts/pin_list.py $(R20_FINAL)/$(DESIGN_TOP).def --source "release 2.0's final DEF" --out $(R21_PINS)/pins_2_0.txt
	if [ "$(R21_PIN_MOVE)" = 1 ]; then \
	  python3 scripts/move_pin.py $(R21_FINAL)/$(DESIGN_TOP).def $(R21_PINS)/moved.def; layout=$(R21_PINS)/moved.def; \
	else layout=$(R21_FINAL)/$(DESIGN_TOP).def; fi; \
	python3 scripts/pin_list.py $$layout --source "release 2.0's final DEF" --check $(R21_PINS)/pins_2_0.txt

# the sign-off's power figures of releases 2.0 and 2.1 side by side, release
# 2.0's from a power check of its own layout in its own folder
R21_POWER_BASE := $(R21)/power_r20
r21-power: r20-gds
	signoff run signoff/$(DESIGN_TOP)_r20.toml --only power --out $(R21_POWER_BASE) > $(R21)/power_r20.log 2>&1 || \
	  { tail -5 $(R21)/power_r20.log; exit 1; }
	python3 scripts/power_figures.py $(R21_POWER_BASE)/report.json $(BUILD)/signoff/$(DESIGN_TOP)_r21/report.json

# release 2.1: the layout, its views and proof, the sign-off of its
# configuration with the checks of our own, then its release bars
R21_CHECKS := CHECK_LAYOUT=$(R21_FINAL) BUMPS=$(R21)/bumps CLOCKS=$(R21)/clocks
r21-signoff: r21-views r21-equiv r20-gds
	status=0; signoff run signoff/$(DESIGN_TOP)_r21.toml || status=1; \
	$(MAKE) --no-print-directory check-views CHECK_VIEW_DIR=$(R21)/views CHECK_VIEWS=$(R21)/check_views \
	  SIGNOFF_TIMING=$(BUILD)/signoff/$(DESIGN_TOP)_r21/timing FLOW_SETTINGS=flow/settings_2_1.tcl || status=1; \
	$(MAKE) --no-print-directory check-clocks check-bumps $(R21_CHECKS) || status=1; \
	$(MAKE) --no-print-directory check-spares CHECK_LAYOUT=$(R21_FINAL) SPARES=$(R21)/spares REVISION_BITS=0x0201 || status=1; \
	$(MAKE) --no-print-directory r21-scan || status=1; \
	$(MAKE) --no-print-directory r21-xcheck || status=1; \
	tclsh scripts/vt_share.tcl $(R21_FINAL)/$(DESIGN_TOP).v || status=1; \
	$(MAKE) --no-print-directory r21-traces || status=1; \
	$(MAKE) --no-print-directory r21-pin-check || status=1; \
	$(MAKE) --no-print-directory r21-power || status=1; \
	exit $$status

release-2.1:
	status=0; $(MAKE) --no-print-directory r21-signoff || status=1; \
	signoff run signoff/$(DESIGN_TOP)_r21.toml --release --out $(BUILD)/signoff_r21_release || status=1; \
	exit $$status

# release 2.1 in continuous integration: its configuration's lock, design,
# bench, coverage and mutants, its flow through global placement with the
# floorplan and threshold checks, the proof of the placed netlist and the
# early sign-off of the placed layout
r21-ci: r21-src r21-release-src $(R21_WORKLOAD_VCD)
	signoff run signoff/$(DESIGN_TOP)_r21.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_ci_r21
	+$(R21_FLOW) ci-flow
	+$(R21_FLOW) equiv
	signoff run signoff/$(DESIGN_TOP)_r21.toml --early $(R21)/gplace/$(DESIGN_TOP).def --out $(BUILD)/signoff_early_r21

# every path group at SS and FF, release 2.0 against release 2.1
r21-report: r21-gds r20-gds
	$(call compare_releases,2.0,2.1,$(R20_FINAL),$(R21_FINAL),$(R21)/report,$(R20_SDC),$(R20_SDC))

# the release 2.1 layout, with the top mesh blended in
r21-picture: r21-gds
	mkdir -p $(R21)/pictures
	QT_QPA_PLATFORM=offscreen STAGE_DEF=$(R21_FINAL)/$(DESIGN_TOP).def STAGE_IMAGE=$(R21)/pictures/layout.png \
	  GRID_IMAGE=$(R21)/pictures/layout_grid.png openroad -no_init -no_splash -exit flow/picture.tcl > $(R21)/pictures/layout.log 2>&1
	convert $(R21)/pictures/layout.png $(R21)/pictures/layout_grid.png -compose blend -define compose:args=30 -composite \
	  -resize 640x +dither -colors 48 -set comment 'made by make r21-picture from the release 2.1 layout' doc/layout_2_1.png

# release 2.0 against release 2.1 at the ports, over every bench run at
# 0.8333 ns. Both run under release 2.0's bench and its runs, release 2.1's
# rtl with its own expected REVISION (+revision=00000201), which is all that
# release 2.1's design description adds to them.
R21_TRACES := $(R21)/traces
R21_TRACES_21 := $(R21_TRACES)/rtl_2_1
r21-traces: r20-release-src r21-release-src
	rm -rf $(R21_TRACES_21) && mkdir -p $(R21_TRACES_21) && cp -r $(R21_RELEASE_SRC)/sim $(R21_TRACES_21)/
	sed -e 's#"$(R20_RELEASE_SRC)/\(rtl\|sim\)/#"$(R21_RELEASE_SRC)/\1/#' $(R20_RELEASE_SRC)/design.json > $(R21_TRACES_21)/design.json
	test "$$(tclsh scripts/design_files.tcl $(R21_TRACES_21)/design.json files)" = \
	  "$$(tclsh scripts/design_files.tcl $(R21_RELEASE_SRC)/design.json files)"
	$(call bench_traces,$(R20_RELEASE_SRC),$(R21_TRACES)/2.0,$(R20_PERIOD))
	$(call bench_traces,$(R21_TRACES_21),$(R21_TRACES)/2.1,$(R20_PERIOD),+revision=00000201)
	python3 scripts/compare_traces.py --delay-cycles $(TRACES_SHIFT) --revision-write 0x200 0x201 $(R21_TRACES)/2.0 $(R21_TRACES)/2.1 \
	  > $(R21_TRACES)/compare_shift$(TRACES_SHIFT).txt; \
	  status=$$?; cat $(R21_TRACES)/compare_shift$(TRACES_SHIFT).txt; exit $$status

# where release 2.0's power goes on the workload: power by kind and unit
# from its sign-off's table of instances, and the clock edges of every
# register group in the workload run of its rtl
R20_POWER := $(R20)/power
.PHONY: r20-power
r20-power: r20-gds
	rm -rf $(R20_POWER) && mkdir -p $(R20_POWER)
	python3 scripts/power_breakdown.py $(R20_FINAL)/$(DESIGN_TOP).v $(BUILD)/signoff/$(DESIGN_TOP)_r20/power/instances.tsv \
	  --depth 4 --out $(R20_POWER)/breakdown.tsv
	$(call workload_vcd,$(R20_SRC),$(R20_POWER)/workload.vcd,$(R20_PERIOD),$(SIM_DUMP_ARRAYS))
	python3 scripts/register_activity.py --netlist $(R20)/synth/$(DESIGN_TOP).v --vcd $(R20_POWER)/workload.vcd \
	  --output $(R20_POWER)/registers.tsv

# release 3.0: release 2.1's function, clocks, modes and ports in the SoC's
# slot of 200 x 125 um; release 2.1's patches, then those of eco/3.0/, on a
# copy of the design, a new floorplan, and the flow's stages under build/r30
R30 := $(BUILD)/r30
R30_SRC := $(R30)/src
R30_PATCHES := $(R21_PATCHES) $(sort $(wildcard eco/3.0/*.patch))
R30_RTL_FILES := $(addprefix $(R30_SRC)/,rtl/mdet_revision_bit.sv $(RTL_FILES))
R30_SOURCES := $(R30_PATCHES) design.json $(sort $(wildcard rtl/*.sv model/* tb/*.sv sim/*.sv))
$(STAMPS)/r30-src: FORCE
	@$(call digest,$(R30_SOURCES))

$(R30_SRC)/design.json: $(STAMPS)/r30-src
	rm -rf $(R30_SRC) && mkdir -p $(R30_SRC)
	cp -r rtl model tb sim design.json $(R30_SRC)/
	for patch in $(R30_PATCHES); do patch -s -p1 -d $(R30_SRC) < $$patch || exit 1; done
	sed -i 's#"\(rtl\|model\|tb\|sim\)/#"$(R30_SRC)/\1/#' $(R30_SRC)/design.json

.PHONY: r30-src r30-synth r30-floorplan r30-gplace r30-place r30-cts r30-groute r30-route r30-gds r30-equiv r30-views \
  r30-scan r30-xcheck r30-pin-map r30-pin-check r30-power r30-traces r30-signoff release-3.0 r30-ci r30-report \
  r30-picture r30-bands r30-area r30-drop
r30-src: $(R30_SRC)/design.json

# release 3.0's design: the layout's copy with the power-up change last, for
# the sign-off, the proofs and the benches; the layout is built from the copy
# without the change, and the change is made on the finished layout
R30_RELEASE := $(R30)/release
R30_RELEASE_SRC := $(R30_RELEASE)/src
R30_RELEASE_RTL := $(addprefix $(R30_RELEASE_SRC)/,rtl/mdet_revision_bit.sv $(RTL_FILES))
$(STAMPS)/r30-release-src: FORCE
	@$(call digest,$(R30_SOURCES) $(R30_POWER_UP))

$(R30_RELEASE_SRC)/design.json: $(STAMPS)/r30-release-src
	rm -rf $(R30_RELEASE_SRC) && mkdir -p $(R30_RELEASE_SRC)
	cp -r rtl model tb sim design.json $(R30_RELEASE_SRC)/
	for patch in $(R30_PATCHES) $(R30_POWER_UP); do patch -s -p1 -d $(R30_RELEASE_SRC) < $$patch || exit 1; done
	sed -i 's#"\(rtl\|model\|tb\|sim\)/#"$(R30_RELEASE_SRC)/\1/#' $(R30_RELEASE_SRC)/design.json

.PHONY: r30-release-src r30-release-synth
r30-release-src: $(R30_RELEASE_SRC)/design.json
r30-release-synth: r30-synth
	+$(R30_FLOW) release-synth

# the workload run of the 3.0 rtl, whose ports the router plays to price power
R30_WORKLOAD_VCD := $(R30)/workload/workload.vcd
$(R30_WORKLOAD_VCD): $(R30_SRC)/design.json
	$(call workload_vcd,$(R30_SRC),$@,$(R20_PERIOD))

# a stage of the release 3.0 flow, as in: make r30-place
R30_SETTINGS := flow/settings_3_0.tcl
R30_FLOW = $(MAKE) --no-print-directory BUILD=$(R30) RTL_FILES='$(R30_RTL_FILES)' FLOW_SDC=$(R20_SDC) \
  FLOW_SPARES=flow/spares.tcl FLOW_SETTINGS=$(R30_SETTINGS) \
  FLOW_EXTRA_INPUTS='$(R30_WORKLOAD_VCD) flow/settings_2_0.tcl flow/settings_2_1.tcl flow/pins_3_0.txt' \
  POWER_TEST_VCD=$(R30_WORKLOAD_VCD)
r30-synth r30-floorplan r30-gplace r30-place r30-cts r30-groute r30-route r30-gds: r30-%: r30-src $(R30_WORKLOAD_VCD)
	+$(R30_FLOW) $*

R30_FINAL := $(R30)/final
$(R30_FINAL)/$(DESIGN_TOP).gds: r30-gds

# release 2.1's signal pins on the edges of the new die, in their order:
# make r30-pin-map writes the committed list from release 2.1's final DEF
R30_DIE := 199.962 124.74
r30-pin-map: r21-gds
	python3 scripts/pin_order.py map $(R21_FINAL)/$(DESIGN_TOP).def --die $(R30_DIE) \
	  --source "release 2.1's final DEF (make r30-pin-map)" --out flow/pins_3_0.txt

# the final layout's pins against the list and against release 2.1's order;
# R30_PIN_SWAP='NAME NAME' swaps two pins of the layout first, which must fail
R30_PIN_SWAP ?=
r30-pin-check: r30-gds r21-gds
	python3 scripts/pin_order.py check $(R30_FINAL)/$(DESIGN_TOP).def --list flow/pins_3_0.txt \
	  --reference $(R21_FINAL)/$(DESIGN_TOP).def $(if $(R30_PIN_SWAP),--swap $(R30_PIN_SWAP))

# the final netlist against the release's rtl, in the two proofs of release 2.0
r30-equiv: $(R30_FINAL)/$(DESIGN_TOP).gds r30-release-synth r30-release-src
	$(call equivalence,$(R30)/synth/$(DESIGN_TOP).v,$(R30)/equiv_rtl,$(R30)/synth,$(R30_RTL_FILES))
	$(call netlist_equivalence,$(R30_RELEASE)/synth/$(DESIGN_TOP).v,$(R30_FINAL)/$(DESIGN_TOP).v,$(R30)/equiv_eco,$(R30_RELEASE_RTL))

r30-views: r30-gds
	+$(R30_FLOW) VIEW_SEPARATE_INPUTS=1 VIEWS_INPUTS_EXTRA=$(ROUTER_HOOKS)/views.tcl VIEWS_TARGET=r30-views views

r30-scan: r30-gds
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(R30_FINAL)/$(DESIGN_TOP).v SCAN_CHAINS=$(R30_FINAL)/chains.txt \
	  SIM_BUILD=$(R30)/sim

R30_BENCH_FILES = $(addprefix $(R30_RELEASE_SRC)/,$(BENCH_FILES))
r30-xcheck: r30-gds r30-release-src
	mkdir -p $(R30)/sim
	sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' $(R30_FINAL)/$(DESIGN_TOP).v > $(R30)/sim/xcheck_netlist.v
	$(MAKE) --no-print-directory xcheck SIM_BUILD=$(R30)/sim XCHECK_RTL=$(R30)/sim/xcheck_netlist.v XCHECK_FLAGS=-nospecify \
	  XCHECK_MODELS='$(addprefix -v ,$(SCAN_CELL_MODELS))' XCHECK_BENCH='$(R30_BENCH_FILES)' XCHECK_PERIOD=0.8333 \
	  XCHECK_PLUSARGS=+revision=00000300

# the sign-off's power figures of releases 2.1 and 3.0 side by side, release
# 2.1's from a power check of its own layout in its own folder
R30_POWER_BASE := $(R30)/power_r21
r30-power: r21-gds
	signoff run signoff/$(DESIGN_TOP)_r21.toml --only power --out $(R30_POWER_BASE) > $(R30)/power_r21.log 2>&1 || \
	  { tail -5 $(R30)/power_r21.log; exit 1; }
	python3 scripts/power_figures.py $(R30_POWER_BASE)/report.json $(BUILD)/signoff/$(DESIGN_TOP)_r30/report.json

# release 2.1 against release 3.0 at the ports, over every bench run at
# 0.8333 ns. Both run under release 2.0's bench and its runs, release 3.0's
# rtl with its own expected REVISION (+revision=00000300).
R30_TRACES := $(R30)/traces
R30_TRACES_30 := $(R30_TRACES)/rtl_3_0
r30-traces: r20-release-src r21-release-src r30-release-src
	rm -rf $(R30_TRACES_30) $(R30_TRACES)/rtl_2_1 && mkdir -p $(R30_TRACES_30) $(R30_TRACES)/rtl_2_1
	cp -r $(R21_RELEASE_SRC)/sim $(R30_TRACES)/rtl_2_1/ && cp -r $(R30_RELEASE_SRC)/sim $(R30_TRACES_30)/
	sed -e 's#"$(R20_RELEASE_SRC)/\(rtl\|sim\)/#"$(R21_RELEASE_SRC)/\1/#' $(R20_RELEASE_SRC)/design.json > $(R30_TRACES)/rtl_2_1/design.json
	sed -e 's#"$(R20_RELEASE_SRC)/\(rtl\|sim\)/#"$(R30_RELEASE_SRC)/\1/#' $(R20_RELEASE_SRC)/design.json > $(R30_TRACES_30)/design.json
	test "$$(tclsh scripts/design_files.tcl $(R30_TRACES_30)/design.json files)" = \
	  "$$(tclsh scripts/design_files.tcl $(R30_RELEASE_SRC)/design.json files)"
	$(call bench_traces,$(R30_TRACES)/rtl_2_1,$(R30_TRACES)/2.1,$(R20_PERIOD),+revision=00000201)
	$(call bench_traces,$(R30_TRACES_30),$(R30_TRACES)/3.0,$(R20_PERIOD),+revision=00000300)
	python3 scripts/compare_traces.py --delay-cycles $(TRACES_SHIFT) --revision-write 0x201 0x300 $(R30_TRACES)/2.1 $(R30_TRACES)/3.0 \
	  > $(R30_TRACES)/compare_shift$(TRACES_SHIFT).txt; \
	  status=$$?; cat $(R30_TRACES)/compare_shift$(TRACES_SHIFT).txt; exit $$status

# release 3.0: the layout, its views and proof, the sign-off of its
# configuration with the checks of our own, then its release bars
R30_CHECKS := CHECK_LAYOUT=$(R30_FINAL) BUMPS=$(R30)/bumps CLOCKS=$(R30)/clocks BUMPS_CONFIG=signoff/$(DESIGN_TOP)_r30.toml
r30-signoff: r30-views r30-equiv r21-gds
	status=0; signoff run signoff/$(DESIGN_TOP)_r30.toml || status=1; \
	$(MAKE) --no-print-directory check-views CHECK_VIEW_DIR=$(R30)/views CHECK_VIEWS=$(R30)/check_views \
	  SIGNOFF_TIMING=$(BUILD)/signoff/$(DESIGN_TOP)_r30/timing FLOW_SETTINGS=$(R30_SETTINGS) || status=1; \
	$(MAKE) --no-print-directory check-clocks check-bumps $(R30_CHECKS) || status=1; \
	$(MAKE) --no-print-directory check-spares CHECK_LAYOUT=$(R30_FINAL) SPARES=$(R30)/spares REVISION_BITS=0x0300 || status=1; \
	$(MAKE) --no-print-directory r30-scan || status=1; \
	$(MAKE) --no-print-directory r30-xcheck || status=1; \
	tclsh scripts/vt_share.tcl $(R30_FINAL)/$(DESIGN_TOP).v || status=1; \
	$(MAKE) --no-print-directory r30-outline || status=1; \
	$(MAKE) --no-print-directory r30-traces || status=1; \
	$(MAKE) --no-print-directory r30-pin-check || status=1; \
	$(MAKE) --no-print-directory r30-power || status=1; \
	exit $$status

release-3.0:
	status=0; $(MAKE) --no-print-directory r30-signoff || status=1; \
	signoff run signoff/$(DESIGN_TOP)_r30.toml --release --out $(BUILD)/signoff_r30_release || status=1; \
	exit $$status

# the floorplan check of the slot on the placed design, and no via left out of the grid
.PHONY: r30-outline
r30-outline: r30-gplace
	STAGE_DEF=$(R30)/gplace/$(DESIGN_TOP).def FLOW_SETTINGS=$(R30_SETTINGS) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl \
	  2>&1 | tee $(R30)/gplace/check_floorplan.log | grep -E '^(check|FAIL|PASS)'; \
	grep -q '^PASS' $(R30)/gplace/check_floorplan.log
	! grep 'PDN-0110' $(R30)/floorplan/stage.log

# release 3.0 in continuous integration: its configuration's lock, design,
# bench, coverage and mutants, its flow through global placement with the
# floorplan and threshold checks, the proof of the placed netlist and the
# early sign-off of the placed layout
r30-ci: r30-src r30-release-src $(R30_WORKLOAD_VCD)
	signoff run signoff/$(DESIGN_TOP)_r30.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_ci_r30
	+$(R30_FLOW) ci-flow
	! grep 'PDN-0110' $(R30)/floorplan/stage.log
	+$(R30_FLOW) equiv
	signoff run signoff/$(DESIGN_TOP)_r30.toml --early $(R30)/gplace/$(DESIGN_TOP).def --out $(BUILD)/signoff_early_r30

# every path group at SS and FF, release 2.1 against release 3.0
r30-report: r30-gds r21-gds
	$(call compare_releases,2.1,3.0,$(R21_FINAL),$(R30_FINAL),$(R30)/report,$(R20_SDC),$(R20_SDC))

# the release 3.0 layout, with the top mesh blended in
r30-picture: r30-gds
	mkdir -p $(R30)/pictures
	QT_QPA_PLATFORM=offscreen STAGE_DEF=$(R30_FINAL)/$(DESIGN_TOP).def STAGE_IMAGE=$(R30)/pictures/layout.png \
	  GRID_IMAGE=$(R30)/pictures/layout_grid.png openroad -no_init -no_splash -exit flow/picture.tcl > $(R30)/pictures/layout.log 2>&1
	convert $(R30)/pictures/layout.png $(R30)/pictures/layout_grid.png -compose blend -define compose:args=30 -composite \
	  -resize 640x +dither -colors 48 -set comment 'made by make r30-picture from the release 3.0 layout' doc/layout_3_0.png

# area by kind and density by region on a placed or final database, and
# the global route's usage by band and layer, as in:
# make stage-report REPORT_SCRIPT=flow/report_bands.tcl REPORT_DB=build/r21/groute/mdet.odb REPORT_DIR=build/r21/bands
.PHONY: stage-report
stage-report:
	rm -rf $(REPORT_DIR) && mkdir -p $(REPORT_DIR)
	STAGE_DIR=$(REPORT_DIR) STAGE_DB=$(REPORT_DB) QUERY_SCRIPT=$(REPORT_SCRIPT) $(call layout,flow/query.tcl,$(REPORT_DIR))
	sed -n '/^\(area\|bands\)$$/,$$p' $(REPORT_DIR)/stage.log

r30-area: r30-place
	$(MAKE) --no-print-directory stage-report FLOW_SETTINGS=$(R30_SETTINGS) FLOW_SDC=$(R20_SDC) REPORT_SCRIPT=flow/report_area.tcl \
	  REPORT_DB=$(R30)/place/$(DESIGN_TOP).odb REPORT_DIR=$(R30)/area
r30-bands: r30-groute
	$(MAKE) --no-print-directory stage-report FLOW_SETTINGS=$(R30_SETTINGS) FLOW_SDC=$(R20_SDC) REPORT_SCRIPT=flow/report_bands.tcl \
	  REPORT_DB=$(R30)/groute/$(DESIGN_TOP).odb REPORT_DIR=$(R30)/bands

# release 2.1's figures that the 3.0 floorplan starts from
.PHONY: r21-area r21-bands
r21-area: r21-gds
	$(MAKE) --no-print-directory stage-report FLOW_SETTINGS=flow/settings_2_1.tcl FLOW_SDC=$(R20_SDC) REPORT_SCRIPT=flow/report_area.tcl \
	  REPORT_DB=$(R21_FINAL)/$(DESIGN_TOP).odb REPORT_DIR=$(R21)/area
r21-bands: r21-gds
	$(MAKE) --no-print-directory stage-report FLOW_SETTINGS=flow/settings_2_1.tcl FLOW_SDC=$(R20_SDC) REPORT_SCRIPT=flow/report_bands.tcl \
	  REPORT_DB=$(R21)/groute/$(DESIGN_TOP).odb REPORT_DIR=$(R21)/bands

# the early drop analysis on a stage's database, the standard cells' power
# spread over the placed area and each SRAM at DROP_SRAM_POWER (5.9 mW
# reproduced release 2.1's signed-off drop within 1 mV), as in:
# make r30-drop DROP_STAGE=floorplan
DROP_STAGE ?= floorplan
DROP_SRAM_POWER ?= 5.9
r30-drop: r30-$(DROP_STAGE)
	rm -rf $(R30)/drop_$(DROP_STAGE) && mkdir -p $(R30)/drop_$(DROP_STAGE)
	STAGE_DIR=$(R30)/drop_$(DROP_STAGE) STAGE_DB=$(R30)/$(DROP_STAGE)/$(DESIGN_TOP).odb QUERY_SCRIPT=flow/drop_early.tcl \
	  DROP_POWER=spread DROP_SRAM_POWER=$(DROP_SRAM_POWER) FLOW_SETTINGS=$(R30_SETTINGS) FLOW_SDC=$(R20_SDC) \
	  $(call layout,flow/query.tcl,$(R30)/drop_$(DROP_STAGE))
	grep -E '^(drop|layer|bump sites|srams|cell power)' $(R30)/drop_$(DROP_STAGE)/stage.log

# a trial layout of release 3.0 in its own folder with settings of its own,
# and the sign-off's power check of it, as in:
# make r30-trial r30-power-trial R30_TRIAL=build/r30_x1 R30_TRIAL_SETTINGS=trial.tcl
R30_TRIAL ?=
R30_TRIAL_SETTINGS ?=
.PHONY: r30-trial r30-power-trial
r30-trial: r30-src $(R30_WORKLOAD_VCD)
	test -n "$(R30_TRIAL)" && test -f "$(R30_TRIAL_SETTINGS)"
	+$(MAKE) --no-print-directory BUILD=$(R30_TRIAL) RTL_FILES='$(R30_RTL_FILES)' FLOW_SDC=$(R20_SDC) \
	  FLOW_SPARES=flow/spares.tcl FLOW_SETTINGS=$(R30_TRIAL_SETTINGS) \
	  FLOW_EXTRA_INPUTS='$(R30_WORKLOAD_VCD) flow/settings_2_0.tcl flow/settings_2_1.tcl flow/settings_3_0.tcl flow/pins_3_0.txt' \
	  POWER_TEST_VCD=$(R30_WORKLOAD_VCD) gds

r30-power-trial:
	test -n "$(R30_TRIAL)" && test -f $(R30_TRIAL)/final/$(DESIGN_TOP).def
	rm -rf $(R30_TRIAL)/config && mkdir -p $(R30_TRIAL)/config
	sed -e 's#"build/r30/\(synth\|final\)/#"$(R30_TRIAL)/\1/#' signoff/$(DESIGN_TOP)_r30.toml > $(R30_TRIAL)/config/$(DESIGN_TOP)_r30_trial.toml
	signoff run $(R30_TRIAL)/config/$(DESIGN_TOP)_r30_trial.toml --only power --out $(R30_TRIAL)/power > $(R30_TRIAL)/power.log 2>&1 || \
	  { tail -5 $(R30_TRIAL)/power.log; exit 1; }
	python3 scripts/power_figures.py $(R30_POWER_BASE)/report.json $(R30_TRIAL)/power/report.json

# the global route's usage over M2 to M7 of one release's layout, over its
# macros, as in: make congestion-map MAP_BUILD=build/r30 MAP_OUT=build/r30/congestion.png
MAP_BUILD ?= $(BUILD)
MAP_OUT ?= $(MAP_BUILD)/congestion/map.png
MAP_WIDTH ?= 640
.PHONY: congestion-map r30-congestion
congestion-map:
	rm -rf $(MAP_BUILD)/congestion && mkdir -p $(MAP_BUILD)/congestion/route
	STAGE_DIR=$(MAP_BUILD)/congestion/route STAGE_DB=$(MAP_BUILD)/groute/$(DESIGN_TOP).odb \
	  $(call layout,flow/report_congestion.tcl,$(MAP_BUILD)/congestion/route)
	QT_QPA_PLATFORM=offscreen STAGE_DEF=$(MAP_BUILD)/groute/$(DESIGN_TOP).def STAGE_IMAGE=$(MAP_BUILD)/congestion/macros.png \
	  PICTURE_WIDTH=$(MAP_WIDTH) timeout 600 openroad -gui -no_init -no_splash flow/picture_macros.tcl > $(MAP_BUILD)/congestion/macros.log 2>&1
	convert -size 1x64 gradient:'#000000'-'#1e3c8c' gradient:'#1e3c8c'-'#1e9650' gradient:'#1e9650'-'#f0d200' \
	  gradient:'#f0d200'-'#ff0000' -append +repage $(MAP_BUILD)/congestion/colours.png
	convert $(MAP_BUILD)/congestion/route/congestion.pgm -blur 0x3 \
	  -sample "$$(identify -format %wx%h! $(MAP_BUILD)/congestion/macros.png)" \
	  $(MAP_BUILD)/congestion/colours.png -clut $(MAP_BUILD)/congestion/macros.png -compose lighten -composite $(MAP_OUT)

# release 2.1's and release 3.0's usage side by side, at one scale of um to pixels
r30-congestion: r21-gds r30-gds
	$(MAKE) --no-print-directory congestion-map MAP_BUILD=$(R21) MAP_WIDTH=428 FLOW_SETTINGS=flow/settings_2_1.tcl FLOW_SDC=$(R20_SDC)
	$(MAKE) --no-print-directory congestion-map MAP_BUILD=$(R30) MAP_WIDTH=400 FLOW_SETTINGS=$(R30_SETTINGS) FLOW_SDC=$(R20_SDC)
	convert -background black $(R21)/congestion/map.png $(R30)/congestion/map.png -gravity south -splice 0x4 +append \
	  \( $(R21)/congestion/colours.png -rotate -90 -resize 256x12! +repage -background black -fill white -font DejaVu-Sans \
	  -pointsize 13 label:'  0 to 100% of the tracks in use, M2 to M7; release 2.1 left, 3.0 right' -gravity center +append \) \
	  -gravity west -append +repage +dither -colors 48 -set comment 'made by make r30-congestion from the global routes of releases 2.1 and 3.0' \
	  doc/congestion_3_0.png
