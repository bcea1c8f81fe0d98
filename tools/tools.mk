# synthesis, equivalence and the tools' own words; included by the Makefile

SYNTH_TOOL = gatesyn
EQUIV_TOOL = eqcheck
SYNTH_VT ?= L R
tool_versions = $(shell $(SYNTH_TOOL) --version; $(EQUIV_TOOL) --version)
SYNTH_SCRIPTS = tools/synth.tcl
EQUIV_SCRIPTS = tools/eqcheck.yaml tools/drop_outputs.py

# synthesis: OUT_DIR SDC SOURCES..
# SYNTH_WITHDRAWN and SYNTH_LAYER_RC name a kit update's withdrawn cells and layer RC, where it applies.
define synthesize
	rm -rf $(1)/stages
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_VT="$(SYNTH_VT)" SYNTH_LIBERTY="$(SS_LIBERTY)" SYNTH_MACROS="$(MACROS)" \
	  SYNTH_WITHDRAWN=$(SYNTH_WITHDRAWN) SYNTH_LAYER_RC=$(SYNTH_LAYER_RC) \
	  $(SYNTH_TOOL) tools/synth.tcl $(1) $(2) $(3) > $(1)/synth.log 2>&1 \
	  || { tail -20 $(1)/synth.log; exit 1; }
	grep -E '^(Warning|Note: \[FLOW-04)' $(1)/synth.log || true
	cat $(1)/$(TOP).cells.txt
endef

# an ECO's delta alone: OUT_DIR SDC TOP SOURCES VT, on the updated kit
define synthesize_delta
	rm -rf $(1)/stages && mkdir -p $(1)
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_VT="$(5)" SYNTH_LIBERTY="$(call ss_liberty,$(5))" \
	  SYNTH_WITHDRAWN=$(ECO_KIT_DIR)/withdrawn.txt SYNTH_LAYER_RC=$(ECO_KIT_DIR)/setRC.tcl \
	  $(SYNTH_TOOL) tools/synth_delta.tcl $(1) $(2) $(3) $(4) > $(1)/synth.log 2>&1 \
	  || { tail -20 $(1)/synth.log; exit 1; }
	grep -E '^(Warning|Note: \[FLOW-04)' $(1)/synth.log || true
	cat $(1)/cell_usage.txt
endef

# equivalence of a netlist with the RTL: WORK_DIR NETLIST HINTS REMOVED_OUTPUTS
# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder with
# copies one level down. Scan outputs that the RTL ties low are taken off both sides.
define prove_equal
	rm -rf $(1) && mkdir -p $(1)/in
	$(SYNTH_TOOL) ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBERTY)) $(addprefix --remove-port ,$(4)) \
	  -o $(1)/in/ref.v --findings $(1)/in/findings.txt $(RTL_FILES) > $(1)/ref.log 2>&1 || { cat $(1)/ref.log; exit 1; }
	python3 tools/drop_outputs.py $(TOP) $(2) $(1)/in/netlist.v $(4)
	cp -r $(3) $(1)/in/hints
	sed -e 's|@LIBERTY@|$(subst $(space),$(comma) ,$(EQUIV_LIBERTY))|' -e 's|@TOP@|$(TOP)|g' \
	  -e 's|@CONSTANTS@|$(EQUIV_CONSTANTS)|' tools/eqcheck.yaml > $(1)/job.yaml
	cd "$$(realpath $(1))" && /usr/bin/time -f 'eqcheck wall %e s' $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -5 run.log; exit $$status
endef

EQUIV_CONSTANTS = scan_en: 0

# layout stage: NAME runs flow/NAME.tcl on the database in LAYOUT_DIR
LAYOUT_TOOL = laypnr
layout_versions = $(shell $(LAYOUT_TOOL) -version)

define run_layout
	BUILD_DIR=$(LAYOUT_DIR) $(LAYOUT_TOOL) -exit flow/$(1).tcl > $(LAYOUT_DIR)/$(1).log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/$(1).log; exit 1; }
endef
