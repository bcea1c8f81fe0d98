TOP = gmm_slice
BUILD = build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

SYNTH_DIR = $(BUILD)/synth
EQUIV_DIR = $(BUILD)/equivalence
LAYOUT_DIR = $(BUILD)/layout
EARLY_DIR = $(BUILD)/signoff/$(TOP).early

RTL_FILES ?= rtl/gmm_pkg.sv $(filter-out rtl/gmm_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC = constraints/$(TOP).func.sdc
SIGNOFF_CONFIG = signoff/$(TOP).toml
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v
PLACED_NETLIST = $(LAYOUT_DIR)/4_place.v
PLACED_DEF = $(LAYOUT_DIR)/4_place.def

# slow corner libraries, flops' flavour first and the macros last
ASAP7_LIB = $(PLATFORM_DIR)/lib/NLDM
vt_name = $(patsubst L,LVT,$(patsubst R,RVT,$(patsubst SL,SLVT,$(1))))
ss_liberty = $(strip $(foreach vt,$(call vt_name,$(1)), \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
  $(ASAP7_LIB)/fakeram_256x64.lib $(ASAP7_LIB)/fakeram7_64x256.lib)
SS_LIBERTY = $(call ss_liberty,$(SYNTH_VT))
# layout repair may take any flavour
EQUIV_LIBERTY = $(call ss_liberty,L R SL)

empty :=
space := $(empty) $(empty)
comma := ,

include tools/tools.mk

.PHONY: synth equiv equiv-synth equiv-placed early ci clean-synth FORCE
FORCE:

# content stamps
# A stamp is rewritten only when the names and contents of its inputs, or its words, change,
# so a stage reruns on a changed input and not on a touched one.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(2))'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call stamp,$(RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPTS),$(SYNTH_VT) $(tool_versions))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	$(call synthesize,$(SYNTH_DIR),$(FUNC_SDC),$(RTL_FILES))

# equivalence with the RTL
equiv: equiv-synth $(if $(wildcard $(PLACED_NETLIST)),equiv-placed)

equiv-synth: $(EQUIV_DIR)/synth/passed
equiv-placed: $(EQUIV_DIR)/placed/passed

$(EQUIV_DIR)/synth/inputs.sha256: FORCE | $(SYNTH_NETLIST)
	$(call stamp,$(RTL_FILES) $(SYNTH_NETLIST) $(EQUIV_SCRIPTS),$(tool_versions))

$(EQUIV_DIR)/synth/passed: $(EQUIV_DIR)/synth/inputs.sha256
	rm -f $@
	$(call prove_equal,$(EQUIV_DIR)/synth/run,$(SYNTH_NETLIST),$(SYNTH_DIR)/stages,)
	cp $< $@

# scan outputs are tied low in the RTL and driven by the chains after stitching
$(EQUIV_DIR)/placed/inputs.sha256: FORCE | $(PLACED_NETLIST)
	$(call stamp,$(RTL_FILES) $(PLACED_NETLIST) $(EQUIV_SCRIPTS),$(tool_versions))

$(EQUIV_DIR)/placed/passed: $(EQUIV_DIR)/placed/inputs.sha256
	rm -f $@
	$(call prove_equal,$(EQUIV_DIR)/placed/run,$(PLACED_NETLIST),$(SYNTH_DIR)/stages,scan_out)
	cp $< $@

# the placed netlist is written beside the placed database
$(PLACED_NETLIST): $(LAYOUT_DIR)/4_place.odb ;

# constraints before routing, on the placed design (EARLY_INPUT=$(SYNTH_NETLIST) for the netlist alone)
EARLY_INPUT = $(PLACED_DEF)

early: $(if $(filter $(PLACED_DEF),$(EARLY_INPUT)),$(LAYOUT_DIR)/4_place.odb,$(EARLY_INPUT))
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT) --out $(EARLY_DIR)

# continuous integration: sources and bench, the flow through placement, equivalence and constraints
ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff/$(TOP).ci
	$(MAKE) synth
	$(MAKE) place check-floorplan
	$(MAKE) equiv-synth equiv-placed
	$(MAKE) early

clean-synth:
	rm -rf $(SYNTH_DIR) $(EQUIV_DIR)

# layout
# Each stage reads the last one's database from $(LAYOUT_DIR) and writes its own .odb and .def there.
LAYOUT_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef

.PHONY: floorplan pdn place picture check-floorplan

# a stage that fails its checks after writing its database must not leave it behind as done
.DELETE_ON_ERROR:

floorplan: $(LAYOUT_DIR)/1_floorplan.odb
pdn: $(LAYOUT_DIR)/2_pdn.odb
place: $(LAYOUT_DIR)/4_place.odb
picture: $(LAYOUT_DIR)/4_place.png

$(LAYOUT_DIR)/1_floorplan.sha256: $(SYNTH_NETLIST) FORCE
	$(call stamp,$(SYNTH_NETLIST) flow/settings.tcl flow/floorplan.tcl flow/scan_swap.tcl,$(layout_versions))

$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_DIR)/1_floorplan.sha256
	$(call run_layout,floorplan)

$(LAYOUT_DIR)/2_pdn.sha256: $(LAYOUT_DIR)/1_floorplan.odb FORCE
	$(call stamp,$(LAYOUT_DIR)/1_floorplan.odb flow/settings.tcl flow/pdn.tcl,$(layout_versions))

$(LAYOUT_DIR)/2_pdn.odb: $(LAYOUT_DIR)/2_pdn.sha256
	$(call run_layout,pdn)

# global placement, scan stitching and detailed placement run in one session
$(LAYOUT_DIR)/4_place.sha256: $(LAYOUT_DIR)/2_pdn.odb FORCE
	$(call stamp,$(LAYOUT_DIR)/2_pdn.odb $(FUNC_SDC) flow/settings.tcl flow/place.tcl flow/scan_stitch.tcl,$(layout_versions))

$(LAYOUT_DIR)/4_place.odb: $(LAYOUT_DIR)/4_place.sha256
	$(call run_layout,place)

$(LAYOUT_DIR)/picture.sha256: $(LAYOUT_DIR)/4_place.odb FORCE
	$(call stamp,$(LAYOUT_DIR)/4_place.def flow/picture.tcl,)

# openroad leaves out cells under a few pixels, so the picture is drawn large and then reduced
$(LAYOUT_DIR)/4_place.png: $(LAYOUT_DIR)/picture.sha256
	BUILD_DIR=$(LAYOUT_DIR) QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl \
	  > $(LAYOUT_DIR)/picture.log 2>&1 || { tail -20 $(LAYOUT_DIR)/picture.log; exit 1; }
	convert $@ -resize 800x -colors 32 $@

check-floorplan: $(LAYOUT_DIR)/4_place.odb
	python3 scripts/check_floorplan.py --def $(LAYOUT_DIR)/4_place.def --floorplan $(LAYOUT_DIR)/1_floorplan.def \
	  --settings flow/settings.tcl --lef $(LAYOUT_LEF)

# clock trees, routing and the final layout
# Each stage also leaves a one-line summary (N_stage.summary) for the table of runs.
.PHONY: cts route final routed-picture

cts: $(LAYOUT_DIR)/5_cts.odb
route: $(LAYOUT_DIR)/6_route.odb
final: $(LAYOUT_DIR)/7_final.gds
routed-picture: $(LAYOUT_DIR)/7_final.png

ROUTE_SCRIPTS = flow/settings.tcl flow/route_settings.tcl

$(LAYOUT_DIR)/5_cts.sha256: $(LAYOUT_DIR)/4_place.odb FORCE
	$(call stamp,$(LAYOUT_DIR)/4_place.odb $(FUNC_SDC) $(ROUTE_SCRIPTS) flow/cts.tcl,$(layout_versions))

$(LAYOUT_DIR)/5_cts.odb: $(LAYOUT_DIR)/5_cts.sha256
	$(call run_layout,cts)

$(LAYOUT_DIR)/6_route.sha256: $(LAYOUT_DIR)/5_cts.odb FORCE
	$(call stamp,$(LAYOUT_DIR)/5_cts.odb $(FUNC_SDC) $(ROUTE_SCRIPTS) flow/route.tcl,$(layout_versions))

$(LAYOUT_DIR)/6_route.odb: $(LAYOUT_DIR)/6_route.sha256
	$(call run_layout,route)

$(LAYOUT_DIR)/7_final.sha256: $(LAYOUT_DIR)/6_route.odb FORCE
	$(call stamp,$(LAYOUT_DIR)/6_route.odb $(FUNC_SDC) $(ROUTE_SCRIPTS) flow/finish.tcl flow/merge_gds.py,$(layout_versions) $(shell klayout -v))

$(LAYOUT_DIR)/7_final.gds: $(LAYOUT_DIR)/7_final.sha256
	$(call run_layout,finish)

$(LAYOUT_DIR)/routed_picture.sha256: $(LAYOUT_DIR)/7_final.gds FORCE
	$(call stamp,$(LAYOUT_DIR)/7_final.def flow/picture.tcl,)

$(LAYOUT_DIR)/7_final.png: $(LAYOUT_DIR)/routed_picture.sha256
	STAGE=7_final ROUTED=1 BUILD_DIR=$(LAYOUT_DIR) QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl \
	  > $(LAYOUT_DIR)/routed_picture.log 2>&1 || { tail -20 $(LAYOUT_DIR)/routed_picture.log; exit 1; }
	convert $@ -resize 800x -colors 32 $@
