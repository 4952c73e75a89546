# RELEASE 1.1 TOP ECO
# Release 1.0's routed top gets the clock buffers of flow/eco_top.tcl and is finished again with the
# partition's release 1.1 views, in a folder of its own. PORT_VIEWS names the folder that holds those views
# (btr_port.lef, btr_port_{slow,typical,fast}.lib and final.gds).
TOP_ECO := $(BUILD)/btr_top_eco
PORT_VIEWS ?= $(BUILD)/btr_port_eco
THREADS_btr_top_eco := eco=8 extract=8 final=8

# RELEASE INPUTS
# Release 1.0's top and the partition's views are read by their content hashes, but they are not targets
# here, so a top ECO run never rebuilds them. make top and the partition's ECO must have written them first.
TOP_ECO_START_DB := $(TOP)/9_eco.odb
TOP_ECO_START_SPEF := $(TOP)/final.spef
TOP_ECO_VIEW_FILES := $(addprefix $(PORT_VIEWS)/,btr_port.lef $(foreach corner,$(ABSTRACT_CORNERS),btr_port_$(corner).lib))

# $(call release_stamp_rule,TARGET,INPUTS,RELEASE FILES,COMMAND)
define release_stamp_rule
$(call stamp,$(1)): $(2) FORCE
	+@$$(PYTHON) scripts/stamp.py $$@ $$(if $$(DRY_RUN),--dry-run) --setting='FLOW_HOME=$$(FLOW_HOME)' --setting='$(4)' \
	  $$(filter-out FORCE,$$^) $(3)
endef

# PARTITION VIEWS
# The sessions find a partition's views under BLOCK_DIR, so the chosen views are copied into a folder
# of that shape. The copies keep their content, so a view rebuilt the same reruns nothing.
TOP_ECO_BLOCKS := $(TOP_ECO)/blocks
TOP_ECO_VIEWS := $(addprefix $(TOP_ECO_BLOCKS)/btr_port/,$(notdir $(TOP_ECO_VIEW_FILES)))
top_eco_views_command = mkdir -p $(TOP_ECO_BLOCKS)/btr_port && cp $(TOP_ECO_VIEW_FILES) $(TOP_ECO_BLOCKS)/btr_port/

$(TOP_ECO_VIEWS) &: $(call stamp,$(TOP_ECO_BLOCKS)/btr_port)
	$(top_eco_views_command)
$(eval $(call release_stamp_rule,$(TOP_ECO_BLOCKS)/btr_port,,$(TOP_ECO_VIEW_FILES),$(top_eco_views_command)))

# OPENROAD STAGES
# $(call top_eco_command,THREAD KEY,SCRIPT,ENVIRONMENT)
top_eco_command = $(strip DESIGN=btr_top OUT=$(TOP_ECO)/ BLOCK_DIR=$(TOP_ECO_BLOCKS) \
  THREADS=$(call threads,btr_top_eco,$(1)) $(3) $(OPENROAD) -no_init -exit $(2))
TOP_ECO_INPUTS := flow/setup.tcl flow/btr_top.tcl constraints/btr_top_func.sdc constraints/btr_top_drive.sdc \
  $(call hashed,$(TOP_ECO_VIEWS))

# $(call top_eco_stage,TARGET,THREAD KEY,SCRIPT,EARLIER OUTPUTS,RELEASE FILES,ENVIRONMENT)
define top_eco_stage
$(TOP_ECO)/$(1): $(call stamp,$(TOP_ECO)/$(1))
	@mkdir -p $$(dir $$@)
	$(call top_eco_command,$(2),$(3),$(6)) > $$(basename $$@).log 2>&1 || (tail -40 $$(basename $$@).log; exit 1)

$(call release_stamp_rule,$(TOP_ECO)/$(1),$(3) $(TOP_ECO_INPUTS) $(call hashed,$(addprefix $(TOP_ECO)/,$(4))),$(5),\
  $(call top_eco_command,$(2),$(3),$(6)))
endef

# CLOCK BUFFERS, EXTRACTION AND FINISH
# The ECO reads the routed top before fill. The extraction checks the ECO's layout on its own, and the
# final session fills it and writes the database, DEF, netlist and SPEF as release 1.0's did.
$(eval $(call top_eco_stage,9_eco.odb,eco,flow/eco_top.tcl,,$(TOP_ECO_START_DB) $(TOP_ECO_START_SPEF),\
  START_DB=$(TOP_ECO_START_DB) START_SPEF=$(TOP_ECO_START_SPEF)))
$(eval $(call top_eco_stage,9_extract.spef,extract,scripts/eco_top_extract.tcl,9_eco.odb,,))
$(eval $(call top_eco_stage,final.odb,final,flow/final.tcl,9_eco.odb,,ECO=1))

# GDS
# The partition's own GDS goes in under its release 1.1 abstract.
top_eco_gds_command = $(PYTHON_EXE) scripts/flow_gds.py --def $(TOP_ECO)/final.def --top btr_top --allow-empty "fake.*" \
  $(foreach macro,$(SRAMS_btr_top),--lef $(FLOW_HOME)/platforms/asap7/lef/$(macro).lef) \
  --lef $(TOP_ECO_BLOCKS)/btr_port/btr_port.lef --gds $(PORT_VIEWS)/final.gds --out $(TOP_ECO)/final.gds

$(TOP_ECO)/final.gds: $(call stamp,$(TOP_ECO)/final.gds)
	$(top_eco_gds_command) > $(TOP_ECO)/gds.log 2>&1 || (cat $(TOP_ECO)/gds.log; exit 1)
$(eval $(call release_stamp_rule,$(TOP_ECO)/final.gds,$(call hashed,$(TOP_ECO)/final.odb $(TOP_ECO_BLOCKS)/btr_port/btr_port.lef) \
  scripts/flow_gds.py,$(PORT_VIEWS)/final.gds,$(top_eco_gds_command)))

.PHONY: top-eco
top-eco: $(TOP_ECO)/9_extract.spef $(TOP_ECO)/final.gds
