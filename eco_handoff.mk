# RELEASE 1.1 VIEWS OF THE TOP
THREADS_btr_top_eco += views=4 reports=4
# The top's abstract and SDC views, from the ECO's final layout, each in a session of its own as at release 1.0.
$(eval $(call top_eco_stage,btr_top.lef,views,flow/abstract.tcl,final.odb,,CORNERS=slow VIEW=lef))
$(foreach corner,$(ABSTRACT_CORNERS),\
  $(eval $(call top_eco_stage,btr_top_$(corner).lib,views,flow/abstract.tcl,final.odb,,CORNERS=$(corner) VIEW=lib)))
$(eval $(call top_eco_stage,btr_top_func.sdc,views,flow/abstract.tcl,final.odb,,CORNERS=slow VIEW=sdc MODE=func))
$(eval $(call top_eco_stage,btr_top_shift.sdc,views,flow/abstract.tcl,final.odb,constraints/btr_top_shift.sdc,\
  CORNERS=slow VIEW=sdc MODE=shift))

# RELEASE 1.1 TIMING REPORTS OF THE TOP
# Each mode at each corner in a session of its own, on the ECO's netlist and SPEF with the partition's
# release 1.1 view of the same corner.
TOP_ECO_TIMING := $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(TOP_ECO)/timing/$(mode)_$(corner).rpt))
define top_eco_timing_report
$(TOP_ECO)/timing/$(1)_$(2).rpt: $(TOP_ECO)/final.odb $(TOP_ECO_BLOCKS)/btr_port/btr_port_$(2).lib flow/timing_report.tcl \
  flow/setup.tcl flow/btr_top.tcl constraints/btr_top_$(1).sdc constraints/btr_top_drive.sdc
	@mkdir -p $$(dir $$@)
	$(call top_eco_command,reports,flow/timing_report.tcl,CORNERS=$(2) MODE=$(1) REPORT=$$@) \
	  > $$(basename $$@).log 2>&1 || (tail -40 $$(basename $$@).log; exit 1)
endef
$(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(eval $(call top_eco_timing_report,$(mode),$(corner)))))
$(TOP_ECO)/timing/summary.txt: $(TOP_ECO_TIMING) scripts/timing_summary.py
	$(PYTHON) scripts/timing_summary.py $(dir $@) --level btr_top > $@.part
	mv $@.part $@

# RELEASE 1.1 HAND-OFF
# The views of both levels after the ECOs, named as release 1.0's, in folders named after their sign-off
# configurations. Like release 1.0's, they are plain copies that follow the build files' dates.
PORT_ECO_HANDOFF := $(HANDOFF)/btr_port_eco
TOP_ECO_HANDOFF := $(HANDOFF)/btr_top_eco
handoff: handoff-port-eco handoff-top-eco
handoff-port-eco: $(addprefix $(PORT_ECO_HANDOFF)/,$(call HANDOFF_VIEWS,btr_port)) $(PORT_ECO_HANDOFF)/timing/summary.txt
handoff-top-eco: $(addprefix $(TOP_ECO_HANDOFF)/,$(call HANDOFF_VIEWS,btr_top)) $(TOP_ECO_HANDOFF)/timing/summary.txt
.PHONY: handoff-port-eco handoff-top-eco

# $(call eco_handoff,HAND-OFF FOLDER,BUILD FOLDER,LEVEL)
define eco_handoff
$(1)/$(3).gds: $(2)/final.gds
	@mkdir -p $$(dir $$@)
	cp $$< $$@
$(1)/$(3).v $(1)/$(3).spef: $(1)/$(3).%: $(2)/final.odb
	@mkdir -p $$(dir $$@)
	cp $(2)/final.$$* $$@
$(1)/timing/summary.txt: $(2)/timing/summary.txt
	@mkdir -p $$(dir $$@)
	cp $(2)/timing/*.rpt $(2)/timing/*.tsv $$(dir $$@)
	cp $$< $$@
$(1)/%: $(2)/%
	@mkdir -p $$(dir $$@)
	cp $$< $$@
endef
$(eval $(call eco_handoff,$(PORT_ECO_HANDOFF),$(ECO),btr_port))
$(eval $(call eco_handoff,$(TOP_ECO_HANDOFF),$(TOP_ECO),btr_top))
