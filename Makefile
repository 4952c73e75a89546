FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad
THREADS ?= 8
BUILD ?= build
RTL_DIR ?= rtl

RTL := $(RTL_DIR)/btr_pkg.sv $(sort $(filter-out $(RTL_DIR)/btr_pkg.sv,$(wildcard $(RTL_DIR)/*.sv)))
PORT := $(BUILD)/btr_port
TOP := $(BUILD)/btr_top

export FLOW_HOME THREADS PLACE_TIMING_DRIVEN
export QT_QPA_PLATFORM := offscreen
export FLOW_DIR := flow
export CLOCK_PS := 941
export BLOCK_DIR := $(abspath $(BUILD))

BLACKBOXES_btr_top := btr_port
SRAMS_btr_port := fakeregfile_32x46 fakeram7_256x32
SRAMS_btr_top := fakeregfile_128x64 fakeram7_256x32
PYTHON_EXE ?= python3
ABSTRACT_CORNERS := slow fast typical

COMMON_TCL := flow/setup.tcl flow/scan.tcl
SDC_btr_port := constraints/btr_port_func.sdc constraints/btr_port_drive.sdc
SDC_btr_top := constraints/btr_top_func.sdc constraints/btr_top_drive.sdc
ABSTRACT := $(PORT)/btr_port.lef $(foreach corner,$(ABSTRACT_CORNERS),$(PORT)/btr_port_$(corner).lib)

# Each stage runs one tool session on the previous checkpoint and leaves its own log beside it.
define run_openroad
	@mkdir -p $(dir $@)
	$(3) DESIGN=$(1) OUT=$(dir $@) $(OPENROAD) -no_init -exit $(2) > $(basename $@).log 2>&1 \
	  || (tail -40 $(basename $@).log; exit 1)
endef


.PHONY: signoff all port top synth floorplan pdn global place reports abstract handoff sram-views bumps ci-flow early clean-port clean-top
.SECONDARY:
.DELETE_ON_ERROR:

all: port top

port: $(PORT)/final.gds $(PORT)/reports/place.txt $(ABSTRACT)
top: $(TOP)/final.gds $(TOP)/reports/place.txt

# SYNTHESIS
$(BUILD)/%/1_synth.v: $(RTL) flow/synth.tcl flow/abc_delay.script
	@mkdir -p $(dir $@)
	DESIGN=$* OUT=$(dir $@) BLACKBOXES="$(BLACKBOXES_$*)" RTL="$(RTL)" \
	  $(YOSYS) -c flow/synth.tcl > $(dir $@)1_synth.log 2>&1 || (tail -40 $(dir $@)1_synth.log; exit 1)
	$(PYTHON) scripts/flow_cells.py --netlist $@ --top $* > $(dir $@)1_synth_cells.txt
	cat $(dir $@)1_synth_cells.txt

# FLOORPLAN, POWER GRID AND PLACEMENT
$(PORT)/2_floorplan.odb: $(PORT)/1_synth.v flow/floorplan.tcl flow/btr_port_floorplan.tcl flow/btr_port.tcl $(COMMON_TCL) $(SDC_btr_port)
	$(call run_openroad,btr_port,flow/floorplan.tcl)
$(TOP)/2_floorplan.odb: $(TOP)/1_synth.v flow/floorplan.tcl flow/btr_top_floorplan.tcl flow/btr_top.tcl $(COMMON_TCL) $(SDC_btr_top) $(ABSTRACT)
	$(call run_openroad,btr_top,flow/floorplan.tcl)

$(BUILD)/%/3_pdn.odb: $(BUILD)/%/2_floorplan.odb flow/pdn.tcl flow/%_pdn.tcl
	$(call run_openroad,$*,flow/pdn.tcl)

$(BUILD)/%/4_global.odb: $(BUILD)/%/3_pdn.odb flow/global_place.tcl
	$(call run_openroad,$*,flow/global_place.tcl)

$(BUILD)/%/5_place.odb: $(BUILD)/%/4_global.odb flow/place.tcl
	$(call run_openroad,$*,flow/place.tcl)

# CLOCK TREE, ROUTING AND FINISH
$(BUILD)/%/6_cts.odb: $(BUILD)/%/5_place.odb flow/cts.tcl
	$(call run_openroad,$*,flow/cts.tcl)

$(BUILD)/%/7_groute.odb: $(BUILD)/%/6_cts.odb flow/global_route.tcl
	$(call run_openroad,$*,flow/global_route.tcl)

$(BUILD)/%/8_route.odb: $(BUILD)/%/7_groute.odb flow/detail_route.tcl
	$(call run_openroad,$*,flow/detail_route.tcl)

# The top's last hold misses after routing are repaired by an ECO on the routed database.
$(TOP)/8_extract.spef: $(TOP)/8_route.odb flow/extract.tcl
	$(call run_openroad,btr_top,flow/extract.tcl)
$(TOP)/9_eco.odb: $(TOP)/8_route.odb $(TOP)/8_extract.spef flow/eco.tcl
	$(call run_openroad,btr_top,flow/eco.tcl)
$(TOP)/final.odb: $(TOP)/9_eco.odb flow/final.tcl
	$(call run_openroad,btr_top,flow/final.tcl,ECO=1)

# The database, DEF and netlist are written before extraction; the SPEF and reports follow.
$(BUILD)/%/final.odb: $(BUILD)/%/8_route.odb flow/final.tcl
	$(call run_openroad,$*,flow/final.tcl)

$(PORT)/final.gds: $(PORT)/final.odb scripts/flow_gds.py
	$(PYTHON_EXE) scripts/flow_gds.py --def $(PORT)/final.def --top btr_port --allow-empty 'fake.*' \
	  $(foreach macro,$(SRAMS_btr_port),--lef $(FLOW_HOME)/platforms/asap7/lef/$(macro).lef) --out $@ > $(PORT)/gds.log 2>&1 \
	  || (cat $(PORT)/gds.log; exit 1)
$(TOP)/final.gds: $(TOP)/final.odb $(PORT)/final.gds scripts/flow_gds.py
	$(PYTHON_EXE) scripts/flow_gds.py --def $(TOP)/final.def --top btr_top --allow-empty 'fake.*' \
	  $(foreach macro,$(SRAMS_btr_top),--lef $(FLOW_HOME)/platforms/asap7/lef/$(macro).lef) \
	  --lef $(PORT)/btr_port.lef --gds $(PORT)/final.gds --out $@ > $(TOP)/gds.log 2>&1 || (cat $(TOP)/gds.log; exit 1)

# REPORTS
$(BUILD)/%/reports/place.txt: $(BUILD)/%/5_place.odb flow/report.tcl flow/ir.tcl scripts/flow_cells.py scripts/flow_paths.py scripts/flow_sram_power.py
	@mkdir -p $(dir $@)
	DESIGN=$* OUT=$(BUILD)/$*/ $(OPENROAD) -no_init -exit flow/report.tcl > $(BUILD)/$*/reports/report.log 2>&1 \
	  || (tail -40 $(BUILD)/$*/reports/report.log; exit 1)
	$(PYTHON) scripts/flow_sram_power.py $(BUILD)/$*/views
	DESIGN=$* OUT=$(BUILD)/$*/ CORNERS=typical SRAM_VIEWS=$(BUILD)/$*/views $(OPENROAD) -no_init -exit flow/ir.tcl \
	  > $(BUILD)/$*/reports/ir.log 2>&1 || (tail -40 $(BUILD)/$*/reports/ir.log; exit 1)
	$(PYTHON) scripts/flow_cells.py --cells $(BUILD)/$*/reports/cells.tsv --top $* --slvt-limit > $(BUILD)/$*/reports/cells.txt
	$(PYTHON) scripts/flow_paths.py $(BUILD)/$*/reports/setup_paths.txt > $(BUILD)/$*/reports/worst_paths.txt
	cat $(BUILD)/$*/reports/utilization.txt $(BUILD)/$*/reports/setup_summary.txt $(BUILD)/$*/reports/cells.txt \
	  $(BUILD)/$*/reports/worst_paths.txt > $@
	grep -h "Worstcase IR drop\|Percentage drop" $(BUILD)/$*/reports/ir.txt >> $@

# VIEWS
# Each timing view is written in a session with only its own corner loaded, and each mode's SDC in its own.
define level_views
$(BUILD)/$(1)/$(1).lef: $(BUILD)/$(1)/final.odb flow/abstract.tcl
	$$(call run_openroad,$(1),flow/abstract.tcl,CORNERS=slow VIEW=lef)
$(BUILD)/$(1)/$(1)_%.lib: $(BUILD)/$(1)/final.odb flow/abstract.tcl constraints/$(1)_func.sdc
	$$(call run_openroad,$(1),flow/abstract.tcl,CORNERS=$$* VIEW=lib)
$(BUILD)/$(1)/$(1)_%.sdc: $(BUILD)/$(1)/final.odb flow/abstract.tcl constraints/$(1)_%.sdc constraints/$(1)_drive.sdc
	$$(call run_openroad,$(1),flow/abstract.tcl,CORNERS=slow VIEW=sdc MODE=$$*)
endef
$(eval $(call level_views,btr_port))
$(eval $(call level_views,btr_top))
abstract: $(ABSTRACT)

# HAND-OFF
# GDS, LEF, Liberty at each corner, netlist, SPEF and each mode's SDC of both levels, in one folder each.
HANDOFF := $(BUILD)/handoff
HANDOFF_VIEWS = $(1).gds $(1).lef $(foreach corner,$(ABSTRACT_CORNERS),$(1)_$(corner).lib) $(1).v $(1).spef $(1)_func.sdc $(1)_shift.sdc
handoff: $(foreach level,btr_port btr_top,$(addprefix $(HANDOFF)/$(level)/,$(call HANDOFF_VIEWS,$(level))))
define level_handoff
$(HANDOFF)/$(1)/$(1).gds: $(BUILD)/$(1)/final.gds
	@mkdir -p $$(dir $$@)
	cp $$< $$@
$(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).spef: $(HANDOFF)/$(1)/$(1).%: $(BUILD)/$(1)/final.odb
	@mkdir -p $$(dir $$@)
	cp $(BUILD)/$(1)/final.$$* $$@
$(HANDOFF)/$(1)/%: $(BUILD)/$(1)/%
	@mkdir -p $$(dir $$@)
	cp $$< $$@
endef
$(eval $(call level_handoff,btr_port))
$(eval $(call level_handoff,btr_top))

# SIGN-OFF SRAM VIEWS
# The sign-off configurations read the kit's SRAM views without internal power, and add the load by power.macro_mw.
SRAM_VIEWS := build/sram_views
$(SRAM_VIEWS)/%.lib: scripts/flow_sram_power.py
	$(PYTHON) scripts/flow_sram_power.py --no-internal $(SRAM_VIEWS)
sram-views: $(SRAM_VIEWS)/fakeregfile_32x46.lib $(SRAM_VIEWS)/fakeram7_256x32.lib $(SRAM_VIEWS)/fakeregfile_128x64.lib

# BUMPS
# The bumps as source points on the top's M9 straps, for the sign-off configuration's power sources.
$(TOP)/bump_sources.toml: $(TOP)/3_pdn.odb scripts/flow_bumps.py
	$(OPENROAD) -python -no_init -exit scripts/flow_bumps.py $< $@

# SIGN-OFF
# Both levels to GDS with their hand-off views, then the sign-off command at each level and the own checks.
signoff: all handoff sram-views bumps
	BUILD=$(BUILD) PYTHON=$(PYTHON) OPENROAD=$(OPENROAD) sh scripts/make_signoff.sh

# SHORTHANDS
synth: $(PORT)/1_synth.v
floorplan: $(PORT)/2_floorplan.odb
pdn: $(PORT)/3_pdn.odb
global: $(PORT)/4_global.odb
place: $(PORT)/5_place.odb
reports: $(PORT)/reports/place.txt
bumps: $(TOP)/bump_sources.toml

# CI
# The partition runs through global placement in a folder of its own, without the timing-driven passes,
# which take most of the stage's time, and the floorplan check holds it to the plan. The top is synthesized
# alongside, so sign-off's early run can read both levels.
CI := $(BUILD)/ci
ci-flow:
	$(MAKE) -j2 BUILD=$(CI) PLACE_TIMING_DRIVEN=0 $(CI)/btr_port/4_global.odb $(CI)/btr_top/1_synth.v
	$(OPENROAD) -python -no_init -exit scripts/check_floorplan.py --design btr_port --build $(CI)/btr_port

early: ci-flow
	signoff run signoff/btr_port.toml --early $(CI)/btr_port/4_global.odb
	signoff run signoff/btr_top.toml --early $(CI)/btr_top/1_synth.v

clean-port:
	rm -rf $(PORT)
clean-top:
	rm -rf $(TOP)

include ci.mk
