include tools/tools.mk

# LEVELS
# The eight-bank block l2p and its four-bank derivative l2p_b4 share one flow. LEVEL names the top module and picks
# the design file, the build folder and the sign-off configuration. Every tool gets it as FLOW_LEVEL.
LEVEL ?= l2p
DESIGN_l2p = design.json
DESIGN_l2p_b4 = designs/l2p_b4.json
DESIGN = $(DESIGN_$(LEVEL))
ifeq ($(DESIGN),)
$(error LEVEL $(LEVEL) is neither l2p nor l2p_b4)
endif
TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN)"))["top"])')
ifneq ($(TOP),$(LEVEL))
$(error $(DESIGN) names the top $(TOP), not $(LEVEL))
endif
export FLOW_LEVEL = $(LEVEL)

# Released l2p keeps its folders. The derivative keeps all of its own under its build folder.
BUILD_l2p = build/flow
BUILD_l2p_b4 = build/l2p_b4
NETLIST_CHECKS_l2p = build/netlist_checks
NETLIST_CHECKS_l2p_b4 = $(BUILD)/netlist_checks
VIEWS_l2p = build/views
VIEWS_l2p_b4 = $(BUILD)/views
SIGNOFF_OUT_l2p = build/signoff/full
SIGNOFF_OUT_l2p_b4 = build/signoff/l2p_b4
IMAGE_PREFIX_l2p = doc/layout
IMAGE_PREFIX_l2p_b4 = doc/l2p_b4_layout

BUILD ?= $(BUILD_$(LEVEL))
RESULTS = $(BUILD)/results
REPORTS = $(BUILD)/reports
LOGS = $(BUILD)/logs
SYNTH_NETLIST = $(BUILD)/synth/$(LEVEL).v
SIGNOFF_CONFIG = signoff/$(LEVEL).toml

# Both levels have the same clock, modes, ports and port budgets, so they share the constraints.
SDC_FUNC = constraints/l2p_func.sdc
SDC_SHIFT = constraints/l2p_shift.sdc
SOURCES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
STAGE_ENV = RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS) SDC_FILE=$(SDC_FUNC) SDC_SHIFT_FILE=$(SDC_SHIFT) \
  SYNTH_NETLIST=$(SYNTH_NETLIST) LAYOUT_HOOKS=$(LAYOUT_HOOKS) ECO_HOOKS=$(ECO_HOOKS)

.PHONY: ci signoff all synth floorplan scan pdn place_global spares stitch place cts route_global route_detail eco finish gds ir image image_routed check check_routed hold_cells hold_padding early equivalence model flow-ci clean FORCE
.DELETE_ON_ERROR:

all: place

# INPUT SUMS
# Each stage depends on a sum of its inputs' content. The sum file is rewritten only when the content changes, so
# a stage reruns on new content and not on new dates. Paths in the build folder are written relative to it.
# The spares stage alone reads the SPARE CELLS section of the settings. Every other sum takes the settings without
# it, so that a change of the spares reruns no other stage and a level without spares keeps its sums.
define input_sum
	@mkdir -p $(@D)
	@for file in $(filter-out FORCE,$^); do \
	  if [ $$file = flow/settings.tcl ] && [ $(@F) != spares ]; then \
	    sed '/^# SPARE CELLS$$/,/^$$/d' $$file | sha256sum | sed 's|-$$|'$$file'|'; \
	  else \
	    sha256sum $$file; \
	  fi; \
	done | sed 's|  $(BUILD)/|  BUILD/|' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SPARE CELLS
# A level whose settings name spare regions gets the spares stage between global placement and stitching.
SPARE_REGIONS := $(shell printf 'source flow/settings.tcl\nputs [dict size $$spare_regions]\n' | FLOW_LEVEL=$(LEVEL) tclsh)
ifeq ($(SPARE_REGIONS),)
$(error the settings of $(LEVEL) could not be read for its spare regions)
endif
STITCH_INPUT = $(if $(filter 0,$(SPARE_REGIONS)),global,spared)

FLOW_COMMON = flow/settings.tcl flow/libraries.tcl flow/modes.tcl $(SDC_FUNC) $(SDC_SHIFT)

$(BUILD)/sums/synth: $(SYNTH_SCRIPT) $(SDC_FUNC) $(DESIGN) $(SOURCES) FORCE
	$(input_sum)
$(BUILD)/sums/floorplan: flow/floorplan.tcl $(FLOW_COMMON) $(SYNTH_NETLIST) FORCE
	$(input_sum)
$(BUILD)/sums/scan: flow/scan_swap.tcl $(FLOW_COMMON) $(RESULTS)/floorplan.odb FORCE
	$(input_sum)
$(BUILD)/sums/pdn: flow/pdn.tcl $(FLOW_COMMON) $(RESULTS)/scan.odb FORCE
	$(input_sum)
$(BUILD)/sums/place_global: flow/place_global.tcl $(FLOW_COMMON) $(RESULTS)/pdn.odb FORCE
	$(input_sum)
$(BUILD)/sums/spares: flow/spares.tcl $(FLOW_COMMON) $(RESULTS)/global.odb FORCE
	$(input_sum)
$(BUILD)/sums/stitch: flow/scan_stitch.tcl $(FLOW_COMMON) $(RESULTS)/$(STITCH_INPUT).odb FORCE
	$(input_sum)
$(BUILD)/sums/place: flow/place_detail.tcl $(FLOW_COMMON) $(RESULTS)/stitched.odb FORCE
	$(input_sum)
$(BUILD)/sums/cts: flow/cts.tcl $(LAYOUT_HOOKS) $(FLOW_COMMON) $(RESULTS)/placed.odb FORCE
	$(input_sum)
$(BUILD)/sums/route_global: flow/route_global.tcl $(LAYOUT_HOOKS) $(FLOW_COMMON) $(RESULTS)/cts.odb FORCE
	$(input_sum)
$(BUILD)/sums/route_detail: flow/route_detail.tcl $(FLOW_COMMON) $(RESULTS)/route_global.odb FORCE
	$(input_sum)
$(BUILD)/sums/eco: flow/eco.tcl $(ECO_HOOKS) $(FLOW_COMMON) $(RESULTS)/route_detail.odb FORCE
	$(input_sum)
$(BUILD)/sums/finish: flow/finish.tcl $(FLOW_COMMON) $(RESULTS)/routed.odb FORCE
	$(input_sum)
$(BUILD)/sums/gds: scripts/merge_gds.py $(RESULTS)/final.def FORCE
	$(input_sum)
$(BUILD)/sums/ir: flow/ir_early.tcl $(FLOW_COMMON) $(RESULTS)/placed.odb FORCE
	$(input_sum)

# SYNTHESIS
synth: $(SYNTH_NETLIST)
$(SYNTH_NETLIST): $(BUILD)/sums/synth
	@mkdir -p $(@D) $(LOGS)
	printf '%s\n' $(SOURCES) > $(BUILD)/synth/sources.txt
	rm -rf $(BUILD)/synth/stages
	$(SYNTHESIZE) $(BUILD)/synth $(SDC_FUNC) $(BUILD)/synth/sources.txt $(TOP) > $(LOGS)/synth.log 2>&1 || (tail -20 $(LOGS)/synth.log; false)

# LAYOUT
# Each stage reads the database of the one before and writes its own.
define layout_stage
	@mkdir -p $(RESULTS) $(REPORTS) $(LOGS)
	$(STAGE_ENV) $(LAYOUT) flow/$(1).tcl > $(LOGS)/$(1).log 2>&1 || (tail -20 $(LOGS)/$(1).log; false)
endef

floorplan: $(RESULTS)/floorplan.odb
$(RESULTS)/floorplan.odb: $(BUILD)/sums/floorplan
	$(call layout_stage,floorplan)

scan: $(RESULTS)/scan.odb
$(RESULTS)/scan.odb: $(BUILD)/sums/scan
	$(call layout_stage,scan_swap)

pdn: $(RESULTS)/pdn.odb
$(RESULTS)/pdn.odb: $(BUILD)/sums/pdn
	$(call layout_stage,pdn)

place_global: $(RESULTS)/global.odb
$(RESULTS)/global.odb: $(BUILD)/sums/place_global
	$(call layout_stage,place_global)

spares: $(RESULTS)/spared.odb
$(RESULTS)/spared.odb: $(BUILD)/sums/spares
	$(call layout_stage,spares)

stitch: $(RESULTS)/stitched.odb
$(RESULTS)/stitched.odb: $(BUILD)/sums/stitch
	$(call layout_stage,scan_stitch)

place: $(RESULTS)/placed.odb
$(RESULTS)/placed.odb $(RESULTS)/placed.def $(RESULTS)/placed.v &: $(BUILD)/sums/place
	$(call layout_stage,place_detail)

# Clock tree, routing and the final database. Each stage reads the one before, as above.
cts: $(RESULTS)/cts.odb
$(RESULTS)/cts.odb: $(BUILD)/sums/cts
	$(call layout_stage,cts)

route_global: $(RESULTS)/route_global.odb
$(RESULTS)/route_global.odb: $(BUILD)/sums/route_global
	$(call layout_stage,route_global)

route_detail: $(RESULTS)/route_detail.odb
$(RESULTS)/route_detail.odb: $(BUILD)/sums/route_detail
	$(call layout_stage,route_detail)

eco: $(RESULTS)/routed.odb
$(RESULTS)/routed.odb: $(BUILD)/sums/eco
	$(call layout_stage,eco)

finish: $(RESULTS)/final.odb
$(RESULTS)/final.odb $(RESULTS)/final.def $(RESULTS)/final.v &: $(BUILD)/sums/finish
	$(call layout_stage,finish)

# THE CHANGE
# The MAP_ERRORS change stands in eco/ as a patch to the RTL, bench, model and specification. Make applies it to a
# copy in build/eco/source, whose function checks run under eco/l2p_eco.toml. The metal-only stage's scripts in eco/
# are not part of this build (the README names the commit at which they run).
CHANGE = build/eco
CHANGE_SOURCE = $(CHANGE)/source
CHANGE_COPIED = rtl tb scripts tests sim design.json doc/interface.rst doc/bench.rst

$(CHANGE)/sums/source: eco/map_errors.patch eco/patched_design.py $(shell git ls-files $(CHANGE_COPIED) 2>/dev/null) FORCE
	$(input_sum)
$(CHANGE)/design.json: $(CHANGE)/sums/source
	rm -rf $(CHANGE_SOURCE)
	mkdir -p $(CHANGE_SOURCE)
	mkdir -p $(CHANGE_SOURCE)/doc
	for item in $(CHANGE_COPIED); do cp -r $$item $(CHANGE_SOURCE)/$$item; done
	patch -s -p1 -d $(CHANGE_SOURCE) < eco/map_errors.patch
	python3 eco/patched_design.py $(CHANGE_SOURCE)/design.json $(CHANGE_SOURCE) $@

.PHONY: eco_source eco_cross_check
eco_source: $(CHANGE)/design.json

# The patched bench's runs against the patched model.
eco_cross_check: $(CHANGE)/design.json
	SIMULATE='$(SIMULATE)' ASSERTION_FAILED='$(SIMULATE_ASSERTION_FAILED)' $(CHANGE_SOURCE)/scripts/cross_check.sh design.json \
	  $(abspath $(CHANGE))/cross_check

# GDS
# The macros of the kit have no layout and stay empty cells.
MACROS_WITHOUT_LAYOUT = fakeram7_256x34 fakeram7_128x64 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64
gds: $(RESULTS)/$(LEVEL).gds
$(RESULTS)/$(LEVEL).gds: $(BUILD)/sums/gds
	$(MERGE_GDS) --def $(RESULTS)/final.def --platform $(FLOW_HOME)/platforms/asap7 --out $@ \
	  --empty $(MACROS_WITHOUT_LAYOUT) > $(LOGS)/gds.log 2>&1 || (tail -20 $(LOGS)/gds.log; false)
	tail -2 $(LOGS)/gds.log

# EARLY STATIC IR
ir: $(REPORTS)/ir_early.rpt
$(REPORTS)/ir_early.rpt: $(BUILD)/sums/ir
	$(call layout_stage,ir_early)
	cat $@

# PICTURE
image: $(IMAGE_PREFIX_$(LEVEL))_placed.png
$(IMAGE_PREFIX_$(LEVEL))_placed.png: $(RESULTS)/placed.def flow/image.tcl
	IMAGE_DEF=$(RESULTS)/placed.def IMAGE_FILE=$(abspath $(REPORTS)/layout_placed.png) $(PICTURE) flow/image.tcl > $(LOGS)/image.log 2>&1 || (tail -20 $(LOGS)/image.log; false)
	convert $(REPORTS)/layout_placed.png -resize 640x640 -colors 32 $@

image_routed: $(IMAGE_PREFIX_$(LEVEL))_routed.png
$(IMAGE_PREFIX_$(LEVEL))_routed.png: $(RESULTS)/final.def flow/image.tcl
	IMAGE_DEF=$(RESULTS)/final.def IMAGE_FILE=$(abspath $(REPORTS)/layout_routed.png) $(PICTURE) flow/image.tcl > $(LOGS)/image_routed.log 2>&1 || (tail -20 $(LOGS)/image_routed.log; false)
	convert $(REPORTS)/layout_routed.png -resize 640x640 -colors 32 $@

# The placed layout with the spare islands boxed by region, for the levels that have them.
.PHONY: image_spares
image_spares: $(IMAGE_PREFIX_$(LEVEL))_spares.png
$(IMAGE_PREFIX_$(LEVEL))_spares.png: $(RESULTS)/placed.def flow/image.tcl scripts/mark_islands.py
	IMAGE_DEF=$(RESULTS)/placed.def IMAGE_FILE=$(abspath $(REPORTS)/layout_spares.png) IMAGE_ISLANDS=$(abspath $(REPORTS)/islands.txt) \
	  $(PICTURE) flow/image.tcl > $(LOGS)/image_spares.log 2>&1 || (tail -20 $(LOGS)/image_spares.log; false)
	python3 scripts/mark_islands.py $(REPORTS)/layout_spares.png $(REPORTS)/islands.txt $@

# CHECKS
# The placed design and the flow's settings against the floorplan and scan targets.
check: $(RESULTS)/placed.odb
	CHECK_DB=$(RESULTS)/placed.odb CHECK_NETLIST=$(SYNTH_NETLIST) CHECK_LIMITS=signoff/$(LEVEL).limits.toml \
	  $(LAYOUT) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log | grep -E '^(PASS|FAIL|CHECK)'; \
	  grep -q '^CHECK PASS' $(LOGS)/check_floorplan.log

# The routed design: legal macros and cells, supplies, every net routed, no router marker, flow slack.
check_routed: $(RESULTS)/final.odb
	CHECK_DB=$(RESULTS)/final.odb CHECK_REPORTS=$(REPORTS) $(LAYOUT) scripts/check_routed.tcl 2>&1 | tee $(LOGS)/check_routed.log | grep -E '^(PASS|FAIL|CHECK)'; \
	  grep -q '^CHECK PASS' $(LOGS)/check_routed.log

# Hold cells of the routed design by the stage that added them and the class of endpoint they serve.
hold_cells: $(RESULTS)/routed.odb
	HOLD_RESULTS=$(RESULTS) $(LAYOUT) scripts/hold_cells.tcl 2>&1 | tee $(LOGS)/hold_cells.log | grep -E '^(HOLD|FAIL) '; \
	  grep -q '^HOLD PASS' $(LOGS)/hold_cells.log

# Hold slack at FF of the flip-flop inputs behind hold cells, on the extracted routed design.
hold_padding: $(RESULTS)/routed.odb
	HOLD_RESULTS=$(RESULTS) SDC_FILE=$(SDC_FUNC) SDC_SHIFT_FILE=$(SDC_SHIFT) $(LAYOUT) scripts/hold_padding.tcl 2>&1 | tee $(LOGS)/hold_padding.log | grep -E '^(PADDING|FAIL) '; \
	  grep -q '^PADDING PASS' $(LOGS)/hold_padding.log

early: $(RESULTS)/placed.def
	$(SIGNOFF) run -j 8 $(SIGNOFF_CONFIG) -D build=$(BUILD) --early $(RESULTS)/placed.def --out $(BUILD)/signoff_early

# The final routed netlist against the RTL, in the functional mode.
equivalence: $(RESULTS)/final.v
	printf '%s\n' $(SOURCES) > $(BUILD)/equivalence_sources.txt
	$(EQUIVALENCE) $(BUILD) $(BUILD)/equivalence_sources.txt $(RESULTS)/final.v $(TOP) > $(LOGS)/equivalence.log 2>&1 || (tail -30 $(LOGS)/equivalence.log; false)
	tail -5 $(LOGS)/equivalence.log

# FULL SIGN-OFF
# From the RTL to the GDS, then sign-off in full and our own checks, outside CI. A whole run takes about 35 GB at
# four jobs, so it runs alone. SIGNOFF_FLAGS takes --record after a change that moves the figures, and --release
# for a release.
SIGNOFF_FLAGS ?=
# Make runs a recipe line that names $(MAKE) even under -n, which would start the whole run. The checks after it are
# therefore called through OWN_CHECKS, so that make -n signoff only prints.
OWN_CHECKS = $(MAKE)
signoff: gds
	@status=0; \
	$(SIGNOFF) run -j 4 $(SIGNOFF_CONFIG) -D build=$(BUILD) --out $(SIGNOFF_OUT_$(LEVEL)) $(SIGNOFF_FLAGS) || status=1; \
	$(OWN_CHECKS) check_routed || status=1; \
	$(OWN_CHECKS) netlist_checks || status=1; \
	$(OWN_CHECKS) equivalence || status=1; \
	exit $$status

# MODELS
model:
	$(MAKE) -C model

# The reference model against every bench run of the level, on the RTL, and the bad traces it must refuse.
.PHONY: cross_check
cross_check:
	SIMULATE='$(SIMULATE)' ASSERTION_FAILED='$(SIMULATE_ASSERTION_FAILED)' scripts/cross_check.sh $(DESIGN) $(BUILD)/cross_check

# CI
# The full-size flow as far as it goes, then the checks that hold it to the plan.
flow-ci: place check ir early equivalence

# The landing test: sign-off's function checks, the flow and its checks, each step tallied.
ci:
	scripts/ci.sh

clean:
	rm -rf $(BUILD)

FORCE:

# NETLIST AND LAYOUT CHECKS
# Scan shift, reset from X, and latency and rate on the final netlist, and the layout's figures against the plan.
# Every check runs even after another has failed, and the target fails if any failed or could not run. The layout
# check goes first, since it writes the chain lengths that the shift simulation expects.
FINAL_NETLIST ?= $(RESULTS)/final.v
FINAL_DB ?= $(RESULTS)/final.odb
NETLIST_CHECKS ?= $(NETLIST_CHECKS_$(LEVEL))
CELL_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)
# The kit's model of the clock gate is read, so the project's own model of that cell is left out.
MACRO_MODELS = $(filter-out sim/models/ICGx1_ASAP7_75t_R.v,$(wildcard sim/models/*.v))
NETLIST_CHECK_ENV = FINAL_NETLIST=$(FINAL_NETLIST) FINAL_DB=$(FINAL_DB) CHECK_DIR=$(NETLIST_CHECKS) \
  CHECK_SDC=$(SDC_FUNC) CHECK_LIMITS=signoff/$(LEVEL).limits.toml CHECK_DESIGN=$(DESIGN) CHECK_THREADS=4 PYTHONDONTWRITEBYTECODE=1 \
  SIMULATE='$(SIMULATE)' CELL_MODELS='$(CELL_MODELS)' MACRO_MODELS='$(MACRO_MODELS)'

.PHONY: netlist_checks
netlist_checks:
	@mkdir -p $(NETLIST_CHECKS)
	@failed=0; \
	$(NETLIST_CHECK_ENV) $(LAYOUT) scripts/layout_figures.tcl > $(NETLIST_CHECKS)/layout_figures.log 2>&1; \
	status=$$?; \
	grep -E '^(PASS|FAIL|INFO) ' $(NETLIST_CHECKS)/layout_figures.log; \
	if [ $$status -ne 0 ] || ! grep -q '^PASS layout_figures:' $(NETLIST_CHECKS)/layout_figures.log; then \
	  grep -q '^FAIL layout_figures:' $(NETLIST_CHECKS)/layout_figures.log || \
	    echo "FAIL layout_figures: cannot run, status $$status (see $(NETLIST_CHECKS)/layout_figures.log)"; \
	  failed=1; \
	fi; \
	for check in scan_shift reset_x netlist_figures; do \
	  $(NETLIST_CHECK_ENV) python3 scripts/$$check.py > $(NETLIST_CHECKS)/$$check.log 2>&1 || failed=1; \
	  cat $(NETLIST_CHECKS)/$$check.log; \
	done; \
	exit $$failed

# HAND-OFF VIEWS
# The routed block for the top level, from the final database. The flow's outputs are read as they stand and are
# no prerequisites here, so that views never rerun the flow: a missing one stops its view. Each view is rebuilt
# when the sum of its inputs' content changes. Each timing model, one a mode and a corner, has a layout session of
# its own with one corner loaded, and is written from its mode's hand-off SDC without the driving cells. The kit has
# one set of RC rules, which sign-off extracts for SS, FF and TT alike, so one SPEF serves every corner.
VIEWS ?= $(VIEWS_$(LEVEL))
FINAL_DEF ?= $(RESULTS)/final.def
FINAL_GDS ?= $(RESULTS)/$(LEVEL).gds
VIEW_MODES = func shift
VIEW_CORNERS = SS FF
VIEW_SDCS = $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(LEVEL)_$(mode).sdc)
VIEW_MODELS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(LEVEL)_$(mode)_$(corner).lib))
VIEW_ENV = FINAL_DB=$(FINAL_DB) VIEW_SPEF=$(VIEWS)/$(LEVEL).spef VIEW_THREADS=4

# The sum of the flow's files named in $(1) and of the prerequisites.
define view_sum
	@mkdir -p $(@D)
	@sha256sum $(1) $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define view_session
	@mkdir -p $(VIEWS)/logs
	$(VIEW_ENV) $(2) $(LAYOUT) flow/$(1).tcl > $(VIEWS)/logs/$(3).log 2>&1 || (tail -20 $(VIEWS)/logs/$(3).log; false)
endef

.PHONY: views check_views
views: $(addprefix $(VIEWS)/,$(LEVEL).gds $(LEVEL).odb $(LEVEL).def $(LEVEL).v $(LEVEL).lef $(LEVEL).spef) $(VIEW_SDCS) $(VIEW_MODELS)
	@cd $(VIEWS) && ls -l $(LEVEL)*

$(VIEWS)/sums/gds: FORCE
	$(call view_sum,$(FINAL_GDS))
$(VIEWS)/sums/odb: FORCE
	$(call view_sum,$(FINAL_DB))
$(VIEWS)/sums/def: FORCE
	$(call view_sum,$(FINAL_DEF))
$(VIEWS)/sums/netlist: FORCE
	$(call view_sum,$(FINAL_NETLIST))
$(VIEWS)/sums/lef: flow/views_abstract.tcl flow/settings.tcl FORCE
	$(call view_sum,$(FINAL_DB))
$(VIEWS)/sums/spef: flow/views_parasitics.tcl flow/settings.tcl FORCE
	$(call view_sum,$(FINAL_DB))
$(foreach mode,$(VIEW_MODES),$(VIEWS)/sums/sdc_$(mode)): $(VIEWS)/sums/sdc_%: flow/views_sdc.tcl flow/settings.tcl \
  flow/libraries.tcl constraints/l2p_%.sdc $(VIEWS)/$(LEVEL).spef FORCE
	$(call view_sum,$(FINAL_DB))

# Layout, routed database and netlist as the flow wrote them.
$(VIEWS)/$(LEVEL).gds: $(VIEWS)/sums/gds
	cp $(FINAL_GDS) $@
$(VIEWS)/$(LEVEL).odb: $(VIEWS)/sums/odb
	cp $(FINAL_DB) $@
$(VIEWS)/$(LEVEL).def: $(VIEWS)/sums/def
	cp $(FINAL_DEF) $@
$(VIEWS)/$(LEVEL).v: $(VIEWS)/sums/netlist
	cp $(FINAL_NETLIST) $@

$(VIEWS)/$(LEVEL).lef: $(VIEWS)/sums/lef
	$(call view_session,views_abstract,VIEW_LEF=$@,abstract)

$(VIEWS)/$(LEVEL).spef: $(VIEWS)/sums/spef
	$(call view_session,views_parasitics,,parasitics)

$(VIEW_SDCS): $(VIEWS)/$(LEVEL)_%.sdc: $(VIEWS)/sums/sdc_%
	$(call view_session,views_sdc,VIEW_MODE=$* MODE_SDC=constraints/l2p_$*.sdc VIEW_SDC=$@,sdc_$*)

$(foreach mode,$(VIEW_MODES),$(VIEWS)/work/$(LEVEL)_$(mode)_model.sdc): $(VIEWS)/work/$(LEVEL)_%_model.sdc: $(VIEWS)/$(LEVEL)_%.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell ' $< > $@

# The timing model of mode $(1) at corner $(2), with its sum.
define view_model
$(VIEWS)/sums/model_$(1)_$(2): flow/views_model.tcl flow/settings.tcl flow/libraries.tcl \
  $(VIEWS)/work/$(LEVEL)_$(1)_model.sdc $(VIEWS)/$(LEVEL).spef FORCE
	$$(call view_sum,$$(FINAL_DB))

$(VIEWS)/$(LEVEL)_$(1)_$(2).lib: $(VIEWS)/sums/model_$(1)_$(2)
	$$(call view_session,views_model,VIEW_MODE=$(1) VIEW_CORNER=$(2) MODEL_SDC=$(VIEWS)/work/$(LEVEL)_$(1)_model.sdc VIEW_LIB=$$@,model_$(1)_$(2))
endef

$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_model,$(mode),$(corner)))))

# Each hand-off SDC read alone by the open timer with the views' netlist and SPEF at SS: SDC commands only, no
# machine path, every name found, every input delayed, and a worst slack. Then each timing model read alone: its
# library and cell, the LEF's pins, its corner, and the clock's arcs to every output and to every input that drives
# a cell and is not held constant in its mode.
check_views: $(VIEWS)/$(LEVEL).v $(VIEWS)/$(LEVEL).spef $(VIEWS)/$(LEVEL).lef $(VIEW_SDCS) $(VIEW_MODELS)
	@mkdir -p $(VIEWS)/logs
	@failed=0; \
	for mode in $(VIEW_MODES); do \
	  log=$(VIEWS)/logs/check_$$mode.log; \
	  CHECK_SDC=$(VIEWS)/$(LEVEL)_$$mode.sdc CHECK_NETLIST=$(VIEWS)/$(LEVEL).v CHECK_SPEF=$(VIEWS)/$(LEVEL).spef \
	    $(TIMER) scripts/check_handoff_sdc.tcl > $$log 2>&1; \
	  grep -E '^(PASS|FAIL|INFO|CHECK) ' $$log; \
	  grep -q '^CHECK PASS' $$log || { echo "FAIL check_views: $$mode (see $$log)"; failed=1; }; \
	done; \
	for mode in $(VIEW_MODES); do \
	  for corner in $(VIEW_CORNERS); do \
	    log=$(VIEWS)/logs/check_model_$${mode}_$$corner.log; \
	    CHECK_MODEL=$(VIEWS)/$(LEVEL)_$${mode}_$$corner.lib CHECK_MODE=$$mode CHECK_CORNER=$$corner \
	      CHECK_LEF=$(VIEWS)/$(LEVEL).lef CHECK_NETLIST=$(VIEWS)/$(LEVEL).v CHECK_SDC=$(VIEWS)/$(LEVEL)_$$mode.sdc \
	      $(TIMER) scripts/check_views_models.tcl > $$log 2>&1; \
	    grep -E '^(PASS|FAIL|INFO|CHECK) ' $$log; \
	    grep -q '^CHECK PASS' $$log || { echo "FAIL check_views: $${mode}_$$corner (see $$log)"; failed=1; }; \
	  done; \
	done; \
	exit $$failed
