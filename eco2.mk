# RELEASE 1.2 ECO
# Release 1.1's copy is patched again with the patches in eco2/, into a copy of its own, which the
# release 1.2 stages and sign-off configurations read. Release 1.0's tree and release 1.1's patches stay
# as they are.
ECO2_SRC := $(BUILD)/eco2/src
ECO2_PATCHES := $(ECO_PATCHES) $(sort $(wildcard eco2/*.patch))

.PHONY: eco2-src

eco2-src:
	rm -rf $(ECO2_SRC).new.$$$$ && mkdir -p $(ECO2_SRC).new.$$$$ && cp -r rtl tb tests sim $(ECO2_SRC).new.$$$$/ && \
	for patch_file in $(ECO2_PATCHES); do patch -s -p1 -d $(ECO2_SRC).new.$$$$ < $$patch_file || exit 1; done && \
	mkdir -p $(ECO2_SRC) && rsync -a --checksum --delete $(ECO2_SRC).new.$$$$/ $(ECO2_SRC)/ && rm -rf $(ECO2_SRC).new.$$$$

# SYNTHESIS
# Both levels of the patched copy are synthesized with release 1.0's script, each into its own folder.
# The falling-edge synchronizer is new in release 1.2, so it joins the file list after reset_sync.sv.
PORT_ECO2 := $(BUILD)/btr_port_eco2
TOP_ECO2 := $(BUILD)/btr_top_eco2
ECO2_RTL := $(strip $(foreach file,$(patsubst $(ECO_SRC)/%,$(ECO2_SRC)/%,$(ECO_RTL)),\
  $(file) $(if $(filter %/reset_sync.sv,$(file)),$(ECO2_SRC)/rtl/reset_sync_falling.sv)))
eco2_synth_command = DESIGN=$(1) OUT=$(2)/ BLACKBOXES="$(BLACKBOXES_$(1))" RTL="$(ECO2_RTL)" CLOCK_PS=$(CLOCK_PS) \
  $(YOSYS) -c flow/synth.tcl

$(ECO2_RTL): eco2-src
	@test -f $@

# $(call eco2_synth_stage,LEVEL,FOLDER)
define eco2_synth_stage
$(2)/1_synth.v: $(call stamp,$(2)/1_synth.v)
	@mkdir -p $(2)
	$(call eco2_synth_command,$(1),$(2)) > $(2)/1_synth.log 2>&1 || (tail -40 $(2)/1_synth.log; exit 1)
	$$(PYTHON) scripts/flow_cells.py --netlist $$@ --top $(1) > $(2)/1_synth_cells.txt
	cat $(2)/1_synth_cells.txt
$(call stamp_rule,$(2)/1_synth.v,$(ECO2_RTL) flow/synth.tcl flow/abc_delay.script scripts/flow_cells.py,$(call eco2_synth_command,$(1),$(2)))
endef
$(eval $(call eco2_synth_stage,btr_port,$(PORT_ECO2)))
$(eval $(call eco2_synth_stage,btr_top,$(TOP_ECO2)))

.PHONY: eco2-synth
eco2-synth: $(PORT_ECO2)/1_synth.v $(TOP_ECO2)/1_synth.v

# RELEASE 1.1 INPUTS
# Release 1.1's netlists and routed databases are read by their content hashes, but they are not targets
# here, so a release 1.2 run never rebuilds release 1.1. Its ECO stages must have written them first.
ECO2_GOLD_btr_port := $(ECO)/1_synth.v
ECO2_GOLD_btr_top := $(TOP)/1_synth.v
ECO2_START_btr_port := $(ECO)/final.odb
ECO2_START_btr_top := $(TOP_ECO)/final.odb
ECO2_FOLDER_btr_port := $(PORT_ECO2)
ECO2_FOLDER_btr_top := $(TOP_ECO2)
THREADS_btr_port_eco2 := eco=8 final=8 views=4 reports=4
THREADS_btr_top_eco2 := eco=8 final=8 views=4 reports=4

# CHANGED REGISTERS
# Both netlists are cut at every register and compared point by point in one miter. The proof must find
# nothing changed but the clock of the registers that now take the falling edge. At the top the
# partition is a black box read from its release 1.1 Liberty view and LEF, whose ports release 1.2 keeps.
eco2_compare_command = DESIGN=$(1) GOLD=$(ECO2_GOLD_$(1)) GATE=$(ECO2_FOLDER_$(1))/1_synth.v OUT=$(ECO2_FOLDER_$(1)) \
  $(if $(filter btr_top,$(1)),PARTITION_LIB=$(ECO)/btr_port_slow.lib) $(YOSYS) -c flow/eco2_compare.tcl
ECO2_LEFS_btr_port := $(ECO_LEFS)
ECO2_LEFS_btr_top := $(ECO_LEFS) $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(ECO)/btr_port.lef
eco2_cones_command = $(PYTHON) scripts/eco_edges.py --miter $(2)/eco_miter.blif --unmatched $(2)/eco_unmatched.txt \
  --gold $(2)/eco_gold_flat.v --gate $(2)/eco_gate_flat.v $(addprefix --lef ,$(ECO2_LEFS_$(1))) \
  --report $(2)/eco_registers.txt --out $(2)/eco_edges.tsv

# $(call eco2_compare_stage,LEVEL)
define eco2_compare_stage
$(ECO2_FOLDER_$(1))/eco_miter.blif: $(call stamp,$(ECO2_FOLDER_$(1))/eco_miter.blif)
	$(call eco2_compare_command,$(1)) > $(ECO2_FOLDER_$(1))/eco_compare.log 2>&1 || (tail -40 $(ECO2_FOLDER_$(1))/eco_compare.log; exit 1)
$(call frozen_stamp_rule,$(ECO2_FOLDER_$(1))/eco_miter.blif,flow/eco2_compare.tcl \
  $(call hashed,$(ECO2_FOLDER_$(1))/1_synth.v),$(ECO2_GOLD_$(1)) $(if $(filter btr_top,$(1)),$(ECO)/btr_port_slow.lib),\
  $(call eco2_compare_command,$(1)))

$(ECO2_FOLDER_$(1))/eco_edges.tsv: $(call stamp,$(ECO2_FOLDER_$(1))/eco_edges.tsv)
	$(call eco2_cones_command,$(1),$(ECO2_FOLDER_$(1)))
	cat $(ECO2_FOLDER_$(1))/eco_registers.txt $(ECO2_FOLDER_$(1))/eco_edges.tsv
$(call frozen_stamp_rule,$(ECO2_FOLDER_$(1))/eco_edges.tsv,scripts/eco_cones.py scripts/eco_edges.py \
  $(call hashed,$(ECO2_FOLDER_$(1))/eco_miter.blif),$(if $(filter btr_top,$(1)),$(ECO)/btr_port.lef),\
  $(call eco2_cones_command,$(1),$(ECO2_FOLDER_$(1))))
endef
$(eval $(call eco2_compare_stage,btr_port))
$(eval $(call eco2_compare_stage,btr_top))

.PHONY: eco2-registers
eco2-registers: $(PORT_ECO2)/eco_edges.tsv $(TOP_ECO2)/eco_edges.tsv

# PARTITION VIEWS FOR THE TOP
# The top's sessions find the partition's release 1.2 views under BLOCK_DIR, copied into a folder of that shape.
TOP_ECO2_BLOCKS := $(TOP_ECO2)/blocks
TOP_ECO2_VIEW_FILES := $(addprefix $(PORT_ECO2)/,btr_port.lef $(foreach corner,$(ABSTRACT_CORNERS),btr_port_$(corner).lib))
TOP_ECO2_VIEWS := $(addprefix $(TOP_ECO2_BLOCKS)/btr_port/,$(notdir $(TOP_ECO2_VIEW_FILES)))
top_eco2_views_command = mkdir -p $(TOP_ECO2_BLOCKS)/btr_port && cp $(TOP_ECO2_VIEW_FILES) $(TOP_ECO2_BLOCKS)/btr_port/

$(TOP_ECO2_VIEWS) &: $(call stamp,$(TOP_ECO2_BLOCKS)/btr_port)
	$(top_eco2_views_command)
$(eval $(call release_stamp_rule,$(TOP_ECO2_BLOCKS)/btr_port,,$(TOP_ECO2_VIEW_FILES),$(top_eco2_views_command)))

# OPENROAD STAGES
# $(call eco2_command,LEVEL,THREAD KEY,SCRIPT,ENVIRONMENT[,OUTPUT FOLDER])
eco2_command = $(strip DESIGN=$(1) OUT=$(or $(5),$(ECO2_FOLDER_$(1))/) THREADS=$(call threads,$(1)_eco2,$(2)) \
  $(if $(filter btr_top,$(1)),BLOCK_DIR=$(abspath $(TOP_ECO2_BLOCKS))) $(4) $(OPENROAD) -no_init -exit $(3))
ECO2_INPUTS_btr_port := $(LEVEL_INPUTS_btr_port)
ECO2_INPUTS_btr_top := flow/setup.tcl flow/btr_top.tcl constraints/btr_top_func.sdc constraints/btr_top_drive.sdc \
  $(call hashed,$(TOP_ECO2_VIEWS))

# $(call eco2_stage,LEVEL,TARGET,THREAD KEY,SCRIPT,EARLIER OUTPUTS,OTHER INPUTS,ENVIRONMENT,RELEASE 1.1 FILES)
define eco2_stage
$(ECO2_FOLDER_$(1))/$(2): $(call stamp,$(ECO2_FOLDER_$(1))/$(2))
	@mkdir -p $$(dir $$@)
	$(call eco2_command,$(1),$(3),$(4),$(7),$(dir $(ECO2_FOLDER_$(1))/$(2))) > $$(basename $$@).log 2>&1 || \
	  (tail -40 $$(basename $$@).log; exit 1)
$(call frozen_stamp_rule,$(ECO2_FOLDER_$(1))/$(2),$(4) $(ECO2_INPUTS_$(1)) \
  $(call hashed,$(addprefix $(ECO2_FOLDER_$(1))/,$(5))) $(6),$(8),\
  $(call eco2_command,$(1),$(3),$(4),$(7),$(dir $(ECO2_FOLDER_$(1))/$(2))))
endef

# $(call eco2_level,LEVEL)
# The edge swap and the spare cells are laid out in edge/. The scan restitch then runs on that routed
# database and writes the level's 9_eco.odb, from which the finish and every view are made.
define eco2_level
$(call eco2_stage,$(1),edge/9_eco.odb,eco,flow/eco2.tcl,eco_edges.tsv,\
  flow/eco_chains.tcl flow/eco2_spares.tcl $(if $(filter btr_top,$(1)),flow/eco2_top_clock.tcl),\
  START=$(ECO2_START_$(1)) EDGES=$(ECO2_FOLDER_$(1))/eco_edges.tsv,\
  $(ECO2_START_$(1)))
$(call eco2_stage,$(1),9_eco.odb,eco,flow/eco2_scan.tcl,edge/9_eco.odb,flow/eco_chains.tcl,\
  START=$(ECO2_FOLDER_$(1))/edge/9_eco.odb)
$(call eco2_stage,$(1),final.odb,final,flow/final.tcl,9_eco.odb,,ECO=1)
$(call eco2_stage,$(1),$(1).lef,views,flow/abstract.tcl,final.odb,,CORNERS=slow VIEW=lef)
$(foreach corner,$(ABSTRACT_CORNERS),
$(call eco2_stage,$(1),$(1)_$(corner).lib,views,flow/abstract.tcl,final.odb,,CORNERS=$(corner) VIEW=lib))
$(call eco2_stage,$(1),$(1)_func.sdc,views,flow/abstract.tcl,final.odb,,CORNERS=slow VIEW=sdc MODE=func)
$(call eco2_stage,$(1),$(1)_shift.sdc,views,flow/abstract.tcl,final.odb,constraints/$(1)_shift.sdc,\
  CORNERS=slow VIEW=sdc MODE=shift)
endef
$(eval $(call eco2_level,btr_port))
$(eval $(call eco2_level,btr_top))

# GDS
# The top's GDS takes the partition's release 1.2 GDS under its release 1.2 abstract.
eco2_gds_command = $(PYTHON_EXE) scripts/flow_gds.py --def $(ECO2_FOLDER_$(1))/final.def --top $(1) --allow-empty "fake.*" \
  $(foreach macro,$(SRAMS_$(1)),--lef $(FLOW_HOME)/platforms/asap7/lef/$(macro).lef) \
  $(if $(filter btr_top,$(1)),--lef $(TOP_ECO2_BLOCKS)/btr_port/btr_port.lef --gds $(PORT_ECO2)/final.gds) \
  --out $(ECO2_FOLDER_$(1))/final.gds

# $(call eco2_gds_stage,LEVEL)
define eco2_gds_stage
$(ECO2_FOLDER_$(1))/final.gds: $(call stamp,$(ECO2_FOLDER_$(1))/final.gds)
	$(call eco2_gds_command,$(1)) > $(ECO2_FOLDER_$(1))/gds.log 2>&1 || (cat $(ECO2_FOLDER_$(1))/gds.log; exit 1)
$(call stamp_rule,$(ECO2_FOLDER_$(1))/final.gds,$(call hashed,$(ECO2_FOLDER_$(1))/final.odb \
  $(if $(filter btr_top,$(1)),$(PORT_ECO2)/final.gds $(TOP_ECO2_BLOCKS)/btr_port/btr_port.lef)) scripts/flow_gds.py,\
  $(call eco2_gds_command,$(1)))
endef
$(eval $(call eco2_gds_stage,btr_port))
$(eval $(call eco2_gds_stage,btr_top))

# TIMING REPORTS
# Each mode at each corner in a session of its own, on the level's netlist and SPEF; the top reads the
# partition's release 1.2 view of the same corner.
# $(call eco2_timing_report,LEVEL,MODE,CORNER)
define eco2_timing_report
$(ECO2_FOLDER_$(1))/timing/$(2)_$(3).rpt: $(ECO2_FOLDER_$(1))/final.odb flow/timing_report.tcl flow/setup.tcl flow/$(1).tcl \
  constraints/$(1)_$(2).sdc constraints/$(1)_drive.sdc $(if $(filter btr_top,$(1)),$(TOP_ECO2_BLOCKS)/btr_port/btr_port_$(3).lib)
	@mkdir -p $$(dir $$@)
	$(call eco2_command,$(1),reports,flow/timing_report.tcl,CORNERS=$(3) MODE=$(2) REPORT=$$@) \
	  > $$(basename $$@).log 2>&1 || (tail -40 $$(basename $$@).log; exit 1)
endef
$(foreach level,btr_port btr_top,$(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),\
  $(eval $(call eco2_timing_report,$(level),$(mode),$(corner))))))
ECO2_TIMING = $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(ECO2_FOLDER_$(1))/timing/$(mode)_$(corner).rpt))
$(PORT_ECO2)/timing/summary.txt: $(call ECO2_TIMING,btr_port) scripts/timing_summary.py
	$(PYTHON) scripts/timing_summary.py $(dir $@) --level btr_port > $@.part
	mv $@.part $@
$(TOP_ECO2)/timing/summary.txt: $(call ECO2_TIMING,btr_top) scripts/timing_summary.py
	$(PYTHON) scripts/timing_summary.py $(dir $@) --level btr_top > $@.part
	mv $@.part $@

ECO2_VIEWS = $(addprefix $(ECO2_FOLDER_$(1))/,$(1).lef $(foreach corner,$(ABSTRACT_CORNERS),$(1)_$(corner).lib) \
  $(1)_func.sdc $(1)_shift.sdc)
.PHONY: port-eco2 top-eco2
port-eco2: $(PORT_ECO2)/final.gds $(call ECO2_VIEWS,btr_port) $(PORT_ECO2)/timing/summary.txt
top-eco2: $(TOP_ECO2)/final.gds $(call ECO2_VIEWS,btr_top) $(TOP_ECO2)/timing/summary.txt

# HAND-OFF
# The views of both levels after release 1.2's ECO, named as release 1.0's, in folders named after their
# sign-off configurations, with each level's table of spare cells.
PORT_ECO2_HANDOFF := $(HANDOFF)/btr_port_eco2
TOP_ECO2_HANDOFF := $(HANDOFF)/btr_top_eco2
handoff: handoff-port-eco2 handoff-top-eco2
handoff-port-eco2: $(addprefix $(PORT_ECO2_HANDOFF)/,$(call HANDOFF_VIEWS,btr_port) spares.tsv) \
  $(PORT_ECO2_HANDOFF)/timing/summary.txt
handoff-top-eco2: $(addprefix $(TOP_ECO2_HANDOFF)/,$(call HANDOFF_VIEWS,btr_top) spares.tsv) \
  $(TOP_ECO2_HANDOFF)/timing/summary.txt
.PHONY: handoff-port-eco2 handoff-top-eco2
$(PORT_ECO2)/spares.tsv $(TOP_ECO2)/spares.tsv: %/spares.tsv: %/9_eco.odb
	@test -f $@
$(eval $(call eco_handoff,$(PORT_ECO2_HANDOFF),$(PORT_ECO2),btr_port))
$(eval $(call eco_handoff,$(TOP_ECO2_HANDOFF),$(TOP_ECO2),btr_top))
