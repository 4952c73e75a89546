# RELEASE 1.1 ECO
# Release 1.0's RTL, bench and cases stay as they are. The patches in eco/ are applied to a copy of them,
# which the ECO stages and the ECO sign-off configurations read. The copy is rewritten on every call, and
# files whose content did not change keep their dates.
ECO_SRC := $(BUILD)/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-src

eco-src:
	rm -rf $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new
	cp -r rtl tb tests sim $(ECO_SRC).new/
	for patch_file in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC).new < $$patch_file || exit 1; done
	mkdir -p $(ECO_SRC)
	rsync -a --checksum --delete $(ECO_SRC).new/ $(ECO_SRC)/
	rm -rf $(ECO_SRC).new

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
