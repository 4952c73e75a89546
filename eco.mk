# RELEASE 1.1 ECO
# Release 1.0's RTL, bench and cases stay as they are. The patches in eco/ are applied to a copy of them,
# which the ECO stages and the ECO sign-off configurations read. The copy is rewritten on every call, and
# files whose content did not change keep their dates.
ECO_SRC := $(BUILD)/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-src

# Each call patches a folder of its own, so that two makes that run side by side never share one.
eco-src:
	rm -rf $(ECO_SRC).new.$$$$ && mkdir -p $(ECO_SRC).new.$$$$ && cp -r rtl tb tests sim $(ECO_SRC).new.$$$$/ && \
	for patch_file in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC).new.$$$$ < $$patch_file || exit 1; done && \
	mkdir -p $(ECO_SRC) && rsync -a --checksum --delete $(ECO_SRC).new.$$$$/ $(ECO_SRC)/ && rm -rf $(ECO_SRC).new.$$$$

# ECO SYNTHESIS
# The patched copy is synthesized with release 1.0's script into a folder of its own. The top module keeps
# its name, so DESIGN stays btr_port while OUT points at the ECO folder.
ECO := $(BUILD)/btr_port_eco
ECO_RTL := $(patsubst $(RTL_DIR)/%,$(ECO_SRC)/rtl/%,$(RTL))
eco_synth_command = DESIGN=btr_port OUT=$(ECO)/ BLACKBOXES="" RTL="$(ECO_RTL)" CLOCK_PS=$(CLOCK_PS) $(YOSYS) -c flow/synth.tcl

$(ECO_RTL): eco-src
	@test -f $@

$(ECO)/1_synth.v: $(call stamp,$(ECO)/1_synth.v)
	@mkdir -p $(ECO)
	$(eco_synth_command) > $(ECO)/1_synth.log 2>&1 || (tail -40 $(ECO)/1_synth.log; exit 1)
	$(PYTHON) scripts/flow_cells.py --netlist $@ --top btr_port > $(ECO)/1_synth_cells.txt
	cat $(ECO)/1_synth_cells.txt
$(eval $(call stamp_rule,$(ECO)/1_synth.v,$(ECO_RTL) flow/synth.tcl flow/abc_delay.script scripts/flow_cells.py,$(eco_synth_command)))

.PHONY: eco-synth
eco-synth: $(ECO)/1_synth.v

# RELEASE 1.0 INPUTS
# The frozen partition's netlist and routed database are read by their content hashes, but they are not
# targets here, so an ECO run never rebuilds release 1.0. make port must have built them first.
FROZEN_SYNTH := $(PORT)/1_synth.v
FROZEN_ODB := $(PORT)/final.odb

# $(call frozen_stamp_rule,TARGET,INPUTS,FROZEN FILES,COMMAND)
define frozen_stamp_rule
$(call stamp,$(1)): $(2) FORCE
	+@$$(PYTHON) scripts/stamp.py $$@ $$(if $$(DRY_RUN),--dry-run) --setting='FLOW_HOME=$$(FLOW_HOME)' --setting='$(4)' \
	  $$(filter-out FORCE,$$^) $(3)
endef

# CHANGED REGISTERS
# Both netlists are cut at every register and compared point by point in one miter. The cones of the
# registers whose next state differs, and of the added ones, are listed for the ECO with the report.
eco_compare_command = GOLD=$(FROZEN_SYNTH) GATE=$(ECO)/1_synth.v OUT=$(ECO) \
  $(YOSYS) -c flow/eco_compare.tcl
ECO_LEFS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(SRAMS_btr_port),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
eco_cones_command = $(PYTHON) scripts/eco_cones.py --miter $(ECO)/eco_miter.blif --unmatched $(ECO)/eco_unmatched.txt \
  --gold $(ECO)/eco_gold_flat.v --gate $(ECO)/eco_gate_flat.v $(addprefix --lef ,$(ECO_LEFS)) \
  --report $(ECO)/eco_registers.txt --changes $(ECO)/eco_changes.tsv

$(ECO)/eco_miter.blif: $(call stamp,$(ECO)/eco_miter.blif)
	$(eco_compare_command) > $(ECO)/eco_compare.log 2>&1 || (tail -40 $(ECO)/eco_compare.log; exit 1)
$(eval $(call frozen_stamp_rule,$(ECO)/eco_miter.blif,flow/eco_compare.tcl $(call hashed,$(ECO)/1_synth.v),\
  $(FROZEN_SYNTH),$(eco_compare_command)))

$(ECO)/eco_changes.tsv: $(call stamp,$(ECO)/eco_changes.tsv)
	$(eco_cones_command)
	cat $(ECO)/eco_registers.txt
$(eval $(call stamp_rule,$(ECO)/eco_changes.tsv,scripts/eco_cones.py $(call hashed,$(ECO)/eco_miter.blif),$(eco_cones_command)))

.PHONY: eco-registers
eco-registers: $(ECO)/eco_changes.tsv

# ECO ON THE ROUTED PARTITION
# The ECO stages run at the partition's thread counts, which are part of their stamps.
THREADS_btr_port_eco := $(THREADS_btr_port)
# $(call eco_openroad_command,THREAD KEY,ENVIRONMENT,SCRIPT)
eco_openroad_command = $(strip DESIGN=btr_port OUT=$(ECO)/ THREADS=$(call threads,btr_port_eco,$(1)) $(2) \
  $(OPENROAD) -no_init -exit $(3))

# $(call eco_stage,TARGET,THREAD KEY,SCRIPT,ECO INPUTS,OTHER INPUTS,ENVIRONMENT,FROZEN FILES)
define eco_stage
$(ECO)/$(1): $(call stamp,$(ECO)/$(1))
	@mkdir -p $(ECO)
	$(call eco_openroad_command,$(2),$(6),$(3)) > $$(basename $$@).log 2>&1 || (tail -40 $$(basename $$@).log; exit 1)
$(call frozen_stamp_rule,$(ECO)/$(1),$(3) $(LEVEL_INPUTS_btr_port) $(call hashed,$(addprefix $(ECO)/,$(4))) $(5),\
  $(7),$(call eco_openroad_command,$(2),$(6),$(3)))
endef

# The ECO session writes 9_eco.odb, so that the finish reads it as it does at release 1.0.
$(eval $(call eco_stage,9_eco.odb,eco,flow/eco_function.tcl,eco_changes.tsv,flow/scan.tcl,\
  START=$(FROZEN_ODB) CHANGES=$(ECO)/eco_changes.tsv,$(FROZEN_ODB)))
$(eval $(call eco_stage,final.odb,final,flow/final.tcl,9_eco.odb,,ECO=1))

# GDS
eco_gds_command = $(PYTHON_EXE) scripts/flow_gds.py --def $(ECO)/final.def --top btr_port --allow-empty "fake.*" \
  $(foreach macro,$(SRAMS_btr_port),--lef $(FLOW_HOME)/platforms/asap7/lef/$(macro).lef) --out $(ECO)/final.gds

$(ECO)/final.gds: $(call stamp,$(ECO)/final.gds)
	$(eco_gds_command) > $(ECO)/gds.log 2>&1 || (cat $(ECO)/gds.log; exit 1)
$(eval $(call stamp_rule,$(ECO)/final.gds,$(call hashed,$(ECO)/final.odb) scripts/flow_gds.py,$(eco_gds_command)))

# VIEWS
# The views keep the partition's file names, so the top's ECO reads them from this folder.
$(eval $(call eco_stage,btr_port.lef,views,flow/abstract.tcl,final.odb,,CORNERS=slow VIEW=lef))
$(eval $(call eco_stage,btr_port_slow.lib,views,flow/abstract.tcl,final.odb,,CORNERS=slow VIEW=lib))
$(eval $(call eco_stage,btr_port_fast.lib,views,flow/abstract.tcl,final.odb,,CORNERS=fast VIEW=lib))
$(eval $(call eco_stage,btr_port_typical.lib,views,flow/abstract.tcl,final.odb,,CORNERS=typical VIEW=lib))
$(eval $(call eco_stage,btr_port_func.sdc,views,flow/abstract.tcl,final.odb,,CORNERS=slow VIEW=sdc MODE=func))
$(eval $(call eco_stage,btr_port_shift.sdc,views,flow/abstract.tcl,final.odb,constraints/btr_port_shift.sdc,\
  CORNERS=slow VIEW=sdc MODE=shift))
ECO_VIEWS := $(addprefix $(ECO)/,btr_port.lef $(foreach corner,$(ABSTRACT_CORNERS),btr_port_$(corner).lib) \
  btr_port_func.sdc btr_port_shift.sdc)

# TIMING
# Each mode at each corner in a session of its own, on the ECO's netlist and SPEF, as for the hand-off.
ECO_TIMING := $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(ECO)/timing/$(mode)_$(corner).rpt))
define eco_timing_report
$(ECO)/timing/$(1)_$(2).rpt: $(ECO)/final.odb flow/timing_report.tcl flow/setup.tcl flow/btr_port.tcl \
  constraints/btr_port_$(1).sdc constraints/btr_port_drive.sdc
	@mkdir -p $$(dir $$@)
	$(call eco_openroad_command,reports,CORNERS=$(2) MODE=$(1) REPORT=$$@,flow/timing_report.tcl) \
	  > $$(basename $$@).log 2>&1 || (tail -40 $$(basename $$@).log; exit 1)
endef
$(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(eval $(call eco_timing_report,$(mode),$(corner)))))
$(ECO)/timing/summary.txt: $(ECO_TIMING) scripts/timing_summary.py
	$(PYTHON) scripts/timing_summary.py $(dir $@) --level btr_port > $@.part
	mv $@.part $@

.PHONY: eco eco-views eco-timing
eco: $(ECO)/final.gds $(ECO_VIEWS) $(ECO)/timing/summary.txt
eco-views: $(ECO_VIEWS)
eco-timing: $(ECO)/timing/summary.txt

# SIGN-OFF SECTIONS
# The files, frozen and rebuilt sections of the ECO's sign-off configuration, with every added register
# and removed gate of this run listed as an exception. The configuration includes a committed copy of this
# file, which its rebuilt section holds equal to the one written here.
ECO_FROZEN_SECTIONS := $(ECO)/frozen_sections.toml
eco_frozen_command = $(PYTHON) scripts/eco_frozen.py --cells $(ECO)/eco_cells.tsv --eco $(ECO) --start $(FROZEN_ODB) \
  --committed signoff/btr_port_eco_frozen.toml --out $(ECO_FROZEN_SECTIONS)

$(ECO_FROZEN_SECTIONS): $(call stamp,$(ECO_FROZEN_SECTIONS))
	$(eco_frozen_command)
$(eval $(call stamp_rule,$(ECO_FROZEN_SECTIONS),scripts/eco_frozen.py $(call hashed,$(ECO)/9_eco.odb),$(eco_frozen_command)))

eco: $(ECO_FROZEN_SECTIONS)
