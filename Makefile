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

export DESIGN_TOP FLOW_SETTINGS FLOW_SDC PLATFORM_DIR SLOW_LIBS FAST_LIBS MACRO_LIBS TECH_LEF CELL_LEFS MACRO_LEFS
export DESIGN_FILES := $(RTL_FILES)
export SYNTH_LIBS := $(SLOW_LIBS)
export SYNTH_SDC := $(FLOW_SDC)

include tools/tools.mk

SYNTH := $(BUILD)/synth
FLOORPLAN := $(BUILD)/floorplan
GPLACE := $(BUILD)/gplace
PLACE := $(BUILD)/place
STAMPS := $(BUILD)/stamps
FLOW_COMMON := flow/setup.tcl flow/checks.tcl $(FLOW_SETTINGS) $(FLOW_SDC) tools/tools.mk

.PHONY: all synth floorplan gplace place ci-flow equiv early check-floorplan check-vt cell-counts picture query clean FORCE
all: place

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
  flow/macros.tcl flow/pins.tcl flow/power.tcl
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

PLACE_INPUTS := $(GPLACE)/$(DESIGN_TOP).odb $(FLOW_COMMON) flow/detail_place.tcl flow/report_placed.tcl
$(STAMPS)/place: $(GPLACE)/$(DESIGN_TOP).odb FORCE
	@$(call digest,$(PLACE_INPUTS))

$(PLACE)/$(DESIGN_TOP).odb: $(STAMPS)/place
	rm -rf $(PLACE) && mkdir -p $(PLACE)
	STAGE_DIR=$(PLACE) STAGE_DB=$(GPLACE)/$(DESIGN_TOP).odb $(call layout,flow/detail_place.tcl,$(PLACE))
	grep -A2 '^unrepaired timing' $(PLACE)/stage.log
	grep -A4 '^placed timing' $(PLACE)/stage.log

synth: $(SYNTH)/$(DESIGN_TOP).v
floorplan: $(FLOORPLAN)/$(DESIGN_TOP).odb
gplace: $(GPLACE)/$(DESIGN_TOP).odb
place: $(PLACE)/$(DESIGN_TOP).odb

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

picture: $(PLACE)/$(DESIGN_TOP).odb
	QT_QPA_PLATFORM=offscreen STAGE_DEF=$(PLACE)/$(DESIGN_TOP).def STAGE_IMAGE=$(PLACE)/$(DESIGN_TOP).png \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(PLACE)/picture.log 2>&1

# a script of one's own on a stage's database, as in: make query STAGE=place SCRIPT=paths.tcl
STAGE ?= place
query:
	mkdir -p $(BUILD)/query
	STAGE_DIR=$(BUILD)/query STAGE_DB=$(BUILD)/$(STAGE)/$(DESIGN_TOP).odb QUERY_SCRIPT=$(SCRIPT) \
	  $(call layout,flow/query.tcl,$(BUILD)/query)
	cat $(BUILD)/query/stage.log | sed -n '/^query$$/,$$p'

clean:
	rm -rf $(SYNTH) $(FLOORPLAN) $(GPLACE) $(PLACE) $(STAMPS) $(BUILD)/equiv $(UNITS) $(BUILD)/query
