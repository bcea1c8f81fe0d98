TOP = gmm_slice
BUILD = build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

SYNTH_DIR = $(BUILD)/synth
EQUIV_DIR = $(BUILD)/equivalence
LAYOUT_DIR = $(BUILD)/layout
EARLY_DIR = $(BUILD)/signoff/$(TOP).early

RTL_FILES ?= rtl/gmm_pkg.sv $(filter-out rtl/gmm_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC = constraints/$(TOP).func.sdc
SHIFT_SDC = constraints/$(TOP).shift.sdc
SIGNOFF_CONFIG = signoff/$(TOP).toml
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v
PLACED_NETLIST = $(LAYOUT_DIR)/4_place.v
PLACED_DEF = $(LAYOUT_DIR)/4_place.def

# macros of the level, and the project's models of them
MACROS = fakeram_256x64 fakeram7_64x256
MACRO_MODELS = sim/fakeram_256x64.sv sim/fakeram7_64x256.sv

# slow corner libraries, flops' flavour first and the macros last
ASAP7_LIB = $(PLATFORM_DIR)/lib/NLDM
vt_name = $(patsubst L,LVT,$(patsubst R,RVT,$(patsubst SL,SLVT,$(1))))
ss_liberty = $(strip $(foreach vt,$(call vt_name,$(1)), \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
  $(foreach macro,$(MACROS),$(ASAP7_LIB)/$(macro).lib))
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

# The ECO levels place nothing of their own in CI, so each is held on its synthesized netlist: the base's
# for the kit update, the revised sources' for the metal-only ECO.
.PHONY: early-eco early-meco
early-eco: $(SYNTH_NETLIST) kit
	signoff run signoff/$(TOP)_eco.toml --early $(SYNTH_NETLIST) --out $(BUILD)/signoff/$(TOP)_eco.early

early-meco: meco-synth kit
	signoff run signoff/$(TOP)_meco.toml --early $(MECO_SYNTH_DIR)/$(TOP).v --out $(BUILD)/signoff/$(TOP)_meco.early

# continuous integration: sources and bench of the base, of the revised function, of the 1.2 GHz grade and of
# the derivative, the flow through placement, equivalence and constraints, the compact's flow through
# placement with its checks (its sources are the revised ones, whose bench runs above), and the rate bench on
# every level's sources with its self-test
ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff/$(TOP).ci
	$(MAKE) kit meco-sources
	signoff run signoff/$(TOP)_meco.toml --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff/$(TOP)_meco.ci
	$(MAKE) feco-sources
	signoff run signoff/$(TOP)_feco.toml --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff/$(TOP)_feco.ci
	$(MAKE) feco-delta
	$(MAKE) synth
	$(MAKE) place check-floorplan
	$(MAKE) equiv-synth equiv-placed
	$(MAKE) early early-eco early-meco
	$(MAKE) fast-sources
	signoff run signoff/$(TOP)_fast.toml --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff/$(TOP)_fast.ci
	$(MAKE) fast-place
	$(MAKE) fast-check-floorplan
	$(MAKE) fast-equiv-placed
	$(MAKE) fast-early
	$(MAKE) wide-sources
	signoff run signoff/$(TOP)_wide.toml --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff/$(TOP)_wide.ci
	$(MAKE) wide-read-check-selftest
	$(MAKE) wide-place
	$(MAKE) wide-check-floorplan
	$(MAKE) wide-floorplan-rules-selftest wide-role-selftest
	$(MAKE) wide-equiv-placed
	$(MAKE) wide-early
	$(MAKE) compact-sources
	signoff run signoff/$(TOP)_compact.toml --only lock,design -j 8 --out $(BUILD)/signoff/$(TOP)_compact.ci
	$(MAKE) compact-place
	$(MAKE) compact-check-floorplan
	$(MAKE) compact-rules-selftest compact-floorplan-stop-selftest compact-role-selftest
	$(MAKE) compact-equiv-placed
	$(MAKE) compact-early
	$(MAKE) rate-bench rate-bench-selftest

clean-synth:
	rm -rf $(SYNTH_DIR) $(EQUIV_DIR)

# layout
# Each stage reads the last one's database from $(LAYOUT_DIR) and writes its own .odb and .def there.
LAYOUT_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

.PHONY: floorplan pdn place picture check-floorplan

# Release 1.3's power recovery is the base's: its flops' flavour is timed under the updated kit's layer RC.
# The grade's make clears both settings.
FLOW_POWER_PLAN = recovery
FLOW_MARGIN_KIT_DIR = $(BUILD)/eco/kit
export FLOW_POWER_PLAN FLOW_MARGIN_KIT_DIR
recovery = $(filter recovery,$(FLOW_POWER_PLAN))

# a stage's words: the tools' versions, and the settings that a grade gives the flow through its environment
stage_words = $(layout_versions) $(FLOW_KIT_DIR) $(FLOW_REFERENCE_ON_WIRES) $(FLOW_CLOCK_PLAN) $(FLOW_POWER_PLAN) \
  $(FLOW_FLOORPLAN) $(FLOW_WIDE_ARRANGEMENT) $(FLOW_COMPACT_ARRANGEMENT)

# a stage that fails its checks after writing its database must not leave it behind as done
.DELETE_ON_ERROR:

floorplan: $(LAYOUT_DIR)/1_floorplan.odb
pdn: $(LAYOUT_DIR)/2_pdn.odb
place: $(LAYOUT_DIR)/4_place.odb
picture: $(LAYOUT_DIR)/4_place.png

$(LAYOUT_DIR)/1_floorplan.sha256: $(SYNTH_NETLIST) FORCE
	$(call stamp,$(SYNTH_NETLIST) flow/settings.tcl flow/floorplan.tcl flow/floorplan_wide.tcl flow/scan_swap.tcl \
	  $(FLOW_OUTLINE) $(if $(filter compact,$(FLOW_FLOORPLAN)),flow/floorplan_compact.tcl),$(stage_words))

$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_DIR)/1_floorplan.sha256
	$(call run_layout,floorplan)

$(LAYOUT_DIR)/2_pdn.sha256: $(LAYOUT_DIR)/1_floorplan.odb FORCE
	$(call stamp,$(LAYOUT_DIR)/1_floorplan.odb flow/settings.tcl flow/pdn.tcl,$(stage_words))

$(LAYOUT_DIR)/2_pdn.odb: $(LAYOUT_DIR)/2_pdn.sha256
	$(call run_layout,pdn)

# global placement, scan stitching and detailed placement run in one session
$(LAYOUT_DIR)/4_place.sha256: $(LAYOUT_DIR)/2_pdn.odb $(if $(recovery),$(FLOW_MARGIN_KIT_DIR)/withdrawn.txt) FORCE
	$(call stamp,$(LAYOUT_DIR)/2_pdn.odb $(FUNC_SDC) flow/settings.tcl flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl \
	  flow/flop_flavour.tcl $(if $(recovery),$(FLOW_MARGIN_KIT_DIR)/setRC.tcl),$(stage_words))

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

# A spare flop renamed out of the spare pattern is a scan flop on no chain: the chain count must fail it,
# and scan stitching must stop on it, since its clock is tied.
.PHONY: check-floorplan-selftest scan-stitch-selftest
FLOORPLAN_BAD_DIR = $(BUILD)/check_floorplan
STITCH_BAD_DIR = $(BUILD)/scan_stitch_selftest

check-floorplan-selftest: $(LAYOUT_DIR)/4_place.odb
	rm -rf $(FLOORPLAN_BAD_DIR) && mkdir -p $(FLOORPLAN_BAD_DIR)
	python3 scripts/unspare.py $(LAYOUT_DIR)/4_place.def $(FLOORPLAN_BAD_DIR)/unchained.def
	if python3 scripts/check_floorplan.py --def $(FLOORPLAN_BAD_DIR)/unchained.def --floorplan $(LAYOUT_DIR)/1_floorplan.def \
	  --settings flow/settings.tcl --lef $(LAYOUT_LEF) > $(FLOORPLAN_BAD_DIR)/unchained.txt; then \
	  cat $(FLOORPLAN_BAD_DIR)/unchained.txt; echo "unchained: the check passed a flop on no chain"; exit 1; \
	fi
	grep -v '^PASS' $(FLOORPLAN_BAD_DIR)/unchained.txt
	grep -q '^FAIL scan.chains: 1 scan flops in no chain, such as unchained_' $(FLOORPLAN_BAD_DIR)/unchained.txt
	@echo "floorplan selftest: the unchained flop failed the chain count"

scan-stitch-selftest: private LAYOUT_DIR = $(STITCH_BAD_DIR)
scan-stitch-selftest: $(BUILD)/layout/4_place.odb
	rm -rf $(STITCH_BAD_DIR) && mkdir -p $(STITCH_BAD_DIR)
	cp $(BUILD)/layout/3_place_global.odb $(STITCH_BAD_DIR)/
	$(call run_layout,scan_stitch_selftest)
	grep '^scan stitch selftest' $(STITCH_BAD_DIR)/scan_stitch_selftest.log

# The floorplan, power grid and placement find the bank row by role. With the south-edge macros lifted,
# the role search must find none and the power grid must stop, and a netlist short of one bank macro
# must stop the floorplan.
.PHONY: role-selftest
ROLE_BAD_DIR = $(BUILD)/role_selftest$(if $(FLOW_FLOORPLAN),_$(FLOW_FLOORPLAN))
NETLIST_FILE = $(if $(NETLIST),$(NETLIST),$(SYNTH_NETLIST))

role-selftest: $(LAYOUT_DIR)/1_floorplan.odb
	rm -rf $(ROLE_BAD_DIR) && mkdir -p $(ROLE_BAD_DIR)
	SELFTEST_FLOORPLAN=$< BUILD_DIR=$(ROLE_BAD_DIR) $(LAYOUT_TOOL) -exit flow/role_selftest.tcl \
	  > $(ROLE_BAD_DIR)/role_selftest.log 2>&1 || { tail -5 $(ROLE_BAD_DIR)/role_selftest.log; exit 1; }
	grep '^role selftest' $(ROLE_BAD_DIR)/role_selftest.log
	$(if $(filter wide,$(FLOW_FLOORPLAN)),,if BUILD_DIR=$(ROLE_BAD_DIR) $(LAYOUT_TOOL) -exit flow/pdn.tcl > $(ROLE_BAD_DIR)/pdn.log 2>&1; then \
	  echo "role selftest: the power grid took a lifted bank row"; exit 1; fi; \
	  grep -q 'pdn: no macro on the core.s south edge' $(ROLE_BAD_DIR)/pdn.log && echo "role selftest: the power grid stopped")
	awk '/^ *fakeram_256x(64|128) .*g_set.1.\.u_east/ {skip = 1} !skip {print} skip && /\);/ {skip = 0}' $(NETLIST_FILE) \
	  > $(ROLE_BAD_DIR)/short.v
	test "$$(grep -c '^ *fakeram' $(NETLIST_FILE))" -gt "$$(grep -c '^ *fakeram' $(ROLE_BAD_DIR)/short.v)"
	if NETLIST=$(ROLE_BAD_DIR)/short.v BUILD_DIR=$(ROLE_BAD_DIR) $(LAYOUT_TOOL) -exit flow/floorplan.tcl \
	  > $(ROLE_BAD_DIR)/floorplan.log 2>&1; then \
	  echo "role selftest: the floorplan took a netlist short of a bank macro"; exit 1; \
	fi
	grep -o 'floorplan: expected 1 frame, 2 score and [0-9]* bank macros, found .*' $(ROLE_BAD_DIR)/floorplan.log
	@echo "role selftest: every broken copy stopped"

# the derivative's floorplan rules and loader gap, each seen to fail on broken copies of its layout
.PHONY: floorplan-rules-selftest implementation-rules-selftest
RULES_BAD_DIR = $(BUILD)/wide_checks

floorplan-rules-selftest: $(LAYOUT_DIR)/4_place.odb
	python3 scripts/wide_checks_selftest.py floorplan $(RULES_BAD_DIR)/floorplan --def $(LAYOUT_DIR)/4_place.def \
	  --floorplan $(LAYOUT_DIR)/1_floorplan.def --settings flow/settings.tcl --lef $(LAYOUT_LEF)

implementation-rules-selftest: $(LAYOUT_DIR)/7_final.gds scan-models
	python3 scripts/wide_checks_selftest.py implementation $(RULES_BAD_DIR)/implementation \
	  --def $(LAYOUT_DIR)/7_final.def --netlist $(LAYOUT_DIR)/7_final.v --clocks $(LAYOUT_DIR)/7_final.clocks.rpt \
	  --settings flow/settings.tcl $(IMPLEMENTATION_ARGS)

# setup slack by pipeline stage, log-add loop and decoder input, on a placed or routed stage
.PHONY: stage-slack
SLACK_STAGE = 7_final
stage-slack:
	STAGE=$(SLACK_STAGE) $(call run_layout,stage_slack)
	cat $(LAYOUT_DIR)/$(SLACK_STAGE).stages.rpt

# clock trees, routing and the final layout
# Each stage also leaves a one-line summary (N_stage.summary) for the table of runs.
.PHONY: cts route repair final routed-picture

cts: $(LAYOUT_DIR)/5_cts.odb
route: $(LAYOUT_DIR)/6_route.odb
repair: $(LAYOUT_DIR)/6_repair.odb
final: $(LAYOUT_DIR)/7_final.gds
routed-picture: $(LAYOUT_DIR)/7_final.png

ROUTE_SCRIPTS = flow/settings.tcl flow/route_settings.tcl tools/layout_hooks.tcl

$(LAYOUT_DIR)/5_cts.sha256: $(LAYOUT_DIR)/4_place.odb FORCE
	$(call stamp,$(LAYOUT_DIR)/4_place.odb $(FUNC_SDC) $(SHIFT_SDC) $(ROUTE_SCRIPTS) flow/cts.tcl \
	  flow/gate_skew.tcl,$(stage_words))

$(LAYOUT_DIR)/5_cts.odb: $(LAYOUT_DIR)/5_cts.sha256
	$(call run_layout,cts)

$(LAYOUT_DIR)/6_route.sha256: $(LAYOUT_DIR)/5_cts.odb FORCE
	$(call stamp,$(LAYOUT_DIR)/5_cts.odb $(FUNC_SDC) $(SHIFT_SDC) $(ROUTE_SCRIPTS) flow/route.tcl,$(stage_words))

$(LAYOUT_DIR)/6_route.odb: $(LAYOUT_DIR)/6_route.sha256
	$(call run_layout,route)

# setup and hold once more on extracted wires, with the changed nets routed again
$(LAYOUT_DIR)/6_repair.sha256: $(LAYOUT_DIR)/6_route.odb FORCE
	$(call stamp,$(LAYOUT_DIR)/6_route.odb $(FUNC_SDC) $(SHIFT_SDC) $(ROUTE_SCRIPTS) flow/repair.tcl,$(stage_words))

$(LAYOUT_DIR)/6_repair.odb: $(LAYOUT_DIR)/6_repair.sha256
	$(call run_layout,repair)

$(LAYOUT_DIR)/7_final.sha256: $(LAYOUT_DIR)/6_repair.odb FORCE
	$(call stamp,$(LAYOUT_DIR)/6_repair.odb $(FUNC_SDC) $(SHIFT_SDC) $(ROUTE_SCRIPTS) flow/finish.tcl flow/merge_gds.py,$(stage_words) \
	  $(shell klayout -v))

$(LAYOUT_DIR)/7_final.gds: $(LAYOUT_DIR)/7_final.sha256
	$(call run_layout,finish)

$(LAYOUT_DIR)/routed_picture.sha256: $(LAYOUT_DIR)/7_final.gds FORCE
	$(call stamp,$(LAYOUT_DIR)/7_final.def flow/picture.tcl,)

$(LAYOUT_DIR)/7_final.png: $(LAYOUT_DIR)/routed_picture.sha256
	STAGE=7_final ROUTED=1 BUILD_DIR=$(LAYOUT_DIR) QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl \
	  > $(LAYOUT_DIR)/routed_picture.log 2>&1 || { tail -20 $(LAYOUT_DIR)/routed_picture.log; exit 1; }
	convert $@ -resize 800x -colors 32 $@

# the placement's global-route gcells over capacity, over the macros and fences
.PHONY: congestion-map
congestion-map: $(LAYOUT_DIR)/4_place.odb
	python3 scripts/congestion_map.py --def $(LAYOUT_DIR)/4_place.def --report $(LAYOUT_DIR)/4_place.congestion.rpt \
	  --lef $(LAYOUT_LEF) --out $(LAYOUT_DIR)/4_place.congestion.png

# wires at every north-south cut by horizontal layer and height band, from the route guides of a stage
.PHONY: cut-report
CUT_STAGE = 4_place
cut-report:
	test -f $(LAYOUT_DIR)/$(CUT_STAGE).odb
	STAGE=$(CUT_STAGE) $(call run_layout,cut_report)
	grep '^cuts:' $(LAYOUT_DIR)/cut_report.log

# worst setup slack of the parameter word's stages from the bank macros to the lane inputs
.PHONY: macro-paths
macro-paths:
	test -f $(LAYOUT_DIR)/$(CUT_STAGE).odb
	STAGE=$(CUT_STAGE) $(call run_layout,macro_paths)
	grep '^macro paths:' $(LAYOUT_DIR)/macro_paths.log

# clock arrival of every register, clock gate and SRAM clock pin, and the worst paths into them, of one
# stage that stands (STAGE=5_cts or later), for scripts/clock_compare.py
.PHONY: clock-arrivals
clock-arrivals: export STAGE ?= 7_final
clock-arrivals:
	test -f $(LAYOUT_DIR)/$(STAGE).odb
	$(call run_layout,clock_arrivals)

# the clock census of scripts/clock_compare.py, seen to fail on broken copies of the routed netlist
.PHONY: clock-census-selftest
clock-census-selftest: scan-models
	test -f $(LAYOUT_DIR)/7_final.v
	python3 scripts/clock_census_selftest.py $(BUILD)/clock_census/selftest --netlist $(LAYOUT_DIR)/7_final.v \
	  --models $(SCAN_CELLS)/*.v

# the spare islands alone, over the macros and fences
.PHONY: spare-picture
spare-picture: $(LAYOUT_DIR)/7_final.spares.png

$(LAYOUT_DIR)/spare_picture.sha256: $(LAYOUT_DIR)/7_final.gds FORCE
	$(call stamp,$(LAYOUT_DIR)/7_final.def flow/picture.tcl flow/settings.tcl,)

$(LAYOUT_DIR)/7_final.spares.png: $(LAYOUT_DIR)/spare_picture.sha256
	STAGE=7_final SPARES=1 IMAGE=$@ BUILD_DIR=$(LAYOUT_DIR) QT_QPA_PLATFORM=offscreen openroad -no_init -exit \
	  flow/picture.tcl > $(LAYOUT_DIR)/spare_picture.log 2>&1 || { tail -20 $(LAYOUT_DIR)/spare_picture.log; exit 1; }
	convert $@ -resize 800x -colors 32 $@

# files of the installed kit that the kit update derives from
KIT_FILES = $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules \
  $(foreach vt,L R SL,$(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_*.lef)) \
  $(foreach group,AO OA SIMPLE INVBUF SEQ,$(foreach vt,LVT RVT SLVT,$(wildcard $(ASAP7_LIB)/asap7sc7p5t_$(group)_$(vt)_*_nldm_*.lib*)))

# kit-update ECO on the frozen routed database
# The frozen layout is copied into the ECO's folder first and stays as it is. It is not remade here when
# make is given -o $(BUILD)/layout/7_final.gds.
.PHONY: eco eco-picture eco-check eco-check-selftest eco-signoff eco-frozen

ECO_DIR = $(BUILD)/eco
ECO_START ?= $(BUILD)/layout/7_final
ECO_BAD_DIR = $(ECO_DIR)/selftest

eco: $(ECO_DIR)/8_eco.gds
eco-picture: $(ECO_DIR)/8_eco.png

$(ECO_DIR)/kit.sha256: FORCE
	$(call stamp,scripts/kit_update.py $(KIT_FILES),$(PLATFORM_DIR))

.PHONY: kit
kit: $(ECO_DIR)/kit/withdrawn.txt

$(ECO_DIR)/kit/withdrawn.txt: $(ECO_DIR)/kit.sha256
	python3 scripts/kit_update.py --platform $(PLATFORM_DIR) --out $(ECO_DIR)/kit

$(ECO_DIR)/8_eco.sha256: $(ECO_DIR)/kit/withdrawn.txt $(ECO_START).gds FORCE
	$(call stamp,$(ECO_START).odb $(ECO_START).def $(ECO_START).v $(ECO_DIR)/kit/* $(FUNC_SDC) \
	  $(SHIFT_SDC) $(ROUTE_SCRIPTS) flow/eco.tcl flow/merge_gds.py,$(layout_versions) $(FLOW_POWER_PLAN) $(shell klayout -v))

$(ECO_DIR)/8_eco.gds: private LAYOUT_DIR = $(ECO_DIR)
$(ECO_DIR)/8_eco.gds: $(ECO_DIR)/8_eco.sha256
	for kind in odb def v; do \
	  cmp -s $(ECO_START).$$kind $(ECO_DIR)/start.$$kind || cp $(ECO_START).$$kind $(ECO_DIR)/start.$$kind || exit 1; \
	done
	$(call run_layout,eco)
	cat $(ECO_DIR)/8_eco.rpt

$(ECO_DIR)/8_eco.png: $(ECO_DIR)/8_eco.gds
	STAGE=8_eco ROUTED=1 BUILD_DIR=$(ECO_DIR) QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl \
	  > $(ECO_DIR)/picture.log 2>&1 || { tail -20 $(ECO_DIR)/picture.log; exit 1; }
	convert $@ -resize 800x -colors 32 $@

# The sign-off's [frozen] exceptions are the cells that the ECO stage removed from the frozen layout. The
# committed copy is renewed here and must match what the last ECO run removed.
ECO_FROZEN = signoff/$(TOP)_eco.frozen.toml

eco-frozen: $(ECO_DIR)/8_eco.gds
	python3 scripts/frozen_except.py $(ECO_DIR)/8_eco.removed.txt --out $(ECO_FROZEN)

# no withdrawn cell left, every spare unused, macros, pins, pass-through stages and outline where they
# started, and the committed exceptions those of this run
eco-check: $(ECO_DIR)/8_eco.gds scan-models
	python3 scripts/kit_update.py --check $(ECO_DIR)/8_eco.v
	python3 scripts/check_spares.py $(ECO_DIR)/8_eco.v --models $(SCAN_CELLS)/*.v
	python3 scripts/compare_placement.py $(ECO_DIR)/start.def $(ECO_DIR)/8_eco.def --lef $(LAYOUT_LEF)
	python3 scripts/frozen_except.py $(ECO_DIR)/8_eco.removed.txt --out $(ECO_DIR)/frozen.toml
	cmp $(ECO_DIR)/frozen.toml $(ECO_FROZEN) || { echo "$(ECO_FROZEN) is not this ECO's: make eco-frozen"; exit 1; }

# Each broken copy must fail by the check's verdict: one moved macro, pin, pass-through flop, die and core,
# one withdrawn cell put back into the netlist, one spare output in use, and exceptions short of a cell.
eco-check-selftest: $(ECO_DIR)/8_eco.gds scan-models
	rm -rf $(ECO_BAD_DIR) && mkdir -p $(ECO_BAD_DIR)
	python3 scripts/break_placement.py $(ECO_DIR)/8_eco.def $(ECO_BAD_DIR) --lef $(LAYOUT_LEF)
	for case in macro pin passthrough die core; do \
	  if python3 scripts/compare_placement.py $(ECO_DIR)/start.def $(ECO_BAD_DIR)/$$case.def --lef $(LAYOUT_LEF) \
	    > $(ECO_BAD_DIR)/$$case.txt; then \
	    cat $(ECO_BAD_DIR)/$$case.txt; echo "$$case: the comparison passed a moved $$case"; exit 1; \
	  fi; \
	  sed "s/^/$$case: /" $(ECO_BAD_DIR)/$$case.txt; \
	  grep -qx 'PLACEMENT FAIL' $(ECO_BAD_DIR)/$$case.txt || exit 1; \
	  grep -q "^moved $$(echo $$case | sed 's/passthrough/pass-through/')" $(ECO_BAD_DIR)/$$case.txt || exit 1; \
	done
	sed -E '0,/ XOR2x2_ASAP7_75t_(L|R|SL) /s// XOR2x1_ASAP7_75t_\1 /' $(ECO_DIR)/8_eco.v > $(ECO_BAD_DIR)/withdrawn.v
	test "$$(diff $(ECO_DIR)/8_eco.v $(ECO_BAD_DIR)/withdrawn.v | grep -c '^>')" = 1
	if python3 scripts/kit_update.py --check $(ECO_BAD_DIR)/withdrawn.v > $(ECO_BAD_DIR)/withdrawn.txt; then \
	  cat $(ECO_BAD_DIR)/withdrawn.txt; echo "withdrawn: the check passed a withdrawn cell"; exit 1; \
	fi
	sed "s/^/withdrawn: /" $(ECO_BAD_DIR)/withdrawn.txt
	grep -qx 'WITHDRAWN FAIL' $(ECO_BAD_DIR)/withdrawn.txt
	python3 scripts/break_implementation.py $(ECO_DIR)/8_eco.v $(ECO_DIR)/8_eco.clocks.rpt $(ECO_BAD_DIR)/netlists
	if python3 scripts/check_spares.py $(ECO_BAD_DIR)/netlists/spare_used.v --models $(SCAN_CELLS)/*.v \
	  > $(ECO_BAD_DIR)/spare_used.txt; then \
	  cat $(ECO_BAD_DIR)/spare_used.txt; echo "spare_used: the check passed a spare in use"; exit 1; \
	fi
	sed "s/^/spare_used: /" $(ECO_BAD_DIR)/spare_used.txt
	grep -q '^SPARES FAIL' $(ECO_BAD_DIR)/spare_used.txt
	sed 1d $(ECO_DIR)/8_eco.removed.txt > $(ECO_BAD_DIR)/removed.txt
	python3 scripts/frozen_except.py $(ECO_BAD_DIR)/removed.txt --out $(ECO_BAD_DIR)/frozen.toml
	if cmp -s $(ECO_BAD_DIR)/frozen.toml $(ECO_FROZEN); then \
	  echo "frozen: the comparison passed exceptions short of a cell"; exit 1; \
	fi
	@echo "frozen: exceptions short of a cell differ from the committed ones"
	@echo "eco selftest: every broken copy failed"

eco-signoff: eco-check
	signoff run signoff/$(TOP)_eco.toml -j 8 --out $(BUILD)/signoff/$(TOP)_eco

# metal-only ECO of the revised function on the kit-update ECO's routed database
# Its start is copied into the stage's folder and stays as it is. The revised sources are a patched copy
# in $(MECO_SOURCES), and their synthesis is the netlist that sign-off proves the ECO against.
.PHONY: meco meco-picture meco-synth meco-sources

MECO_DIR = $(BUILD)/meco
MECO_START ?= $(ECO_DIR)/8_eco
MECO_SOURCES = $(MECO_DIR)/src
MECO_PATCH = eco/rounded_interpolation.patch
MECO_DESIGN = $(MECO_DIR)/design.json
MECO_SYNTH_DIR = $(MECO_DIR)/synth
MECO_RTL_FILES = $(MECO_SOURCES)/rtl/gmm_pkg.sv \
  $(filter-out $(MECO_SOURCES)/rtl/gmm_pkg.sv,$(sort $(wildcard $(MECO_SOURCES)/rtl/*.sv)))

meco: $(MECO_DIR)/9_meco.gds
meco-picture: $(MECO_DIR)/9_meco.png
meco-synth: $(MECO_SYNTH_DIR)/$(TOP).v

$(MECO_SYNTH_DIR)/inputs.sha256: FORCE | $(MECO_DESIGN)
	$(call stamp,$(MECO_RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPTS),$(SYNTH_VT) $(tool_versions))

$(MECO_SYNTH_DIR)/$(TOP).v: $(MECO_SYNTH_DIR)/inputs.sha256
	$(call synthesize,$(MECO_SYNTH_DIR),$(FUNC_SDC),$(MECO_RTL_FILES))

$(MECO_DIR)/9_meco.sha256: $(MECO_START).gds FORCE
	$(call stamp,$(MECO_START).odb $(MECO_START).def $(MECO_START).v $(ECO_KIT_DIR)/* $(FUNC_SDC) $(SHIFT_SDC) \
	  $(ROUTE_SCRIPTS) flow/meco.tcl flow/meco_typical.tcl flow/merge_gds.py,$(layout_versions) $(FLOW_POWER_PLAN) $(shell klayout -v))

$(MECO_DIR)/9_meco.gds: private LAYOUT_DIR = $(MECO_DIR)
$(MECO_DIR)/9_meco.gds: $(MECO_DIR)/9_meco.sha256
	for kind in odb def v; do \
	  cmp -s $(MECO_START).$$kind $(MECO_DIR)/start.$$kind || cp $(MECO_START).$$kind $(MECO_DIR)/start.$$kind || exit 1; \
	done
	KIT_DIR=$(ECO_KIT_DIR) $(call run_layout,meco)
	KIT_DIR=$(ECO_KIT_DIR) $(call run_layout,meco_typical)
	cat $(MECO_DIR)/9_meco.rpt $(MECO_DIR)/9_meco.typical.rpt

# no withdrawn cell, and macros, pins, pass-through flops and outline where the kit-update ECO left them
.PHONY: meco-check
meco-check: $(MECO_DIR)/9_meco.gds
	python3 scripts/kit_update.py --check $(MECO_DIR)/9_meco.v
	python3 scripts/compare_placement.py $(MECO_DIR)/start.def $(MECO_DIR)/9_meco.def --lef $(LAYOUT_LEF)

$(MECO_DIR)/9_meco.png: $(MECO_DIR)/9_meco.gds
	STAGE=9_meco ROUTED=1 BUILD_DIR=$(MECO_DIR) QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl \
	  > $(MECO_DIR)/picture.log 2>&1 || { tail -20 $(MECO_DIR)/picture.log; exit 1; }
	convert $@ -resize 800x -colors 32 $@

# revised sources
# rtl/, model/ and tests/cases/ keep the base's function. A copy is patched, and its cases are
# generated again from the revised model.
meco-sources: $(MECO_DESIGN)

$(MECO_DIR)/sources.sha256: FORCE
	$(call stamp,$(sort $(shell find rtl sim model tb -type f -not -path '*/__pycache__/*')) \
	  $(MECO_PATCH) design.json scripts/revised_design.py,)

$(MECO_DESIGN): $(MECO_DIR)/sources.sha256
	rm -rf $(MECO_SOURCES) && mkdir -p $(MECO_SOURCES)
	cp -r rtl sim model tb $(MECO_SOURCES)/
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(MECO_SOURCES) < $(MECO_PATCH)
	python3 $(MECO_SOURCES)/model/gen_cases.py --out $(MECO_SOURCES)/tests/cases > $(MECO_DIR)/cases.log
	python3 scripts/revised_design.py design.json $(MECO_SOURCES) --out $@

# 1.2 GHz grade
# The revised sources are copied and the grade's own timing changes are applied to the copy, one patch
# after the other in name order. The bench, model and cases are the revised sources' unchanged.
.PHONY: fast-sources

FAST_DIR = $(BUILD)/fast
FAST_SOURCES = $(FAST_DIR)/src
FAST_PATCHES = $(sort $(wildcard fast/*.patch))
FAST_DESIGN = $(FAST_DIR)/design.json
FAST_FUNC_SDC = constraints/$(TOP)_fast.func.sdc
FAST_PERIOD_NS = 0.833
FAST_RTL_FILES = $(FAST_SOURCES)/rtl/gmm_pkg.sv \
  $(filter-out $(FAST_SOURCES)/rtl/gmm_pkg.sv,$(sort $(wildcard $(FAST_SOURCES)/rtl/*.sv)))

fast-sources: $(FAST_DESIGN)

$(FAST_DIR)/sources.sha256: $(MECO_DESIGN) FORCE
	$(call stamp,$(sort $(shell find $(MECO_SOURCES) -type f -not -path '*/__pycache__/*')) \
	  $(FAST_PATCHES) $(FAST_FUNC_SDC) scripts/revised_design.py,$(FAST_PERIOD_NS))

$(FAST_DESIGN): $(FAST_DIR)/sources.sha256
	rm -rf $(FAST_SOURCES) && mkdir -p $(FAST_SOURCES)
	cp -r $(MECO_SOURCES)/. $(FAST_SOURCES)/
	for patch in $(FAST_PATCHES); do \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(FAST_SOURCES) < $$patch || exit 1; \
	done
	python3 scripts/revised_design.py design.json $(FAST_SOURCES) --period core_clk=$(FAST_PERIOD_NS) \
	  --plusarg +period_ns=$(FAST_PERIOD_NS) --sdc $(FAST_FUNC_SDC) --out $@

# The grade is built by the base's rules in a make of its own, with the grade's sources, constraints and
# folders, and the updated kit from synthesis on. fast-NAME makes NAME for the grade, so fast-synth,
# fast-place, fast-final or fast-early.
FAST_KIT_DIR = $(ECO_KIT_DIR)
fast_vars = SYNTH_DIR=$(FAST_DIR)/synth LAYOUT_DIR=$(FAST_DIR)/layout EQUIV_DIR=$(FAST_DIR)/equivalence \
  EARLY_DIR=$(BUILD)/signoff/$(TOP)_fast.early SIGNOFF_CONFIG=signoff/$(TOP)_fast.toml \
  RTL_FILES="$(FAST_RTL_FILES)" FUNC_SDC=$(FAST_FUNC_SDC) SDC_FUNC=$(FAST_FUNC_SDC) \
  SYNTH_WITHDRAWN=$(FAST_KIT_DIR)/withdrawn.txt SYNTH_LAYER_RC=$(FAST_KIT_DIR)/setRC.tcl \
  NETLIST=$(FAST_DIR)/synth/$(TOP).v FLOW_KIT_DIR=$(FAST_KIT_DIR) FLOW_OUTLINE=$(LEF_REFERENCE) \
  SCAN_DIR=$(FAST_DIR)/scan_sim FLOW_REFERENCE_ON_WIRES=1 FLOW_CLOCK_PLAN=pipeline FLOW_POWER_PLAN= FLOW_MARGIN_KIT_DIR=

# The sources are made first and the grade's make is started after, so that it finds their files.
.PHONY: fast-stage
fast-%: FORCE
	$(MAKE) fast-sources kit
	$(MAKE) fast-stage FAST_GOAL=$*

fast-stage:
	$(MAKE) $(FAST_GOAL) $(fast_vars)

# Every level's final DEF and netlist must hash as release 1.7's, which make released-hashes wrote from
# the layouts of run seq-2.
.PHONY: released-unchanged released-unchanged-selftest released-hashes
RELEASED = release/release-1.7.sha256
RELEASED_FILES = layout/7_final.def layout/7_final.v eco/8_eco.def eco/8_eco.v meco/9_meco.def meco/9_meco.v \
  feco/10_feco.def feco/10_feco.v fast/layout/7_final.def fast/layout/7_final.v \
  wide/layout/7_final.def wide/layout/7_final.v compact/layout/7_final.def compact/layout/7_final.v
RELEASED_BAD_DIR = $(BUILD)/released_selftest

released-unchanged:
	cd $(BUILD) && sha256sum --strict -c $(abspath $(RELEASED))

released-hashes:
	cd $(BUILD) && sha256sum $(RELEASED_FILES) > $(abspath $(RELEASED))

# one flop of another flavour in each level's DEF, and one cell of another drive in each netlist
released-unchanged-selftest:
	rm -rf $(RELEASED_BAD_DIR)
	for file in $(RELEASED_FILES); do \
	  rm -rf $(RELEASED_BAD_DIR)/case && mkdir -p $(addprefix $(RELEASED_BAD_DIR)/case/,$(sort $(dir $(RELEASED_FILES)))) \
	    || exit 1; \
	  for other in $(RELEASED_FILES); do cp $(BUILD)/$$other $(RELEASED_BAD_DIR)/case/$$other || exit 1; done; \
	  case $$file in \
	    *.def) sed -i -E '0,/ SDFHx1_ASAP7_75t_[LR] /s// SDFHx1_ASAP7_75t_SL /' $(RELEASED_BAD_DIR)/case/$$file ;; \
	    *.v) sed -i '0,/^ *BUFx2_ASAP7_75t_L /s//  BUFx3_ASAP7_75t_L /' $(RELEASED_BAD_DIR)/case/$$file ;; \
	  esac; \
	  test "$$(diff $(BUILD)/$$file $(RELEASED_BAD_DIR)/case/$$file | grep -c '^>')" = 1 || exit 1; \
	  if (cd $(RELEASED_BAD_DIR)/case && sha256sum --strict --quiet -c $(abspath $(RELEASED))); then \
	    echo "released selftest: the comparison passed a changed $$file"; exit 1; \
	  fi; \
	done
	@echo "released selftest: a changed DEF or netlist of every level failed the comparison"

# the four-state reset runs of the bench on the grade's sources, at its period
.PHONY: fast-reset-sim fast-check
fast-reset-sim: fast-sources
	BENCH_ROOT=$(FAST_SOURCES) BENCH_PERIOD_NS=$(FAST_PERIOD_NS) tools/bench_poppy.sh

# No withdrawn cell and no spare in use in the final netlist, and the floorplan (macros, pass-through
# stages, pins, die and core) and the spare cells where the base has them. Spare cells are compared as
# placed, so legalization may move them a few sites each way.
fast-check: scan-models
	python3 scripts/kit_update.py --check $(FAST_DIR)/layout/7_final.v
	python3 scripts/check_spares.py $(FAST_DIR)/layout/7_final.v --models $(SCAN_CELLS)/*.v
	python3 scripts/compare_placement.py $(BUILD)/layout/1_floorplan.def $(FAST_DIR)/layout/1_floorplan.def --lef $(LAYOUT_LEF)
	python3 scripts/compare_spares.py $(BUILD)/layout/4_place.def $(FAST_DIR)/layout/4_place.def

# One island moved 10 um east and one spare cell left out must each fail the spare comparison.
FAST_BAD_DIR = $(FAST_DIR)/selftest
.PHONY: fast-check-selftest
fast-check-selftest:
	rm -rf $(FAST_BAD_DIR) && mkdir -p $(FAST_BAD_DIR)
	awk '$$2 ~ /^spare_x03_y02_/ && $$6 == "(" {$$7 += 10000} {print}' $(FAST_DIR)/layout/4_place.def \
	  > $(FAST_BAD_DIR)/island.def
	grep -v '^ *- spare_x03_y02_invx2 ' $(FAST_DIR)/layout/4_place.def > $(FAST_BAD_DIR)/missing.def
	test "$$(diff $(FAST_DIR)/layout/4_place.def $(FAST_BAD_DIR)/island.def | grep -c '^>')" = 15
	test "$$(diff $(FAST_DIR)/layout/4_place.def $(FAST_BAD_DIR)/missing.def | grep -c '^<')" = 1
	for case in island missing; do \
	  if python3 scripts/compare_spares.py $(BUILD)/layout/4_place.def $(FAST_BAD_DIR)/$$case.def \
	    > $(FAST_BAD_DIR)/$$case.txt; then \
	    cat $(FAST_BAD_DIR)/$$case.txt; echo "$$case: the comparison passed"; exit 1; \
	  fi; \
	  sed "s/^/$$case: /" $(FAST_BAD_DIR)/$$case.txt; \
	  grep -qx 'SPARE PLACEMENT FAIL' $(FAST_BAD_DIR)/$$case.txt || exit 1; \
	done
	grep -q '^moved island spare_x03_y02 by ' $(FAST_BAD_DIR)/island.txt
	grep -qx 'missing spare_x03_y02_invx2' $(FAST_BAD_DIR)/missing.txt
	@echo "spare placement selftest: the moved island and the missing cell failed"

# derivative with one 256x128 macro per bank pair
# The revised sources are copied and the derivative's own files in wide/ are laid over the copy: the bank
# pair with its 256x128 wrapper, the project's model of that macro, and the bench's file list with its own
# bank-read check in place of the locked one. The score macro check comes from bench/. The bench, model and
# cases are the revised sources' unchanged.
.PHONY: wide-sources

WIDE_DIR = $(BUILD)/wide
WIDE_SOURCES = $(WIDE_DIR)/src
WIDE_FILES = $(sort $(shell find wide -type f))
WIDE_DESIGN = $(WIDE_DIR)/design.json
WIDE_MACROS = fakeram_256x128 fakeram_256x64 fakeram7_64x256
WIDE_RTL_FILES = $(WIDE_SOURCES)/rtl/gmm_pkg.sv \
  $(filter-out $(WIDE_SOURCES)/rtl/gmm_pkg.sv,$(sort $(wildcard $(WIDE_SOURCES)/rtl/*.sv)))
WIDE_MACRO_MODELS = $(addprefix $(WIDE_SOURCES)/sim/,$(addsuffix .sv,$(WIDE_MACROS)))

wide-sources: $(WIDE_DESIGN)

$(WIDE_DIR)/sources.sha256: $(MECO_DESIGN) FORCE
	$(call stamp,$(sort $(shell find $(MECO_SOURCES) -type f -not -path '*/__pycache__/*')) \
	  $(WIDE_FILES) bench/gmm_score_macro_check.sv scripts/revised_design.py,)

$(WIDE_DESIGN): $(WIDE_DIR)/sources.sha256
	rm -rf $(WIDE_SOURCES) && mkdir -p $(WIDE_SOURCES)
	cp -r $(MECO_SOURCES)/. $(WIDE_SOURCES)/
	rm $(WIDE_SOURCES)/tb/gmm_bank_read_check.sv
	cp bench/gmm_score_macro_check.sv $(WIDE_SOURCES)/tb/
	cp -r wide/. $(WIDE_SOURCES)/
	python3 scripts/revised_design.py design.json $(WIDE_SOURCES) --add-file rtl/gmm_sram_256x128.sv \
	  --macro fakeram_256x128 --out $@

# The derivative is built by the base's rules in a make of its own, with its sources, macros and folders,
# the updated kit from synthesis on, release 1.3's power plan with the flops' flavour judged on the updated
# kit's layer RC, and the floorplan rules of the derivative. wide-NAME makes NAME for it, so wide-synth,
# wide-place, wide-final or wide-early.
# The plan's first arrangement, kept for the comparison (FLOW_WIDE_ARRANGEMENT=centre), lays out in a folder
# of its own.
WIDE_KIT_DIR = $(ECO_KIT_DIR)
WIDE_LAYOUT_DIR = $(WIDE_DIR)/layout$(if $(FLOW_WIDE_ARRANGEMENT),_$(FLOW_WIDE_ARRANGEMENT))
wide_vars = SYNTH_DIR=$(WIDE_DIR)/synth LAYOUT_DIR=$(WIDE_LAYOUT_DIR) EQUIV_DIR=$(WIDE_DIR)/equivalence \
  EARLY_DIR=$(BUILD)/signoff/$(TOP)_wide.early SIGNOFF_CONFIG=signoff/$(TOP)_wide.toml \
  RTL_FILES="$(WIDE_RTL_FILES)" MACROS="$(WIDE_MACROS)" MACRO_MODELS="$(WIDE_MACRO_MODELS)" \
  SYNTH_WITHDRAWN=$(WIDE_KIT_DIR)/withdrawn.txt SYNTH_LAYER_RC=$(WIDE_KIT_DIR)/setRC.tcl \
  NETLIST=$(WIDE_DIR)/synth/$(TOP).v FLOW_KIT_DIR=$(WIDE_KIT_DIR) FLOW_OUTLINE=$(LEF_REFERENCE) \
  SCAN_DIR=$(WIDE_DIR)/scan_sim FLOW_REFERENCE_ON_WIRES=1 FLOW_CLOCK_PLAN=pipeline FLOW_POWER_PLAN=recovery \
  FLOW_MARGIN_KIT_DIR=$(WIDE_KIT_DIR) FLOW_FLOORPLAN=wide FLOORPLAN_BAD_DIR=$(WIDE_DIR)/check_floorplan \
  IMPLEMENTATION_BAD_DIR=$(WIDE_DIR)/check_implementation

# The sources are made first and the derivative's make is started after, so that it finds their files.
.PHONY: wide-stage
wide-%: FORCE
	$(MAKE) wide-sources kit
	$(MAKE) wide-stage WIDE_GOAL=$*

wide-stage:
	$(MAKE) $(WIDE_GOAL) $(wide_vars)

# the bench on the derivative's sources: two-state at its period, and the four-state reset runs
.PHONY: wide-bench wide-reset-sim wide-read-check-selftest wide-check
wide-bench: wide-sources
	cd $(WIDE_SOURCES) && tb/run_bench.sh

wide-reset-sim: wide-sources
	BENCH_ROOT=$(WIDE_SOURCES) tools/bench_poppy.sh

# The same runs on the derivative's final netlist, with the kit's cell models and the macros' models. The
# project's own checks name the RTL's hierarchy and stay out.
WIDE_NETLIST_SIM = $(WIDE_DIR)/netlist_sim
.PHONY: wide-netlist-reset-sim
wide-netlist-reset-sim: wide-sources scan-models
	FOUR_STATE_BENCH=$(FOUR_STATE_BENCH) scripts/netlist_bench.sh $(WIDE_SOURCES) $(WIDE_DIR)/layout/7_final.v \
	  $(SCAN_CELLS) $(WIDE_NETLIST_SIM) $(WIDE_MACROS)

# a read enable stuck on in a copy of the derivative's sources must fail the read check alone
wide-read-check-selftest: wide-sources
	scripts/wide_read_check_selftest.sh

# no withdrawn cell and no spare in use in the derivative's final netlist
wide-check: scan-models
	python3 scripts/kit_update.py --check $(WIDE_DIR)/layout/7_final.v
	python3 scripts/check_spares.py $(WIDE_DIR)/layout/7_final.v --models $(SCAN_CELLS)/*.v

# the project's own bench checks
# bench/ holds the score macro check and the bench's file list with it, which a copy of the revised sources
# takes into its tb/. The derivative's list in wide/ names the same check.
FOUR_STATE_BENCH = tools/bench_poppy.sh
BENCH_CHECKS_DIR = $(BUILD)/bench_checks
.PHONY: score-check-selftest netlist-reset-sim-selftest

# The enable of score macro g_bank[1] held at 1, in copies of the revised sources and of the derivative's,
# must pass every run without the score macro check and fail every run with it. The intact copies must pass.
score-check-selftest: meco-sources wide-sources compact-sources
	FOUR_STATE_BENCH=$(FOUR_STATE_BENCH) scripts/score_check_selftest.sh revised wide compact

# A copy of a final netlist, the derivative's unless RESET_NETLIST names another level's, loses the reset of
# the flops behind scr_valid at the gate nearest their inputs. scr_valid is then unknown once the reset
# ends, so every run must fail on it, while every run passes on the intact netlist.
RESET_NETLIST ?= $(WIDE_DIR)/layout/7_final.v
RESET_NETLIST_SOURCES = $(patsubst %/layout/7_final.v,%/src,$(RESET_NETLIST))
RESET_NETLIST_DIR = $(BENCH_CHECKS_DIR)/netlist_reset
netlist-reset-sim-selftest: scan-models
	test -f $(RESET_NETLIST) && test -f $(RESET_NETLIST_SOURCES)/tb/runs.txt
	rm -rf $(RESET_NETLIST_DIR) && mkdir -p $(RESET_NETLIST_DIR)
	python3 scripts/reset_break.py $(RESET_NETLIST) $(RESET_NETLIST_DIR)/broken.v \
	  --models $(SCAN_CELLS)/*.v $(RESET_NETLIST_SOURCES)/sim/fakeram*.sv --flops 'u_score_buffer.out_count[*' \
	  > $(RESET_NETLIST_DIR)/edits.txt
	cat $(RESET_NETLIST_DIR)/edits.txt
	test "$$(diff $(RESET_NETLIST) $(RESET_NETLIST_DIR)/broken.v | grep -c '^>')" = "$$(wc -l < $(RESET_NETLIST_DIR)/edits.txt)"
	test "$$(diff $(RESET_NETLIST) $(RESET_NETLIST_DIR)/broken.v | grep '^>' | grep -vc "(1'b[01])")" = 0
	for model in $(RESET_NETLIST_SOURCES)/sim/fakeram*.sv; do \
	  grep -q "^ *$$(basename $$model .sv) " $(RESET_NETLIST) && basename $$model .sv; \
	done > $(RESET_NETLIST_DIR)/macros.txt; test -s $(RESET_NETLIST_DIR)/macros.txt
	FOUR_STATE_BENCH=$(FOUR_STATE_BENCH) scripts/netlist_bench.sh $(RESET_NETLIST_SOURCES) $(RESET_NETLIST) \
	  $(SCAN_CELLS) $(RESET_NETLIST_DIR)/intact $$(cat $(RESET_NETLIST_DIR)/macros.txt) > $(RESET_NETLIST_DIR)/intact.txt \
	  || { cat $(RESET_NETLIST_DIR)/intact.txt; echo "netlist reset selftest: the intact netlist failed"; exit 1; }
	sed 's/^/intact: /' $(RESET_NETLIST_DIR)/intact.txt
	if FOUR_STATE_BENCH=$(FOUR_STATE_BENCH) scripts/netlist_bench.sh $(RESET_NETLIST_SOURCES) $(RESET_NETLIST_DIR)/broken.v \
	  $(SCAN_CELLS) $(RESET_NETLIST_DIR)/broken $$(cat $(RESET_NETLIST_DIR)/macros.txt) > $(RESET_NETLIST_DIR)/broken.txt; then \
	  cat $(RESET_NETLIST_DIR)/broken.txt; echo "netlist reset selftest: the bench passed flops without their reset"; exit 1; \
	fi
	sed 's/^/broken: /' $(RESET_NETLIST_DIR)/broken.txt
	! grep -q 'BENCH PASS' $(RESET_NETLIST_DIR)/broken.txt
	test "$$(grep -l 'unknown control output.*scr_valid x' $(RESET_NETLIST_DIR)/broken/build/tb/logs/*.log | wc -l)" \
	  = "$$(wc -l < $(RESET_NETLIST_SOURCES)/tb/runs.txt)"
	@echo "netlist reset selftest: every run failed on the unknown scr_valid"

# score rate at working-set switches
# The rate bench (bench/gmm_rate_tb.sv) runs each stream of bench/rate_runs.txt two-state and four-state,
# on the base sources and on every level's copy, the 1.2 GHz grade's at its period.
RATE_DIR = $(BUILD)/rate_bench
RATE_FOUR_STATE = tools/rate_poppy.sh
RATE_ROOTS = . $(MECO_SOURCES) $(FECO_SOURCES) $(FAST_SOURCES) $(WIDE_SOURCES) $(COMPACT_SOURCES)
rate_period = $(if $(filter $(FAST_SOURCES),$(1)),$(FAST_PERIOD_NS),0.943)
.PHONY: rate-bench rate-bench-selftest

rate-bench: meco-sources feco-sources fast-sources wide-sources compact-sources
	status=0; \
	$(foreach root,$(RATE_ROOTS), \
	  echo "$(root) at $(call rate_period,$(root)) ns"; \
	  scripts/rate_bench.sh $(root) +period_ns=$(call rate_period,$(root)) || status=1; \
	  $(RATE_FOUR_STATE) $(root) +period_ns=$(call rate_period,$(root)) || status=1;) \
	exit $$status

# A copy of the base sources restarts the preparation of a queued request at every set header, as before
# the fix, which costs two cycles at each working-set switch. Every stream must fail on its spacing there
# in both simulators, and pass on the intact sources.
RATE_BAD_DIR = $(RATE_DIR)/selftest
rate-bench-selftest:
	rm -rf $(RATE_BAD_DIR) && mkdir -p $(RATE_BAD_DIR)/src
	cp -r rtl sim $(RATE_BAD_DIR)/src/
	sed -i 's/^\( *\)& (config_set_q == set_index);$$/\1;/' $(RATE_BAD_DIR)/src/rtl/gmm_sequencer.sv
	test "$$(diff rtl/gmm_sequencer.sv $(RATE_BAD_DIR)/src/rtl/gmm_sequencer.sv | grep -c '^[<>]')" = 2
	{ scripts/rate_bench.sh . && $(RATE_FOUR_STATE) .; } > $(RATE_BAD_DIR)/intact.txt \
	  || { cat $(RATE_BAD_DIR)/intact.txt; echo "rate selftest: the intact sources failed"; exit 1; }
	sed 's/^/intact: /' $(RATE_BAD_DIR)/intact.txt
	if scripts/rate_bench.sh $(RATE_BAD_DIR)/src > $(RATE_BAD_DIR)/broken.txt; then \
	  cat $(RATE_BAD_DIR)/broken.txt; echo "rate selftest: the two-state bench passed the old restart"; exit 1; \
	fi
	if $(RATE_FOUR_STATE) $(RATE_BAD_DIR)/src >> $(RATE_BAD_DIR)/broken.txt; then \
	  cat $(RATE_BAD_DIR)/broken.txt; echo "rate selftest: the four-state bench passed the old restart"; exit 1; \
	fi
	sed 's/^/broken: /' $(RATE_BAD_DIR)/broken.txt
	! grep -q 'RATE PASS' $(RATE_BAD_DIR)/broken.txt
	test "$$(grep -l 'ERROR spacing of set [0-9]*: .* above the stated' $(RATE_BAD_DIR)/logs/*.log | wc -l)" \
	  = "$$((2 * $$(wc -l < bench/rate_runs.txt)))"
	@echo "rate selftest: every stream failed on its spacing in both simulators"

# compact derivative in the cost-reduced chip's slice place
# The sources are the revised sources as make meco-sources builds them, with the project's own bench checks
# laid into the copy's tb/.
.PHONY: compact-sources

COMPACT_DIR = $(BUILD)/compact
COMPACT_SOURCES = $(COMPACT_DIR)/src
COMPACT_DESIGN = $(COMPACT_DIR)/design.json
COMPACT_RTL_FILES = $(COMPACT_SOURCES)/rtl/gmm_pkg.sv \
  $(filter-out $(COMPACT_SOURCES)/rtl/gmm_pkg.sv,$(sort $(wildcard $(COMPACT_SOURCES)/rtl/*.sv)))

compact-sources: $(COMPACT_DESIGN)

$(COMPACT_DIR)/sources.sha256: $(MECO_DESIGN) FORCE
	$(call stamp,$(sort $(shell find $(MECO_SOURCES) -type f -not -path '*/__pycache__/*' -not -path '*/build/*')) \
	  $(MECO_DESIGN) $(sort $(shell find bench -type f)),)

$(COMPACT_DESIGN): $(COMPACT_DIR)/sources.sha256
	rm -rf $(COMPACT_SOURCES) && mkdir -p $(COMPACT_SOURCES)
	cp -r $(MECO_SOURCES)/. $(COMPACT_SOURCES)/
	rm -rf $(COMPACT_SOURCES)/build
	cp -r bench/. $(COMPACT_SOURCES)/tb/
	sed 's|$(MECO_SOURCES)|$(COMPACT_SOURCES)|g' $(MECO_DESIGN) > $@

# The compact is built by the base's rules in a make of its own, with its folders, the updated kit from
# synthesis on, release 1.3's power plan with the flops' flavour judged on the updated kit's layer RC, and
# the compact floorplan rules. compact-NAME makes NAME for it, so compact-synth, compact-place or
# compact-final. The arrangement compared with the first plan (FLOW_COMPACT_ARRANGEMENT) lays out in a
# folder of its own.
COMPACT_KIT_DIR = $(ECO_KIT_DIR)
COMPACT_LAYOUT_DIR = $(COMPACT_DIR)/layout$(if $(FLOW_COMPACT_ARRANGEMENT),_$(FLOW_COMPACT_ARRANGEMENT))
compact_vars = SYNTH_DIR=$(COMPACT_DIR)/synth LAYOUT_DIR=$(COMPACT_LAYOUT_DIR) EQUIV_DIR=$(COMPACT_DIR)/equivalence \
  EARLY_DIR=$(BUILD)/signoff/$(TOP)_compact.early SIGNOFF_CONFIG=signoff/$(TOP)_compact.toml \
  RTL_FILES="$(COMPACT_RTL_FILES)" SYNTH_WITHDRAWN=$(COMPACT_KIT_DIR)/withdrawn.txt \
  SYNTH_LAYER_RC=$(COMPACT_KIT_DIR)/setRC.tcl NETLIST=$(COMPACT_DIR)/synth/$(TOP).v FLOW_KIT_DIR=$(COMPACT_KIT_DIR) \
  SCAN_DIR=$(COMPACT_DIR)/scan_sim FLOW_REFERENCE_ON_WIRES=1 FLOW_CLOCK_PLAN=pipeline FLOW_POWER_PLAN=recovery \
  FLOW_MARGIN_KIT_DIR=$(COMPACT_KIT_DIR) FLOW_FLOORPLAN=compact FLOORPLAN_BAD_DIR=$(COMPACT_DIR)/check_floorplan \
  IMPLEMENTATION_BAD_DIR=$(COMPACT_DIR)/check_implementation RULES_BAD_DIR=$(COMPACT_DIR)/rules_selftest

# The sources are made first and the compact's make is started after, so that it finds their files.
.PHONY: compact-stage
compact-%: FORCE
	$(MAKE) compact-sources kit
	$(MAKE) compact-stage COMPACT_GOAL=$*

compact-stage:
	$(MAKE) $(COMPACT_GOAL) $(compact_vars)

# The compact's floorplan rules, each seen to fail on broken copies of its placed layout, and the floorplan's
# own stops: a loader gap too narrow for the south pin row, and one too small for the loader, run from copies
# of the flow scripts whose pair channels are widened.
.PHONY: compact-rules-selftest compact-floorplan-stop-selftest
COMPACT_STOP_BAD_DIR = $(COMPACT_DIR)/floorplan_stop_selftest

compact-rules-selftest: compact-sources
	$(MAKE) -o $(COMPACT_DIR)/synth/$(TOP).v compact-stage COMPACT_GOAL=place
	FLOW_FLOORPLAN=compact python3 scripts/compact_checks_selftest.py $(COMPACT_DIR)/rules_selftest \
	  --def $(COMPACT_DIR)/layout/4_place.def --floorplan $(COMPACT_DIR)/layout/1_floorplan.def --lef $(LAYOUT_LEF)

compact-floorplan-stop-selftest: compact-sources
	test -f $(COMPACT_DIR)/synth/$(TOP).v
	rm -rf $(COMPACT_STOP_BAD_DIR) && mkdir -p $(COMPACT_STOP_BAD_DIR)/pins $(COMPACT_STOP_BAD_DIR)/loader
	for case in pins loader; do cp -r flow $(COMPACT_STOP_BAD_DIR)/$$case/flow || exit 1; done
	sed -i 's/^  set pair_channel 7.0$$/  set pair_channel 10.0/' $(COMPACT_STOP_BAD_DIR)/pins/flow/settings.tcl
	sed -i -e 's/^  set pair_channel 7.0$$/  set pair_channel 9.0/' -e 's/^  set loader_strip_height 16.0$$/  set loader_strip_height 12.0/' \
	  $(COMPACT_STOP_BAD_DIR)/loader/flow/settings.tcl
	test "$$(diff flow/settings.tcl $(COMPACT_STOP_BAD_DIR)/pins/flow/settings.tcl | grep -c '^>')" = 1
	test "$$(diff flow/settings.tcl $(COMPACT_STOP_BAD_DIR)/loader/flow/settings.tcl | grep -c '^>')" = 2
	for case in pins loader; do \
	  if FLOW_FLOORPLAN=compact NETLIST=$(COMPACT_DIR)/synth/$(TOP).v BUILD_DIR=$(COMPACT_STOP_BAD_DIR)/$$case \
	    $(LAYOUT_TOOL) -exit $(COMPACT_STOP_BAD_DIR)/$$case/flow/floorplan.tcl > $(COMPACT_STOP_BAD_DIR)/$$case.log 2>&1; then \
	    echo "$$case: the floorplan went on"; exit 1; \
	  fi; \
	  test ! -f $(COMPACT_STOP_BAD_DIR)/$$case/1_floorplan.odb || exit 1; \
	done
	grep -o 'floorplan: a loader gap of .* cannot hold the south pin row .*' $(COMPACT_STOP_BAD_DIR)/pins.log
	grep -o 'floorplan: the loader fills .*' $(COMPACT_STOP_BAD_DIR)/loader.log
	@echo "floorplan stop selftest: both loader gaps stopped the floorplan"

# the bench on the compact's sources, two-state and four-state, and its four-state runs on the final netlist
.PHONY: compact-bench compact-reset-sim compact-netlist-reset-sim
compact-bench: compact-sources
	cd $(COMPACT_SOURCES) && tb/run_bench.sh

compact-reset-sim: compact-sources
	BENCH_ROOT=$(COMPACT_SOURCES) tools/bench_poppy.sh

compact-netlist-reset-sim: compact-sources scan-models
	FOUR_STATE_BENCH=$(FOUR_STATE_BENCH) scripts/netlist_bench.sh $(COMPACT_SOURCES) $(COMPACT_DIR)/layout/7_final.v \
	  $(SCAN_CELLS) $(COMPACT_DIR)/netlist_sim $(MACROS)

# no withdrawn cell and no spare in use in the compact's final netlist
.PHONY: compact-check
compact-check: scan-models
	python3 scripts/kit_update.py --check $(COMPACT_DIR)/layout/7_final.v
	python3 scripts/check_spares.py $(COMPACT_DIR)/layout/7_final.v --models $(SCAN_CELLS)/*.v

# functional ECO on the metal-only ECO: the per-set score offset
# The revised sources are copied with the bench checks, and the score offset's patch is applied after the
# rounded interpolation's. Its synthesis is the netlist that the ECO's netlist is proved against.
.PHONY: feco-sources feco-synth feco-bench feco-reset-sim

FECO_DIR = $(BUILD)/feco
FECO_SOURCES = $(FECO_DIR)/src
FECO_PATCH = eco/score_offset.patch
FECO_DESIGN = $(FECO_DIR)/design.json
FECO_SYNTH_DIR = $(FECO_DIR)/synth
FECO_RTL_FILES = $(FECO_SOURCES)/rtl/gmm_pkg.sv \
  $(filter-out $(FECO_SOURCES)/rtl/gmm_pkg.sv,$(sort $(wildcard $(FECO_SOURCES)/rtl/*.sv)))

feco-sources: $(FECO_DESIGN)
feco-synth: $(FECO_SYNTH_DIR)/$(TOP).v

$(FECO_DIR)/sources.sha256: FORCE
	$(call stamp,$(sort $(shell find rtl sim model tb -type f -not -path '*/__pycache__/*')) \
	  bench/gmm_slice_tb.f bench/gmm_score_macro_check.sv $(MECO_PATCH) $(FECO_PATCH) design.json \
	  scripts/revised_design.py,)

$(FECO_DESIGN): $(FECO_DIR)/sources.sha256
	rm -rf $(FECO_SOURCES) && mkdir -p $(FECO_SOURCES)
	cp -r rtl sim model tb $(FECO_SOURCES)/
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(FECO_SOURCES) < $(MECO_PATCH)
	cp bench/gmm_slice_tb.f bench/gmm_score_macro_check.sv $(FECO_SOURCES)/tb/
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(FECO_SOURCES) < $(FECO_PATCH)
	python3 $(FECO_SOURCES)/model/gen_cases.py --out $(FECO_SOURCES)/tests/cases > $(FECO_DIR)/cases.log
	python3 scripts/revised_design.py design.json $(FECO_SOURCES) --out $@

$(FECO_SYNTH_DIR)/inputs.sha256: FORCE | $(FECO_DESIGN)
	$(call stamp,$(FECO_RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPTS),$(SYNTH_VT) $(tool_versions))

$(FECO_SYNTH_DIR)/$(TOP).v: $(FECO_SYNTH_DIR)/inputs.sha256
	$(call synthesize,$(FECO_SYNTH_DIR),$(FUNC_SDC),$(FECO_RTL_FILES))

# The stage that the change takes, measured on the metal-only ECO's sign-off at SS in both modes, and the
# spares within reach of it, which show why the spares cannot carry it.
.PHONY: feco-measure
feco-measure:
	test -f $(BUILD)/signoff/$(TOP)_meco/parasitics/SS.spef
	mkdir -p $(FECO_DIR)/measure
	for mode in func shift; do \
	  MODE=$$mode openroad -no_splash -no_init -threads 4 -exit flow/feco_stage_timing.tcl \
	    > $(FECO_DIR)/measure/stage_timing.$$mode.log 2>&1 || { tail -20 $(FECO_DIR)/measure/stage_timing.$$mode.log; exit 1; }; \
	done
	python3 scripts/spare_reach.py $(MECO_DIR)/9_meco.def --output $(FECO_DIR)/measure/spare_reach.txt

# The delta is the change alone, synthesized on the updated kit with the stage's measured arrivals as its
# input delays. The stage splices it into a copy of the metal-only ECO's routed database.
.PHONY: feco feco-delta feco-picture feco-splice-selftest
FECO_START ?= $(MECO_DIR)/9_meco
FECO_DELTA_DIR = $(FECO_DIR)/delta
FECO_DELTA_TOP = gmm_score_offset_delta
FECO_DELTA_RTL = eco/score_offset_delta.sv
FECO_DELTA_SDC = constraints/score_offset_delta.sdc
FECO_DELTA_VT ?= L R SL
FECO_DELTA = $(FECO_DELTA_DIR)/delta_cells.tcl

feco: $(FECO_DIR)/10_feco.gds
feco-picture: $(FECO_DIR)/10_feco.png
feco-delta: $(FECO_DELTA)

$(FECO_DELTA_DIR)/inputs.sha256: FORCE kit
	$(call stamp,$(FECO_DELTA_RTL) $(FECO_DELTA_SDC) tools/synth_delta.tcl scripts/delta_cells.py \
	  $(ECO_KIT_DIR)/withdrawn.txt $(ECO_KIT_DIR)/setRC.tcl,$(FECO_DELTA_VT) $(tool_versions))

$(FECO_DELTA): $(FECO_DELTA_DIR)/inputs.sha256
	$(call synthesize_delta,$(FECO_DELTA_DIR),$(FECO_DELTA_SDC),$(FECO_DELTA_TOP),$(FECO_DELTA_RTL),$(FECO_DELTA_VT))
	python3 scripts/delta_cells.py $(FECO_DELTA_DIR)/$(FECO_DELTA_TOP).v --out $@

feco_inputs = FECO_DELTA=$(FECO_DELTA) FECO_SYNTH=$(FECO_SYNTH_DIR)/$(TOP).v KIT_DIR=$(ECO_KIT_DIR)

$(FECO_DIR)/10_feco.sha256: $(FECO_START).gds $(FECO_DELTA) $(FECO_SYNTH_DIR)/$(TOP).v FORCE
	$(call stamp,$(FECO_START).odb $(FECO_START).def $(FECO_START).v $(ECO_KIT_DIR)/* $(FUNC_SDC) $(SHIFT_SDC) \
	  $(ROUTE_SCRIPTS) tools/eco_hooks.tcl flow/feco.tcl flow/merge_gds.py $(FECO_DELTA) $(FECO_SYNTH_DIR)/$(TOP).v,$(layout_versions) \
	  $(shell klayout -v))

$(FECO_DIR)/10_feco.gds: private LAYOUT_DIR = $(FECO_DIR)
$(FECO_DIR)/10_feco.gds: $(FECO_DIR)/10_feco.sha256
	for kind in odb def v; do \
	  cmp -s $(FECO_START).$$kind $(FECO_DIR)/start.$$kind || cp $(FECO_START).$$kind $(FECO_DIR)/start.$$kind || exit 1; \
	done
	$(feco_inputs) $(call run_layout,feco)
	cat $(FECO_DIR)/10_feco.rpt

# the routed layout, and the new cells alone over the macros
$(FECO_DIR)/10_feco.png: $(FECO_DIR)/10_feco.gds
	STAGE=10_feco ROUTED=1 BUILD_DIR=$(FECO_DIR) QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl \
	  > $(FECO_DIR)/picture.log 2>&1 || { tail -20 $(FECO_DIR)/picture.log; exit 1; }
	convert $@ -resize 800x -colors 32 $@
	STAGE=10_feco KEEP_CELLS=$(FECO_DIR)/10_feco.added.txt IMAGE=$(FECO_DIR)/10_feco.added.png BUILD_DIR=$(FECO_DIR) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(FECO_DIR)/picture.added.log 2>&1 \
	  || { tail -20 $(FECO_DIR)/picture.added.log; exit 1; }
	convert $(FECO_DIR)/10_feco.added.png -resize 800x -colors 32 $(FECO_DIR)/10_feco.added.png

# The splice alone, on the start database: its netlist must equal the patched sources, and a copy with
# two of the delta's inputs swapped must not, by the checker's verdict and not by a crash.
FECO_SPLICE_DIR = $(FECO_DIR)/splice
feco-splice-selftest: $(FECO_START).gds $(FECO_DELTA) $(FECO_SYNTH_DIR)/$(TOP).v
	rm -rf $(FECO_SPLICE_DIR) && mkdir -p $(FECO_SPLICE_DIR)/good $(FECO_SPLICE_DIR)/swapped
	for case in good swapped; do \
	  cp $(FECO_START).odb $(FECO_SPLICE_DIR)/$$case/start.odb || exit 1; \
	done
	FECO_SPLICE_ONLY=$(FECO_SPLICE_DIR)/good/spliced.v BUILD_DIR=$(FECO_SPLICE_DIR)/good $(feco_inputs) \
	  $(LAYOUT_TOOL) -exit flow/feco.tcl > $(FECO_SPLICE_DIR)/good.log 2>&1 || { tail -20 $(FECO_SPLICE_DIR)/good.log; exit 1; }
	FECO_SPLICE_ONLY=$(FECO_SPLICE_DIR)/swapped/spliced.v FECO_SWAP="running[0] running[1]" \
	  BUILD_DIR=$(FECO_SPLICE_DIR)/swapped $(feco_inputs) \
	  $(LAYOUT_TOOL) -exit flow/feco.tcl > $(FECO_SPLICE_DIR)/swapped.log 2>&1 || { tail -20 $(FECO_SPLICE_DIR)/swapped.log; exit 1; }
	grep -x 'feco: running\[0\] and running\[1\] swapped' $(FECO_SPLICE_DIR)/swapped.log
	$(MAKE) feco-splice-equiv-good
	if $(MAKE) feco-splice-equiv-swapped; then echo "splice selftest: the swapped splice passed equivalence"; exit 1; fi
	grep -q 'Found difference' $(FECO_SPLICE_DIR)/swapped/equiv/run.log
	@echo "splice selftest: the splice equals the patched sources, and the swapped splice does not"

feco-splice-equiv-%: private RTL_FILES = $(FECO_RTL_FILES)
feco-splice-equiv-%: FORCE
	$(call prove_equal,$(FECO_SPLICE_DIR)/$*/equiv,$(FECO_SPLICE_DIR)/$*/spliced.v,$(FECO_SYNTH_DIR)/stages,scan_out)

# The ECO's own limits against the metal-only ECO's layout, no withdrawn cell, no spare in use but the
# four that the metal-only ECO took, the floorplan as it stood, and the [frozen] exceptions as this run's.
.PHONY: feco-check feco-check-selftest feco-frozen feco-scan-sim feco-netlist-reset-sim
FECO_FROZEN = signoff/$(TOP)_feco.frozen.toml
MECO_SPARES = spare_x09_y04_and2x2 spare_x09_y04_nand2x1 spare_x09_y05_and2x2 spare_x10_y04_and2x2

feco-frozen: $(FECO_DIR)/10_feco.gds
	python3 scripts/frozen_except.py $(FECO_DIR)/10_feco.removed.txt --level feco --out $(FECO_FROZEN)

feco-check: $(FECO_DIR)/10_feco.gds scan-models
	python3 scripts/check_feco.py $(FECO_DIR)/start.def $(FECO_DIR)/10_feco.def
	python3 scripts/kit_update.py --check $(FECO_DIR)/10_feco.v
	python3 scripts/check_spares.py $(FECO_DIR)/10_feco.v --models $(SCAN_CELLS)/*.v $(addprefix --in-use ,$(MECO_SPARES))
	python3 scripts/compare_placement.py $(FECO_DIR)/start.def $(FECO_DIR)/10_feco.def --lef $(LAYOUT_LEF)
	python3 scripts/check_implementation.py $(FECO_DIR)/10_feco.v --clocks $(FECO_DIR)/10_feco.clocks.rpt \
	  --def $(FECO_DIR)/10_feco.def $(IMPLEMENTATION_ARGS) $(addprefix --spare-in-use ,$(MECO_SPARES))
	python3 scripts/frozen_except.py $(FECO_DIR)/10_feco.removed.txt --level feco --out $(FECO_DIR)/frozen.toml
	cmp $(FECO_DIR)/frozen.toml $(FECO_FROZEN) || { echo "$(FECO_FROZEN) is not this ECO's: make feco-frozen"; exit 1; }

# each broken copy of the final DEF must fail the limits, and the spare check must fail with one of the
# metal-only ECO's spares left unnamed
feco-check-selftest: $(FECO_DIR)/10_feco.gds scan-models
	python3 scripts/feco_checks_selftest.py $(FECO_DIR)/start.def $(FECO_DIR)/10_feco.def $(FECO_DIR)/check_selftest
	if python3 scripts/check_spares.py $(FECO_DIR)/10_feco.v --models $(SCAN_CELLS)/*.v \
	  $(addprefix --in-use ,$(wordlist 2,4,$(MECO_SPARES))); then \
	  echo "feco check selftest: a spare in use passed"; exit 1; \
	fi

# slack of the changed stage, the new flops and the rest, and the clock-pin slew on the clock nets that took
# new sinks, against the metal-only ECO's, from both sign-offs
.PHONY: feco-slack
feco-slack:
	python3 scripts/slack_compare.py $(BUILD)/signoff/$(TOP)_meco $(BUILD)/signoff/$(TOP)_feco \
	  --added $(FECO_DIR)/10_feco.added.txt
	python3 scripts/leaf_slew.py $(BUILD)/signoff/$(TOP)_meco $(BUILD)/signoff/$(TOP)_feco \
	  --def $(FECO_DIR)/10_feco.def --added $(FECO_DIR)/10_feco.added.txt

# scan shift and the four-state bench on the ECO's final netlist
feco-scan-sim: $(FECO_DIR)/10_feco.gds scan-models
	mkdir -p $(FECO_DIR)/scan_sim
	$(MAKE) scan-sim SCAN_NETLIST=$(FECO_DIR)/10_feco.v SCAN_DIR=$(FECO_DIR)/scan_sim SCAN_CELLS=$(SCAN_CELLS)

feco-netlist-reset-sim: feco-sources scan-models
	FOUR_STATE_BENCH=$(FOUR_STATE_BENCH) scripts/netlist_bench.sh $(FECO_SOURCES) $(FECO_DIR)/10_feco.v \
	  $(SCAN_CELLS) $(FECO_DIR)/netlist_sim $(MACROS)

# the bench on the patched sources, two-state and four-state
feco-bench: feco-sources
	cd $(FECO_SOURCES) && tb/run_bench.sh

feco-reset-sim: feco-sources
	BENCH_ROOT=$(FECO_SOURCES) tools/bench_poppy.sh

# scan shift and four-state reset simulation
# The kit's cell models carry RVT names only, so a run-time copy names each module for every flavour.
SCAN_DIR = $(BUILD)/scan_sim
SCAN_NETLIST ?= $(PLACED_NETLIST)
SCAN_CELLS = $(SCAN_DIR)/cells
KIT_CELL_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)
SCAN_MODELS = $(SCAN_CELLS)/*.v $(MACRO_MODELS)
RESET_BAD_DIR = $(SCAN_DIR)/reset_bad

.PHONY: scan-models scan-netlist-present scan-sim scan-sim-selftest reset-sim reset-sim-selftest

scan-models:
	test -n "$(KIT_CELL_MODELS)"
	rm -rf $(SCAN_CELLS) && mkdir -p $(SCAN_CELLS)
	for model in $(KIT_CELL_MODELS); do \
	  for vt in L R SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(SCAN_CELLS)/$$(basename $$model .v)_$$vt.v || exit 1; \
	  done; \
	done

# the placed netlist is not rebuilt here, because that would rerun the layout
scan-netlist-present:
	@test -f $(SCAN_NETLIST) || { echo "$(SCAN_NETLIST) is missing: make -o $(SYNTH_NETLIST) place"; exit 1; }

# Lengths and parities come from tracing the netlist. The fabric clock runs in phase with the core
# clock, then 3 ns behind it, which a chain that changes domain survives only through its lockup latch.
scan-sim: scan-netlist-present scan-models
	python3 scripts/scan_chains.py $(SCAN_NETLIST) --models $(SCAN_MODELS) --plusargs $(SCAN_DIR)/chains.f
	SCAN_MACRO_MODELS="$(MACRO_MODELS)" tools/scan_poppy.sh $(SCAN_NETLIST) $(SCAN_DIR)/chains.f $(SCAN_CELLS) $(SCAN_DIR)/shift_in_phase.log \
	  +fab_offset_ns=0 +seed=1
	SCAN_MACRO_MODELS="$(MACRO_MODELS)" tools/scan_poppy.sh $(SCAN_NETLIST) $(SCAN_DIR)/chains.f $(SCAN_CELLS) $(SCAN_DIR)/shift_skewed.log \
	  +fab_offset_ns=3 +seed=2

# each broken copy must fail both the trace and the shift, which expects the intact chains, by their verdicts
# and not by a crash
scan-sim-selftest: scan-netlist-present scan-models
	rm -rf $(SCAN_DIR)/selftest && mkdir -p $(SCAN_DIR)/selftest
	python3 scripts/scan_chains.py $(SCAN_NETLIST) --models $(SCAN_MODELS) \
	  --plusargs $(SCAN_DIR)/selftest/chains.f > $(SCAN_DIR)/selftest/intact.txt
	python3 scripts/scan_break.py $(SCAN_NETLIST) $(SCAN_DIR)/selftest --models $(SCAN_MODELS)
	test -f $(SCAN_DIR)/selftest/swapped.v && test -f $(SCAN_DIR)/selftest/open.v
	for netlist in $(SCAN_DIR)/selftest/*.v; do \
	  case=$$(basename $$netlist .v); \
	  if python3 scripts/scan_chains.py $$netlist --models $(SCAN_MODELS) > $(SCAN_DIR)/selftest/$$case.trace; then \
	    cat $(SCAN_DIR)/selftest/$$case.trace; echo "$$case: the trace passed a broken netlist"; exit 1; \
	  fi; \
	  grep -E '^(error|SCAN)' $(SCAN_DIR)/selftest/$$case.trace | sed "s/^/$$case: /"; \
	  grep -qx 'SCAN TRACE FAIL' $(SCAN_DIR)/selftest/$$case.trace || exit 1; \
	  if SCAN_MACRO_MODELS="$(MACRO_MODELS)" tools/scan_poppy.sh $$netlist $(SCAN_DIR)/selftest/chains.f $(SCAN_CELLS) $(SCAN_DIR)/selftest/$$case.log \
	    +fab_offset_ns=3 > $(SCAN_DIR)/selftest/$$case.shift; then \
	    cat $(SCAN_DIR)/selftest/$$case.shift; echo "$$case: the shift passed a broken netlist"; exit 1; \
	  fi; \
	  grep -v ' 0 errors' $(SCAN_DIR)/selftest/$$case.shift | sed "s/^/$$case: /"; \
	  grep -qx 'SCAN FAIL' $(SCAN_DIR)/selftest/$$case.shift || exit 1; \
	done
	mkdir -p $(SCAN_DIR)/selftest/trace
	python3 scripts/unspare.py $(SCAN_NETLIST) $(SCAN_DIR)/selftest/trace/unchained.v
	if python3 scripts/scan_chains.py $(SCAN_DIR)/selftest/trace/unchained.v --models $(SCAN_MODELS) \
	  > $(SCAN_DIR)/selftest/trace/unchained.trace; then \
	  cat $(SCAN_DIR)/selftest/trace/unchained.trace; echo "unchained: the trace passed a flop on no chain"; exit 1; \
	fi
	grep -E '^(error|SCAN)' $(SCAN_DIR)/selftest/trace/unchained.trace | sed "s/^/unchained: /"
	grep -q '^error: 1 scan flops are on no chain, such as unchained_' $(SCAN_DIR)/selftest/trace/unchained.trace
	grep -qx 'SCAN TRACE FAIL' $(SCAN_DIR)/selftest/trace/unchained.trace
	@echo "scan selftest: every broken netlist failed"

reset-sim:
	tools/bench_poppy.sh

# The score buffer's occupancy count loses its reset in a copy of the sources, and the same bench
# script runs from that copy, so scr_valid is unknown once the reset ends and every run must fail.
reset-sim-selftest:
	rm -rf $(RESET_BAD_DIR) && mkdir -p $(RESET_BAD_DIR)/tools $(RESET_BAD_DIR)/tb
	cp -r rtl sim $(RESET_BAD_DIR)/
	cp tb/gmm_slice_tb.f tb/gmm_slice_tb.sv tb/gmm_bank_read_check.sv tb/runs.txt $(RESET_BAD_DIR)/tb/
	ln -s $(CURDIR)/tests $(RESET_BAD_DIR)/tests
	ln -s $(CURDIR)/tools/bench_poppy.sh $(RESET_BAD_DIR)/tools/bench_poppy.sh
	sed -i "s/^      out_count <= 2'd0;$$/      out_count <= out_count;/" $(RESET_BAD_DIR)/rtl/gmm_score_buffer.sv
	test "$$(diff rtl/gmm_score_buffer.sv $(RESET_BAD_DIR)/rtl/gmm_score_buffer.sv | grep -c '^>')" = 1
	if $(RESET_BAD_DIR)/tools/bench_poppy.sh > $(RESET_BAD_DIR)/verdicts.txt; then \
	  cat $(RESET_BAD_DIR)/verdicts.txt; echo "reset selftest: the bench passed a flop without its reset"; exit 1; \
	fi
	cat $(RESET_BAD_DIR)/verdicts.txt
	! grep -q 'BENCH PASS' $(RESET_BAD_DIR)/verdicts.txt
	test "$$(grep -l 'unknown control output.*scr_valid x' $(RESET_BAD_DIR)/build/tb/logs/poppy_*.log | wc -l)" \
	  = "$$(wc -l < tb/runs.txt)"
	@echo "reset selftest: every run failed"

# sign-off: the layout from the sources to GDS, the project's own checks, then the sign-off command
.PHONY: signoff

# All seven levels are built to GDS first, the kit-update ECO on the base, the metal-only ECO on the
# kit-update ECO and the functional ECO on the metal-only ECO, so that the own checks and the views see the
# final databases. The views are then checked as the chip takes them, and each sign-off runs whole, one
# after the other.
signoff: final routed-picture spare-picture
	$(MAKE) eco eco-picture
	$(MAKE) meco meco-picture meco-synth
	$(MAKE) feco-synth feco feco-picture feco-splice-selftest
	$(MAKE) fast-final
	$(MAKE) fast-picture fast-routed-picture
	$(MAKE) check-floorplan check-implementation scan-sim reset-sim eco-check meco-check
	$(MAKE) fast-check-floorplan
	$(MAKE) fast-check-implementation
	$(MAKE) fast-scan-sim
	$(MAKE) fast-reset-sim fast-check
	$(MAKE) wide-final
	$(MAKE) wide-picture wide-routed-picture
	$(MAKE) wide-check-floorplan
	$(MAKE) wide-check-implementation
	$(MAKE) wide-scan-sim
	$(MAKE) wide-bench wide-reset-sim wide-netlist-reset-sim wide-check
	$(MAKE) compact-final
	$(MAKE) released-unchanged released-unchanged-selftest
	$(MAKE) compact-picture compact-routed-picture
	$(MAKE) compact-check-floorplan
	$(MAKE) compact-check-implementation
	$(MAKE) compact-scan-sim
	$(MAKE) compact-bench compact-reset-sim compact-netlist-reset-sim compact-check
	$(MAKE) feco-check feco-check-selftest feco-scan-sim
	$(MAKE) feco-bench feco-reset-sim feco-netlist-reset-sim rate-bench rate-bench-selftest views
	$(MAKE) check-views
	signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(TOP)
	signoff run signoff/$(TOP)_eco.toml -j 8 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(TOP)_eco
	signoff run signoff/$(TOP)_meco.toml -j 8 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(TOP)_meco
	signoff run signoff/$(TOP)_fast.toml -j 8 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(TOP)_fast
	signoff run signoff/$(TOP)_wide.toml -j 8 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(TOP)_wide
	signoff run signoff/$(TOP)_compact.toml -j 8 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(TOP)_compact
	signoff run signoff/$(TOP)_feco.toml -j 8 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(TOP)_feco

# the same with the release bars, under which nothing may be open
.PHONY: release
release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release

# SLVT share, pass-through stages, and clock insertion and port-register spread, on the routed netlist
.PHONY: check-implementation check-implementation-selftest
IMPLEMENTATION_BAD_DIR = $(BUILD)/check_implementation

IMPLEMENTATION_ARGS = --models $(SCAN_CELLS)/*.v --lef $(LAYOUT_LEF)

check-implementation: $(LAYOUT_DIR)/7_final.gds scan-models
	python3 scripts/check_implementation.py $(LAYOUT_DIR)/7_final.v --clocks $(LAYOUT_DIR)/7_final.clocks.rpt \
	  --def $(LAYOUT_DIR)/7_final.def $(IMPLEMENTATION_ARGS)

# clock figures of every level's final layout, as the integration notes give them: mean insertion, skew and
# port-register spread of each clock at SS and FF, and the SRAM clock pins' lead
.PHONY: clock-figures
CLOCK_FIGURE_STAGES = layout/7_final eco/8_eco meco/9_meco feco/10_feco fast/layout/7_final wide/layout/7_final \
  compact/layout/7_final
CLOCK_FIGURE_LEF = $(LAYOUT_LEF) $(PLATFORM_DIR)/lef/fakeram_256x128.lef

clock-figures: scan-models
	for stage in $(CLOCK_FIGURE_STAGES); do \
	  python3 scripts/check_implementation.py $(BUILD)/$$stage.v --clocks $(BUILD)/$$stage.clocks.rpt \
	    --def $(BUILD)/$$stage.def --models $(SCAN_CELLS)/*.v --lef $(CLOCK_FIGURE_LEF) > $(BUILD)/clock_figures.txt; \
	  grep -q '^PASS clocks.count' $(BUILD)/clock_figures.txt || { cat $(BUILD)/clock_figures.txt; exit 1; }; \
	  grep -E '^[A-Z]+ (sram_)?clocks\.[a-z_]+\.' $(BUILD)/clock_figures.txt | sed "s|^|$$stage: |"; \
	done

# each broken copy must fail
check-implementation-selftest: $(LAYOUT_DIR)/7_final.gds scan-models
	python3 scripts/break_implementation.py $(LAYOUT_DIR)/7_final.v $(LAYOUT_DIR)/7_final.clocks.rpt $(IMPLEMENTATION_BAD_DIR) \
	  --layout $(LAYOUT_DIR)/7_final.def
	! python3 scripts/check_implementation.py $(IMPLEMENTATION_BAD_DIR)/slvt.v --clocks $(LAYOUT_DIR)/7_final.clocks.rpt \
	  --def $(LAYOUT_DIR)/7_final.def $(IMPLEMENTATION_ARGS)
	! python3 scripts/check_implementation.py $(IMPLEMENTATION_BAD_DIR)/crossed.v --clocks $(LAYOUT_DIR)/7_final.clocks.rpt \
	  --def $(LAYOUT_DIR)/7_final.def $(IMPLEMENTATION_ARGS)
	! python3 scripts/check_implementation.py $(LAYOUT_DIR)/7_final.v --clocks $(IMPLEMENTATION_BAD_DIR)/spread.rpt \
	  --def $(LAYOUT_DIR)/7_final.def $(IMPLEMENTATION_ARGS)
	! python3 scripts/check_implementation.py $(LAYOUT_DIR)/7_final.v --clocks $(LAYOUT_DIR)/7_final.clocks.rpt \
	  --def $(IMPLEMENTATION_BAD_DIR)/crowded.def $(IMPLEMENTATION_ARGS)
	for case in spare_used no_spares; do \
	  if python3 scripts/check_implementation.py $(IMPLEMENTATION_BAD_DIR)/$$case.v --clocks $(LAYOUT_DIR)/7_final.clocks.rpt \
	    --def $(LAYOUT_DIR)/7_final.def $(IMPLEMENTATION_ARGS) > $(IMPLEMENTATION_BAD_DIR)/$$case.txt; then \
	    cat $(IMPLEMENTATION_BAD_DIR)/$$case.txt; echo "$$case: the check passed"; exit 1; \
	  fi; \
	  grep -A1 '^FAIL spares' $(IMPLEMENTATION_BAD_DIR)/$$case.txt | sed "s/^/$$case: /"; \
	  grep -q '^FAIL spares' $(IMPLEMENTATION_BAD_DIR)/$$case.txt || exit 1; \
	done

# standard-cell power by class, unit and flavour, from the sign-off runs of the base's levels
POWER_RUNS ?= $(BUILD)/signoff/$(TOP) $(BUILD)/signoff/$(TOP)_eco $(BUILD)/signoff/$(TOP)_meco
POWER_MODELS = $(KIT_CELL_MODELS) $(MACRO_MODELS)
POWER_SPLIT ?= $(BUILD)/power_split.rst
POWER_SPLIT_BAD_DIR ?= $(BUILD)/power_split_selftest

.PHONY: power-split power-split-selftest

power-split:
	python3 scripts/power_split.py $(POWER_RUNS) $(if $(POWER_BEFORE),--compare $(POWER_BEFORE)) \
	  --models $(POWER_MODELS) --out $(POWER_SPLIT)

power-split-selftest:
	rm -rf $(POWER_SPLIT_BAD_DIR) && mkdir -p $(POWER_SPLIT_BAD_DIR)
	python3 scripts/power_split.py $(firstword $(POWER_RUNS)) --models $(POWER_MODELS) \
	  --out $(POWER_SPLIT_BAD_DIR)/intact.rst > $(POWER_SPLIT_BAD_DIR)/intact.log
	python3 scripts/break_power_split.py $(firstword $(POWER_RUNS)) $(POWER_SPLIT_BAD_DIR)
	for run in $(POWER_SPLIT_BAD_DIR)/*/; do \
	  case=$$(basename $$run); \
	  if python3 scripts/power_split.py $$run --models $(POWER_MODELS) --out $(POWER_SPLIT_BAD_DIR)/$$case.rst \
	    > $(POWER_SPLIT_BAD_DIR)/$$case.log 2>&1; then \
	    echo "$$case: the power split passed a broken run"; exit 1; \
	  fi; \
	  grep -m1 '^error' $(POWER_SPLIT_BAD_DIR)/$$case.log | sed "s/^/$$case: /"; \
	  grep -qx 'POWER SPLIT FAIL' $(POWER_SPLIT_BAD_DIR)/$$case.log || exit 1; \
	done
	@echo "power split selftest: every broken copy failed"

# hand-off views
# Each folder gets the GDS, the LEF abstract, two netlists, and Liberty, SPEF and SDC by corner and mode.
# A second make builds them and reads the source folder only through content stamps, so nothing
# upstream of the final layout is remade there.
.PHONY: views views-frozen views-eco views-meco views-fast views-wide views-compact views-feco view-files update-views

ECO_KIT_DIR ?= $(ECO_DIR)/kit
VIEWS_SOURCE ?= $(BUILD)/layout
VIEWS_STAGE ?= 7_final
VIEWS_DIR ?= $(BUILD)/views/frozen
VIEWS_RULES ?= $(PLATFORM_DIR)/rcx_patterns.rules
VIEW_CORNERS = SS TT FF
VIEW_MODES = func shift
VIEW_LIBS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP).$(corner).lib)
VIEW_SDCS = $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(TOP).$(mode).sdc)
VIEW_CORNER_STAMPS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(corner).corner.sha256)
VIEW_SOURCE_FILES = $(VIEWS_SOURCE)/$(VIEWS_STAGE).odb $(VIEWS_RULES) flow/settings.tcl flow/views_settings.tcl
# constraints of each mode
VIEW_FUNC_SDC ?= constraints/$(TOP).func.sdc
view_sdc = $(if $(filter func,$(1)),$(VIEW_FUNC_SDC),constraints/$(TOP).$(1).sdc)
view_env = VIEWS_SOURCE=$(VIEWS_SOURCE) VIEWS_STAGE=$(VIEWS_STAGE) VIEWS_RULES=$(VIEWS_RULES)

VIEW_LEVELS = frozen $(if $(wildcard $(ECO_DIR)/8_eco.odb),eco) $(if $(wildcard $(MECO_DIR)/9_meco.odb),meco) \
  $(if $(wildcard $(FAST_DIR)/layout/7_final.odb),fast) $(if $(wildcard $(WIDE_DIR)/layout/7_final.odb),wide) \
  $(if $(wildcard $(COMPACT_DIR)/layout/7_final.odb),compact) $(if $(wildcard $(FECO_DIR)/10_feco.odb),feco)

views: $(addprefix views-,$(VIEW_LEVELS))

views-frozen: $(LAYOUT_DIR)/7_final.gds
	$(MAKE) view-files VIEWS_SOURCE=$(LAYOUT_DIR) VIEWS_DIR=$(BUILD)/views/frozen

views-eco: $(ECO_DIR)/8_eco.gds
	$(MAKE) view-files VIEWS_SOURCE=$(ECO_DIR) VIEWS_STAGE=8_eco VIEWS_DIR=$(BUILD)/views/eco \
	  VIEWS_RULES=$(ECO_KIT_DIR)/rcx_patterns.rules

# the metal-only ECO is extracted with the kit update's rules, like the ECO it starts from
views-meco: $(MECO_DIR)/9_meco.gds
	$(MAKE) view-files VIEWS_SOURCE=$(MECO_DIR) VIEWS_STAGE=9_meco VIEWS_DIR=$(BUILD)/views/meco \
	  VIEWS_RULES=$(ECO_KIT_DIR)/rcx_patterns.rules

# The functional ECO's layout is made by make feco.
views-feco: $(FECO_DIR)/10_feco.gds
	$(MAKE) view-files VIEWS_SOURCE=$(FECO_DIR) VIEWS_STAGE=10_feco VIEWS_DIR=$(BUILD)/views/feco \
	  VIEWS_RULES=$(ECO_KIT_DIR)/rcx_patterns.rules

# The grade's layout is made by make fast-final.
views-fast: $(FAST_DIR)/layout/7_final.gds
	$(MAKE) view-files VIEWS_SOURCE=$(FAST_DIR)/layout VIEWS_DIR=$(BUILD)/views/fast \
	  VIEWS_RULES=$(FAST_KIT_DIR)/rcx_patterns.rules VIEW_FUNC_SDC=$(FAST_FUNC_SDC)

# The derivative's layout is made by make wide-final, and its view sessions read its macros.
views-wide: $(WIDE_DIR)/layout/7_final.gds
	$(MAKE) view-files VIEWS_SOURCE=$(WIDE_DIR)/layout VIEWS_DIR=$(BUILD)/views/wide \
	  VIEWS_RULES=$(WIDE_KIT_DIR)/rcx_patterns.rules FLOW_FLOORPLAN=wide

# The compact's layout is made by make compact-final.
views-compact: $(COMPACT_DIR)/layout/7_final.gds
	$(MAKE) view-files VIEWS_SOURCE=$(COMPACT_DIR)/layout VIEWS_DIR=$(BUILD)/views/compact \
	  VIEWS_RULES=$(COMPACT_KIT_DIR)/rcx_patterns.rules FLOW_FLOORPLAN=compact

# one session at a time, since each takes four threads
.NOTPARALLEL: view-files
view-files: $(VIEWS_DIR)/$(TOP).lef $(VIEW_LIBS) $(VIEW_SDCS)
	ls -l $(VIEWS_DIR)/$(TOP).*

$(VIEWS_DIR)/%: private LAYOUT_DIR = $(VIEWS_DIR)

# layout, netlists and abstract
$(VIEWS_DIR)/abstract.sha256: FORCE
	$(call stamp,$(VIEW_SOURCE_FILES) $(VIEWS_SOURCE)/$(VIEWS_STAGE).gds $(VIEWS_SOURCE)/$(VIEWS_STAGE).v flow/views_abstract.tcl,$(layout_versions))

$(VIEWS_DIR)/$(TOP).lef: $(VIEWS_DIR)/abstract.sha256
	cp $(VIEWS_SOURCE)/$(VIEWS_STAGE).gds $(VIEWS_DIR)/$(TOP).gds
	cp $(VIEWS_SOURCE)/$(VIEWS_STAGE).v $(VIEWS_DIR)/$(TOP).v
	$(view_env) $(call run_layout,views_abstract)

# reference registers of each mode, measured at every corner at once
$(VIEWS_DIR)/clocks.sha256: FORCE
	$(call stamp,$(VIEW_SOURCE_FILES) $(foreach mode,$(VIEW_MODES),$(call view_sdc,$(mode))) flow/views_clocks.tcl,$(layout_versions))

$(VIEWS_DIR)/reference.func.tsv $(VIEWS_DIR)/reference.shift.tsv &: $(VIEWS_DIR)/clocks.sha256
	for mode in $(VIEW_MODES); do \
	  VIEWS_MODE=$$mode VIEWS_SDC=$$(test $$mode = func && echo $(VIEW_FUNC_SDC) || echo constraints/$(TOP).$$mode.sdc) \
	    $(view_env) $(call run_layout,views_clocks); \
	  mv $(VIEWS_DIR)/views_clocks.log $(VIEWS_DIR)/views_clocks.$$mode.log; \
	done

.SECONDEXPANSION:
$(VIEW_SDCS): $(VIEWS_DIR)/$(TOP).%.sdc: $(VIEWS_DIR)/reference.%.tsv $$(call view_sdc,%) scripts/handoff_sdc.py
	python3 scripts/handoff_sdc.py $(call view_sdc,$*) $< --layout $(VIEWS_SOURCE)/$(VIEWS_STAGE).odb --out $@

# timing model and parasitics, one corner a session
$(VIEW_CORNER_STAMPS): $(VIEWS_DIR)/%.corner.sha256: $(VIEWS_DIR)/$(TOP).func.sdc FORCE
	$(call stamp,$(VIEW_SOURCE_FILES) $(VIEWS_DIR)/$(TOP).func.sdc flow/views.tcl,$* $(layout_versions))

$(VIEW_LIBS): $(VIEWS_DIR)/$(TOP).%.lib: $(VIEWS_DIR)/%.corner.sha256
	VIEWS_CORNER=$* $(view_env) $(call run_layout,views)
	mv $(VIEWS_DIR)/views.log $(VIEWS_DIR)/views.$*.log

# committed copies of the small views, which sign-off compares with a fresh build
update-views: views
	for stage in $(VIEW_LEVELS); do \
	  mkdir -p views/$$stage && cp $(addprefix $(BUILD)/views/$$stage/$(TOP).,lef $(addsuffix .lib,$(VIEW_CORNERS)) \
	    $(addsuffix .sdc,$(VIEW_MODES))) views/$$stage/ || exit 1; \
	done

# checks of the views as the chip takes them, on each level whose views are built
# Each level's views are checked where make views left them. A missing file stops the check.
.PHONY: check-views check-views-selftest check-lef check-lef-selftest check-model check-model-selftest \
  check-abutment check-abutment-selftest

VIEW_CHECK_DIR = $(BUILD)/views/checks
level_stage = $(if $(filter frozen,$(1)),$(BUILD)/layout 7_final,$(if $(filter eco,$(1)),$(ECO_DIR) 8_eco,$(if \
  $(filter meco,$(1)),$(MECO_DIR) 9_meco,$(if $(filter wide,$(1)),$(WIDE_DIR)/layout 7_final,$(if \
  $(filter compact,$(1)),$(COMPACT_DIR)/layout 7_final,$(if $(filter feco,$(1)),$(FECO_DIR) 10_feco,$(FAST_DIR)/layout \
  7_final))))))
level_env = VIEWS_SOURCE=$(word 1,$(call level_stage,$(1))) VIEWS_STAGE=$(word 2,$(call level_stage,$(1))) \
  $(if $(filter wide compact,$(1)),FLOW_FLOORPLAN=$(1))
level_layer_rc = $(if $(filter frozen,$(1)),$(PLATFORM_DIR)/setRC.tcl,$(ECO_KIT_DIR)/setRC.tcl)

check-views: check-lef check-model check-abutment
check-views-selftest: check-lef-selftest check-lef-compact-selftest check-model-selftest check-abutment-selftest

# each session takes four threads
.NOTPARALLEL: check-views check-views-selftest check-lef check-model check-abutment

check-lef: $(addprefix check-lef-,$(VIEW_LEVELS))
check-model: $(addprefix check-model-,$(VIEW_LEVELS))
check-abutment: $(addprefix check-abutment-,$(VIEW_LEVELS))

# outline and pins against release 1.0's LEF, which the chip floorplan uses
LEF_REFERENCE = views/release-1.0.lef.txt

check-lef-%: FORCE
	python3 scripts/lef_reference.py $(BUILD)/views/$*/$(TOP).lef --compare $(LEF_REFERENCE) \
	  $(if $(filter compact,$*),--rules compact --floorplan $(COMPACT_DIR)/layout/7_final.def)

# The compact's rules: each broken copy of its LEF must fail by the rule that it breaks.
COMPACT_LEF_BAD_DIR = $(VIEW_CHECK_DIR)/lef_compact
.PHONY: check-lef-compact-selftest
check-lef-compact-selftest: FORCE
	python3 scripts/break_lef.py $(BUILD)/views/compact/$(TOP).lef $(COMPACT_LEF_BAD_DIR)
	for case in $$(cat $(COMPACT_LEF_BAD_DIR)/cases.txt); do \
	  if python3 scripts/lef_reference.py $(COMPACT_LEF_BAD_DIR)/$$case.lef --compare $(LEF_REFERENCE) --rules compact \
	    --floorplan $(COMPACT_DIR)/layout/7_final.def > $(COMPACT_LEF_BAD_DIR)/$$case.txt; then \
	    cat $(COMPACT_LEF_BAD_DIR)/$$case.txt; echo "$$case: the compact rules passed a broken LEF"; exit 1; \
	  fi; \
	  grep '^differs' $(COMPACT_LEF_BAD_DIR)/$$case.txt | sed "s/^/$$case: /"; \
	  grep -q "$$(cat $(COMPACT_LEF_BAD_DIR)/$$case.expect)" $(COMPACT_LEF_BAD_DIR)/$$case.txt || exit 1; \
	done
	@echo "compact lef selftest: every broken copy failed by its own rule"

# One pin shape moved by 0.048 um must fail, and an obstruction changed alone must pass.
check-lef-selftest: FORCE
	rm -rf $(VIEW_CHECK_DIR)/lef && mkdir -p $(VIEW_CHECK_DIR)/lef
	awk '/^  PIN pt_in_data\[7\]$$/ {pin = 1} pin && /^ *RECT / && !moved {$$3 = sprintf("%.3f", $$3 + 0.048); \
	  $$5 = sprintf("%.3f", $$5 + 0.048); moved = 1} {print}' $(BUILD)/views/frozen/$(TOP).lef > $(VIEW_CHECK_DIR)/lef/pin.lef
	awk '/^  OBS/ {obstruction = 1} obstruction && /^ *RECT / && !moved {$$4 = "130.000"; moved = 1} {print}' \
	  $(BUILD)/views/frozen/$(TOP).lef > $(VIEW_CHECK_DIR)/lef/obstruction.lef
	test "$$(diff $(BUILD)/views/frozen/$(TOP).lef $(VIEW_CHECK_DIR)/lef/pin.lef | grep -c '^>')" = 1
	test "$$(diff $(BUILD)/views/frozen/$(TOP).lef $(VIEW_CHECK_DIR)/lef/obstruction.lef | grep -c '^>')" = 1
	if python3 scripts/lef_reference.py $(VIEW_CHECK_DIR)/lef/pin.lef --compare $(LEF_REFERENCE) \
	  > $(VIEW_CHECK_DIR)/lef/pin.txt; then \
	  cat $(VIEW_CHECK_DIR)/lef/pin.txt; echo "lef selftest: a moved pin passed"; exit 1; \
	fi
	cat $(VIEW_CHECK_DIR)/lef/pin.txt
	grep -qx 'differs: pin [0-9]* pt_in_data\[7\]' $(VIEW_CHECK_DIR)/lef/pin.txt
	python3 scripts/lef_reference.py $(VIEW_CHECK_DIR)/lef/obstruction.lef --compare $(LEF_REFERENCE)
	@echo "lef selftest: the moved pin failed and the changed obstruction passed"

# timing model against the flat netlist with its parasitics, port by port under the hand-off SDC
MODEL_CORNERS = SS FF
MODEL_TOLERANCE = 5
# The resets are bounded by a maximum delay that ignores clock latency, which the model's arcs include.
MODEL_SKIP = core_rst_n,fab_rst_n

check-model-%: private LAYOUT_DIR = $(BUILD)/views/$*
check-model-%: FORCE
	for corner in $(MODEL_CORNERS); do \
	  VIEWS_CORNER=$$corner VIEWS_SIDE=flat $(call level_env,$*) $(call run_layout,views_boundary); \
	  mv $(LAYOUT_DIR)/views_boundary.log $(LAYOUT_DIR)/views_boundary.flat.$$corner.log; \
	  python3 scripts/model_wrapper.py $(LAYOUT_DIR)/$(TOP).$$corner.lib --verilog $(LAYOUT_DIR)/boundary/wrapper.v \
	    --sdc $(LAYOUT_DIR)/$(TOP).func.sdc --references $(LAYOUT_DIR)/boundary/reference.$$corner.tsv \
	    --out-sdc $(LAYOUT_DIR)/boundary/wrapper.$$corner.sdc || exit 1; \
	  VIEWS_CORNER=$$corner VIEWS_SIDE=model VIEWS_MODEL=$(LAYOUT_DIR)/$(TOP).$$corner.lib $(call level_env,$*) \
	    $(call run_layout,views_boundary); \
	  mv $(LAYOUT_DIR)/views_boundary.log $(LAYOUT_DIR)/views_boundary.model.$$corner.log; \
	done
	status=0; for corner in $(MODEL_CORNERS); do \
	  python3 scripts/compare_boundary.py $(LAYOUT_DIR)/boundary/flat.$$corner.tsv $(LAYOUT_DIR)/boundary/model.$$corner.tsv \
	    --references $(LAYOUT_DIR)/boundary/reference.$$corner.tsv --tolerance $(MODEL_TOLERANCE) --skip $(MODEL_SKIP) \
	    --label "$* $$corner" || status=1; \
	done; exit $$status

# The frozen model's setup arc at pt_in_data[9] is made 20 ps longer at SS, and that port must fail.
check-model-selftest: private LAYOUT_DIR = $(VIEW_CHECK_DIR)/model
check-model-selftest: FORCE
	rm -rf $(LAYOUT_DIR) && mkdir -p $(LAYOUT_DIR)
	cp $(BUILD)/views/frozen/$(TOP).func.sdc $(BUILD)/views/frozen/boundary/flat.SS.tsv \
	  $(BUILD)/views/frozen/boundary/reference.SS.tsv $(BUILD)/views/frozen/boundary/wrapper.v \
	  $(BUILD)/views/frozen/boundary/wrapper.SS.sdc $(LAYOUT_DIR)/
	python3 scripts/shift_arc.py $(BUILD)/views/frozen/$(TOP).SS.lib --pin 'pt_in_data[9]' --timing-type setup_rising \
	  --shift 20 --out $(LAYOUT_DIR)/$(TOP).SS.lib
	VIEWS_CORNER=SS VIEWS_SIDE=model VIEWS_MODEL=$(LAYOUT_DIR)/$(TOP).SS.lib VIEWS_CHECK_DIR=$(LAYOUT_DIR) \
	  $(call level_env,frozen) $(call run_layout,views_boundary)
	if python3 scripts/compare_boundary.py $(LAYOUT_DIR)/flat.SS.tsv $(LAYOUT_DIR)/model.SS.tsv \
	  --references $(LAYOUT_DIR)/reference.SS.tsv --tolerance $(MODEL_TOLERANCE) --skip $(MODEL_SKIP) \
	  --label "moved arc" > $(LAYOUT_DIR)/compare.txt; then \
	  cat $(LAYOUT_DIR)/compare.txt; echo "model selftest: a moved arc passed"; exit 1; \
	fi
	cat $(LAYOUT_DIR)/compare.txt
	test "$$(grep -c 'outside' $(LAYOUT_DIR)/compare.txt)" = 1
	grep -q '^moved arc: pt_in_data\[9\] setup' $(LAYOUT_DIR)/compare.txt
	@echo "model selftest: the moved arc failed alone"

# two copies abutted east-west, the west one's pass-through outputs into the east one's inputs
PASS_THROUGH_BITS = 257

check-abutment-%: private LAYOUT_DIR = $(BUILD)/views/$*
check-abutment-%: FORCE
	for corner in SS FF; do \
	  VIEWS_CORNER=$$corner VIEWS_MODEL=$(LAYOUT_DIR)/$(TOP).$$corner.lib VIEWS_LEF=$(LAYOUT_DIR)/$(TOP).lef \
	    VIEWS_LAYER_RC=$(call level_layer_rc,$*) $(call level_env,$*) $(call run_layout,views_abutted); \
	  mv $(LAYOUT_DIR)/views_abutted.log $(LAYOUT_DIR)/views_abutted.$$corner.log; \
	done
	python3 scripts/check_abutment.py --setup $(LAYOUT_DIR)/abutted/SS.tsv --hold $(LAYOUT_DIR)/abutted/FF.tsv \
	  --paths $(PASS_THROUGH_BITS) --label $*

# The frozen model's clock-to-output at pt_out_data[5] is made 150 ps shorter at FF, and that bit's hold
# (about 100 ps) must fail.
check-abutment-selftest: private LAYOUT_DIR = $(VIEW_CHECK_DIR)/abutment
check-abutment-selftest: FORCE
	rm -rf $(LAYOUT_DIR) && mkdir -p $(LAYOUT_DIR)
	cp $(BUILD)/views/frozen/$(TOP).func.sdc $(LAYOUT_DIR)/
	python3 scripts/shift_arc.py $(BUILD)/views/frozen/$(TOP).FF.lib --pin 'pt_out_data[5]' --timing-type rising_edge \
	  --shift -150 --out $(LAYOUT_DIR)/$(TOP).FF.lib
	VIEWS_CORNER=FF VIEWS_MODEL=$(LAYOUT_DIR)/$(TOP).FF.lib VIEWS_LEF=$(BUILD)/views/frozen/$(TOP).lef \
	  VIEWS_LAYER_RC=$(call level_layer_rc,frozen) VIEWS_CHECK_DIR=$(LAYOUT_DIR) $(call level_env,frozen) \
	  $(call run_layout,views_abutted)
	if python3 scripts/check_abutment.py --setup $(BUILD)/views/frozen/abutted/SS.tsv --hold $(LAYOUT_DIR)/FF.tsv \
	  --paths $(PASS_THROUGH_BITS) --label "short output" > $(LAYOUT_DIR)/check.txt; then \
	  cat $(LAYOUT_DIR)/check.txt; echo "abutment selftest: a short clock-to-output passed"; exit 1; \
	fi
	cat $(LAYOUT_DIR)/check.txt
	grep -q '^short output: hold u_east/pt_in_data\[5\]: -' $(LAYOUT_DIR)/check.txt
	@echo "abutment selftest: the short clock-to-output failed hold"
