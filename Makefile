LEVEL   ?= vpu_lane
THREADS ?= 8
PYTHON  ?= python3

include flow/settings.mk

B          := build/flow/$(LEVEL)
LANE_B     := build/flow/vpu_lane
# RTL_REV builds from a committed revision of the RTL instead of the work tree
RTL_REV     ?=
RTL_ROOT    := $(if $(RTL_REV),$(B)/rtl_$(RTL_REV),.)
ifneq ($(RTL_REV),)
$(shell mkdir -p $(RTL_ROOT) && git archive $(RTL_REV) rtl designs design.json | tar -x -C $(RTL_ROOT))
endif
DESIGN_JSON := $(RTL_ROOT)/$(if $(filter vpu_top,$(LEVEL)),design.json,designs/$(LEVEL).json)
RTL_FILES   ?= $(addprefix $(RTL_ROOT)/,$(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))"))
STAMP      := $(PYTHON) flow/stamp.py
OPENROAD   := openroad -no_init -threads $(THREADS) -exit
OPENROAD_PY := openroad -python -threads $(THREADS) -exit

ifeq ($(LEVEL),vpu_top)
SYNTH_BLACKBOXES := vpu_lane
# The top is linked and placed against views of the placed lane, so that it is placed while the
# lane is routed, and its tree and global-route repair wait for the routed lane's views and
# latency. Sign-off and flat timing read the same views. The abstract is one file throughout.
EARLY_B    := $(LANE_B)/early
LEVEL_LEFS := $(EARLY_B)/vpu_lane.lef
PLACE_LIBS := $(addprefix $(EARLY_B)/vpu_lane_,slow.lib fast.lib typical.lib)
LEVEL_LIBS := $(addprefix $(LANE_B)/vpu_lane_,slow.lib fast.lib typical.lib)
LANE_LATENCY := $(LANE_B)/clock_latency.txt
else
SYNTH_BLACKBOXES :=
LEVEL_LEFS :=
PLACE_LIBS :=
LEVEL_LIBS :=
LANE_LATENCY :=
endif

export LEVEL THREADS FLOW_HOME PLATFORM_DIR B LANE_B
export SLOW_LIBS FAST_LIBS TYP_LIBS MACRO_LIBS TECH_LEF CELL_LEFS MACRO_LEFS LEVEL_LEFS LEVEL_LIBS
export PLACE_DENSITY PLACE_DONT_USE

# Global route and the IR estimate start from placement until the tree is built
GROUTE_FROM ?= 3_place
IR_FROM     ?= 3_place
# Each lane instance draws at the top what its own IR run measured
LANE_MW     ?= $(shell awk '/^Total power/ {printf "%.1f", $$4 * 1000; exit}' $(LANE_B)/ir.log 2>/dev/null)

.PHONY: synth netlist scan floorplan pdn place cts groute ir route eco finish views pins check-floorplan ci-place clean-level FORCE
.DELETE_ON_ERROR:

synth:     $(B)/1_synth.odb
netlist:   $(B)/1_synth.v
scan:      $(B)/2_1_scan.odb
floorplan: $(B)/2_2_floorplan.odb
pdn:       $(B)/2_3_pdn.odb
place:     $(B)/3_place.odb
cts:       $(B)/4_cts.odb
groute:    $(B)/5_1_groute.odb
ir:        $(B)/ir_VDD.csv
route:     $(B)/5_route.odb
eco:       $(B)/5_3_eco.odb
finish:    $(B)/6_final.gds
views:     $(LANE_B)/vpu_lane.lef

$(B):
	mkdir -p $@

# Each stage reruns when the hash of its inputs changes, never on a date alone.

# SYNTHESIS
$(B)/synth.hash: FORCE | $(B)
	@$(STAMP) $@ $(RTL_FILES) flow/synth.tcl flow/settings.mk \
	  -- LEVEL=$(LEVEL) OPQ_DEPTH=$(OPQ_DEPTH) VT_LIST="$(VT_LIST)" BLACKBOXES="$(SYNTH_BLACKBOXES)"

$(B)/1_synth.v: $(B)/synth.hash
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL files"; exit 1; }
	OUT_DIR=$(B) RTL_FILES="$(abspath $(RTL_FILES))" OPQ_DEPTH="$(OPQ_DEPTH)" \
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" DFF_LIB=$(DFF_LIB) \
	SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES)" ABC_DRIVER=$(ABC_DRIVER) ABC_LOAD_FF=$(ABC_LOAD_FF) \
	CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) CLOCKGATE_MIN=$(CLOCKGATE_MIN) TMPDIR=/tmp \
	  yosys -q -l $(B)/1_synth_yosys.log -c flow/synth.tcl

$(B)/link.hash: $(B)/1_synth.v $(LEVEL_LEFS) FORCE
	@$(STAMP) $@ $< flow/synth_odb.tcl flow/cell_report.py $(LEVEL_LEFS)

$(B)/1_synth.odb: $(B)/link.hash
	STAGE=flow/synth_odb.tcl $(OPENROAD) -log $(B)/1_synth.log flow/run.tcl
	$(OPENROAD_PY) flow/cell_report.py $@ | tee $(B)/1_synth_cells.txt

# SCAN FLOP SWAP
$(B)/scan.hash: $(B)/1_synth.odb FORCE
	@$(STAMP) $@ $< flow/scan_swap.py

$(B)/2_1_scan.odb: $(B)/scan.hash
	$(OPENROAD_PY) -log $(B)/2_1_scan.log flow/scan_swap.py $(B)/1_synth.odb $@
	$(OPENROAD_PY) flow/cell_report.py $@ | tee $(B)/2_1_scan_cells.txt

# FLOORPLAN
# The lane outline is frozen at the one computed for 53% from the netlist whose forward network
# carries only X0-X3 and the load rows (37,707 cells, 52.2% after snapping to the row and
# track steps). The first freeze, 112.32 x 144.72 um, did not route (runs/lane_congestion.rst).
LANE_OUTLINE ?= 110.592 144.72

$(B)/floorplan.hash: $(B)/2_1_scan.odb FORCE
	@$(STAMP) $@ $< flow/floorplan_$(LEVEL).py flow/pins_$(LEVEL).txt flow/plan.py $(LEVEL_LEFS) \
	  -- LANE_OUTLINE="$(LANE_OUTLINE)"

$(B)/2_2_floorplan.odb: $(B)/floorplan.hash
	LANE_OUTLINE="$(LANE_OUTLINE)" \
	  $(OPENROAD_PY) -log $(B)/2_2_floorplan.log flow/floorplan_$(LEVEL).py $(B)/2_1_scan.odb $@

# POWER GRID
$(B)/pdn.hash: $(B)/2_2_floorplan.odb FORCE
	@$(STAMP) $@ $< flow/pdn_$(LEVEL).py flow/pdn_$(LEVEL).tcl flow/plan.py

$(B)/2_3_pdn.odb: $(B)/pdn.hash
	$(OPENROAD_PY) -log $(B)/2_3_pdn.log flow/pdn_$(LEVEL).py $(B)/2_2_floorplan.odb $@

# PLACEMENT
# Global placement, then chains stitched by location (and the lane's clock tap and power pins set),
# then repair and legalization.
TIMING_INPUTS := flow/run.tcl flow/load.tcl flow/strict.tcl flow/read_constraints.tcl constraints/$(LEVEL)_func.sdc \
  flow/settings.mk $(LEVEL_LIBS)
PLACE_INPUTS  := $(filter-out $(LEVEL_LIBS),$(TIMING_INPUTS)) $(PLACE_LIBS)

$(B)/gplace.hash: $(B)/2_3_pdn.odb FORCE
	@$(STAMP) $@ $< flow/place_global.tcl $(PLACE_INPUTS) -- PLACE_DENSITY=$(PLACE_DENSITY) PLACE_TIMING=$(PLACE_TIMING)

$(B)/3_1_gplace.odb: $(B)/gplace.hash
	DB_IN=$(B)/2_3_pdn.odb DB_OUT=$@ PLACE_TIMING=$(PLACE_TIMING) LEVEL_LIBS="$(PLACE_LIBS)" \
	  STAGE=flow/place_global.tcl $(OPENROAD) -log $(B)/3_1_gplace.log flow/run.tcl

SUPPLY_PINS := $(if $(filter vpu_lane,$(LEVEL)),flow/landing_pins.py,flow/bump_pins.py)

$(B)/stitch.hash: $(B)/3_1_gplace.odb FORCE
	@$(STAMP) $@ $< flow/scan_stitch.py $(SUPPLY_PINS) flow/plan.py

# Supply pins (the lane's landing sites, the top's bump feeds) are made here, so that a change
# of the top's mesh or bumps moves no placed cell.
$(B)/3_2_stitch.odb: $(B)/stitch.hash
	$(OPENROAD_PY) -log $(B)/3_2_stitch.log flow/scan_stitch.py $(B)/3_1_gplace.odb $@
	$(OPENROAD_PY) -log $(B)/3_2_pins.log $(SUPPLY_PINS) $@ $@

$(B)/detail.hash: $(B)/3_2_stitch.odb FORCE
	@$(STAMP) $@ $< flow/place_detail.tcl flow/port_buffers.tcl $(PLACE_INPUTS)

$(B)/3_place.odb: $(B)/detail.hash
	DB_IN=$(B)/3_2_stitch.odb DB_OUT=$@ LEVEL_LIBS="$(PLACE_LIBS)" STAGE=flow/place_detail.tcl $(OPENROAD) -log $(B)/3_3_place.log flow/run.tcl

# CLOCK TREE
# The top's H-tree to the lane taps is scripted; the tree builder makes the rest.
CTS_FROM := $(if $(filter vpu_top,$(LEVEL)),4_1_htree,3_place)

$(B)/cts.hash: $(B)/3_place.odb $(LEVEL_LIBS) $(LANE_LATENCY) FORCE
	@$(STAMP) $@ $< flow/cts.tcl flow/eco_rules.tcl flow/htree.py $(TIMING_INPUTS) $(LANE_LATENCY)

$(B)/4_cts.odb: $(B)/cts.hash
	$(if $(filter vpu_top,$(LEVEL)),$(OPENROAD_PY) -log $(B)/4_1_htree.log flow/htree.py $(B)/3_place.odb $(B)/4_1_htree.odb)
	DB_IN=$(B)/$(CTS_FROM).odb DB_OUT=$@ LANE_LATENCY=$(LANE_LATENCY) STAGE=flow/cts.tcl $(OPENROAD) -log $(B)/4_cts.log flow/run.tcl

# GLOBAL ROUTE
$(B)/groute.hash: $(B)/$(GROUTE_FROM).odb $(LEVEL_LIBS) FORCE
	@$(STAMP) $@ $< flow/global_route.tcl flow/spine_congestion.py $(TIMING_INPUTS)

$(B)/5_1_groute.odb: $(B)/groute.hash
	DB_IN=$(B)/$(GROUTE_FROM).odb DB_OUT=$@ STAGE=flow/global_route.tcl $(OPENROAD) -log $(B)/5_1_groute.log flow/run.tcl
	$(if $(filter vpu_top,$(LEVEL)),$(OPENROAD_PY) flow/spine_congestion.py $@ $(B)/5_1_route.guide \
	  $(B)/5_1_groute.log | tee $(B)/5_1_spine_congestion.txt)

# STATIC IR DROP
$(B)/ir.hash: $(B)/$(IR_FROM).odb $(if $(filter vpu_top,$(LEVEL)),$(LANE_B)/ir_VDD.csv) FORCE
	@$(STAMP) $@ $< flow/ir.tcl flow/run.tcl constraints/$(LEVEL)_func.sdc -- LANE_MW=$(LANE_MW)

$(B)/ir_VDD.csv: $(B)/ir.hash
	DB_IN=$(B)/$(IR_FROM).odb LANE_MW=$(or $(LANE_MW),0) STAGE=flow/ir.tcl $(OPENROAD) -log $(B)/ir.log flow/run.tcl

# GLOBAL ROUTE AND REPAIR OF THE BUILT TREE
# The top is repaired on the router's wires as well, by its own script around the shared one.
GRT_STAGE := flow/route_global$(if $(filter vpu_top,$(LEVEL)),_top).tcl
# The top's repairs also time the shift-mode paths that func leaves out.
SHIFT_PATHS := $(if $(filter vpu_top,$(LEVEL)),flow/shift_paths_top.tcl)

$(B)/grt.hash: $(B)/4_cts.odb FORCE
	@$(STAMP) $@ $< flow/route_global.tcl flow/eco_rules.tcl $(filter-out flow/route_global.tcl,$(GRT_STAGE)) $(SHIFT_PATHS) $(TIMING_INPUTS)

$(B)/5_1_grt.odb: $(B)/grt.hash
	DB_IN=$(B)/4_cts.odb DB_OUT=$@ STAGE=$(GRT_STAGE) $(OPENROAD) -log $(B)/5_1_grt.log flow/run.tcl

# DETAILED ROUTE
# Both levels route to the router's own end (64 passes at most): the lane once its global route
# was clean at an adjustment of 0.30, the top once its via stacks kept to M6's width rules and
# its global route was repaired. The ECO stage then routes only the nets it changes.
DROUTE_END_ITER ?= 64

$(B)/route.hash: $(B)/5_1_grt.odb FORCE
	@$(STAMP) $@ $< $(B)/5_1_grt.guide flow/route.tcl flow/htree_guides.tcl $(TIMING_INPUTS) \
	  -- DROUTE_END_ITER=$(DROUTE_END_ITER)

$(B)/5_route.odb: $(B)/route.hash
	DB_IN=$(B)/5_1_grt.odb DB_OUT=$@ DROUTE_END_ITER=$(DROUTE_END_ITER) STAGE=flow/route.tcl $(OPENROAD) -log $(B)/5_route.log flow/run.tcl

# ECO ON THE ROUTED LEVEL
# A scripted ECO on the routed database (flow/eco.tcl): port buffers by sign-off's rule, clock
# sinks moved off branch nets, slew, setup and hold repaired on extracted wires; then only the
# changed nets routed again (flow/eco_route.tcl). The top takes the routed lane's timing views
# here, and checks that the lane's abstract is still the one it was built with. The route step
# does not converge with this OpenROAD: on the lane its first pass ended with 1.68 million
# violations and 3,905 nets broken where the kept wires are, and the router then crashed
# (runs/lane_eco.rst). Until it does, each level finishes from its detailed route
# (FINISH_FROM), and `make eco` stands apart from the chain.
FINISH_FROM ?= 5_route
ECO_DROUTE_END_ITER ?= 64
ROUTED_LANE_LIBS := $(LANE_B)/vpu_lane_slow.lib $(LANE_B)/vpu_lane_fast.lib
ECO_LEVEL_INPUTS := $(if $(filter vpu_top,$(LEVEL)),$(LANE_B)/vpu_lane.lef $(EARLY_B)/vpu_lane.lef $(ROUTED_LANE_LIBS))

$(B)/eco.hash: $(B)/5_route.odb $(ECO_LEVEL_INPUTS) FORCE
	@$(STAMP) $@ $< flow/eco.tcl flow/eco_rules.tcl flow/port_buffers.tcl $(SHIFT_PATHS) $(ECO_LEVEL_INPUTS) $(filter-out $(LEVEL_LIBS),$(TIMING_INPUTS))

$(B)/5_3_eco_placed.odb: $(B)/eco.hash
	DB_IN=$(B)/5_route.odb DB_OUT=$@ LEVEL_LIBS="$(if $(filter vpu_top,$(LEVEL)),$(ROUTED_LANE_LIBS))" \
	  LANE_LEF=$(LANE_B)/vpu_lane.lef BUILT_LEF=$(EARLY_B)/vpu_lane.lef \
	  STAGE=flow/eco.tcl $(OPENROAD) -log $(B)/5_3_eco.log flow/run.tcl

# The changed nets are routed in a step of its own, from the repaired database.
$(B)/eco_route.hash: $(B)/5_3_eco_placed.odb FORCE
	@$(STAMP) $@ $< flow/eco_route.tcl $(SHIFT_PATHS) $(ECO_LEVEL_INPUTS) $(filter-out $(LEVEL_LIBS),$(TIMING_INPUTS)) \
	  -- ECO_DROUTE_END_ITER=$(ECO_DROUTE_END_ITER)

$(B)/5_3_eco.odb: $(B)/eco_route.hash
	DB_IN=$(B)/5_3_eco_placed.odb DB_OUT=$@ LEVEL_LIBS="$(if $(filter vpu_top,$(LEVEL)),$(ROUTED_LANE_LIBS))" \
	  DROUTE_END_ITER=$(ECO_DROUTE_END_ITER) \
	  STAGE=flow/eco_route.tcl $(OPENROAD) -log $(B)/5_3_eco_route.log flow/run.tcl

# GDS
# The SRAM views have no layout, so their cells stay empty in the stream.
GDS_FILES := $(foreach t,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(t)_220121a.gds) \
  $(if $(filter vpu_top,$(LEVEL)),$(LANE_B)/6_final.gds)

$(B)/finish.hash: $(B)/$(FINISH_FROM).odb FORCE
	@$(STAMP) $@ $< flow/finish.tcl flow/via_pads.tcl $(GDS_FILES)

$(B)/6_final.gds: $(B)/finish.hash
	DB_IN=$(B)/$(FINISH_FROM).odb STAGE=flow/finish.tcl $(OPENROAD) -log $(B)/6_final.log flow/run.tcl
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(B)/klayout.lyt --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(LEVEL_LEFS) \
	  --reference-dir $(B)
	GDS_ALLOW_EMPTY="fakeram_256x128|fakeregfile_32x46" klayout -zz -rd design_name=$(LEVEL) \
	  -rd in_def=$(B)/6_final.def -rd in_files="$(GDS_FILES)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(B)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py \
	  > $(B)/6_final_gds.log 2>&1 || { tail $(B)/6_final_gds.log; exit 1; }

$(B)/6_final.odb $(B)/6_final.spef $(B)/6_final.v: $(B)/6_final.gds ;

# H-TREE DELAY, ESTIMATE AGAINST ROUTE (LEVEL=vpu_top)
# The tree stage's estimate of the H-tree, the spine's root and registers beside the routed
# figures (flow/htree_estimate.tcl, runs/tap_estimate.rst). HTREE_FROM names another build's
# folder; HTREE_AS_CLOCK=1 types the H-tree's nets as clock nets before the estimate.
HTREE_FROM ?= $(B)
HTREE_AS_CLOCK ?= 0
.PHONY: htree-estimate
htree-estimate:
	DB_IN=$(HTREE_FROM)/4_cts.odb HTREE_NETS=$(HTREE_FROM)/htree_nets.txt HTREE_AS_CLOCK=$(HTREE_AS_CLOCK) \
	  STAGE=flow/htree_estimate.tcl \
	  $(OPENROAD) -log $(HTREE_FROM)/htree_estimate_cts.log flow/run.tcl > /dev/null
	DB_IN=$(HTREE_FROM)/6_final.odb SPEF=$(HTREE_FROM)/6_final.spef HTREE_NETS=$(HTREE_FROM)/htree_nets.txt \
	  STAGE=flow/htree_estimate.tcl $(OPENROAD) -log $(HTREE_FROM)/htree_estimate_routed.log flow/run.tcl > /dev/null
	grep -h "^htree_estimate: .*root " $(HTREE_FROM)/htree_estimate_cts.log $(HTREE_FROM)/htree_estimate_routed.log

# LANE VIEWS FOR THE TOP
# The timing views follow the lane's stage. The abstract does not: it is the lane's outline on
# M1 to M5 with a window at each pin (flow/lane_abstract.py), the same file from placement to
# hand-off, since the pins are final once placement has set the clock tap and landing sites.
LANE_VIEW_STAGE ?= 6_final

$(LANE_B)/views.hash: $(LANE_B)/$(LANE_VIEW_STAGE).odb FORCE
	@$(STAMP) $@ $< flow/views.tcl flow/lane_abstract.py flow/run.tcl constraints/vpu_lane_func.sdc \
	  $(if $(filter 6_final,$(LANE_VIEW_STAGE)),$(LANE_B)/6_final.spef)

$(LANE_B)/vpu_lane.lef: $(LANE_B)/views.hash
	for corner in slow fast typical; do \
	  LEVEL=vpu_lane B=$(LANE_B) DB_IN=$(LANE_B)/$(LANE_VIEW_STAGE).odb VIEW_CORNER=$$corner \
	    STAGE=flow/views.tcl $(OPENROAD) -log $(LANE_B)/views_$$corner.log flow/run.tcl || exit 1; \
	done
	$(OPENROAD_PY) flow/lane_abstract.py $(LANE_B)/$(LANE_VIEW_STAGE).odb $@

$(LANE_B)/vpu_lane_slow.lib $(LANE_B)/vpu_lane_fast.lib $(LANE_B)/vpu_lane_typical.lib: $(LANE_B)/vpu_lane.lef

ifneq ($(LEVEL),vpu_lane)
# Views of the placed lane, for the top's placement
$(EARLY_B)/views.hash: $(LANE_B)/3_place.odb FORCE
	@mkdir -p $(EARLY_B)
	@$(STAMP) $@ $< flow/views.tcl flow/lane_abstract.py flow/run.tcl constraints/vpu_lane_func.sdc

$(EARLY_B)/vpu_lane.lef: $(EARLY_B)/views.hash
	for corner in slow fast typical; do \
	  LEVEL=vpu_lane B=$(EARLY_B) DB_IN=$(LANE_B)/3_place.odb VIEW_CORNER=$$corner \
	    STAGE=flow/views.tcl $(OPENROAD) -log $(EARLY_B)/views_$$corner.log flow/run.tcl || exit 1; \
	done
	$(OPENROAD_PY) flow/lane_abstract.py $(LANE_B)/3_place.odb $@

$(PLACE_LIBS): $(EARLY_B)/vpu_lane.lef

# The routed lane's mean register arrival at the slow corner, written with its views
$(LANE_B)/clock_latency.txt: $(LANE_B)/vpu_lane.lef ;

$(LANE_B)/3_place.odb: FORCE
	$(MAKE) LEVEL=vpu_lane place

$(LANE_B)/6_final.odb: FORCE
	$(MAKE) LEVEL=vpu_lane finish

$(LANE_B)/ir_VDD.csv: FORCE
	$(MAKE) LEVEL=vpu_lane ir
endif

# PIN ORDERS
pins: $(B)/1_synth.odb
	$(PYTHON) flow/pin_order.py $(LEVEL) $(B)/1_synth_ports.txt flow/pins_$(LEVEL).txt

# CHECKS
check-floorplan: $(B)/3_place.odb
	$(OPENROAD_PY) scripts/check_floorplan.py $(B)/3_place.odb

clean-level:
	rm -rf $(B)

# The check must fail on a lane that breaks the floorplan
check-floorplan-bad: $(B)/3_place.odb
	$(OPENROAD_PY) tests/cases/floorplan_bad.py $(B)/3_place.odb $(B)/bad_floorplan.odb
	@if $(OPENROAD_PY) scripts/check_floorplan.py $(B)/bad_floorplan.odb $(B)/2_1_scan.odb; then \
	  echo "check_floorplan passed a bad lane"; exit 1; \
	else echo "check_floorplan failed the bad lane, as it must"; fi

# CI: the lane through global placement and legalization. The flow itself stops on an SDC name that
# matches nothing, an unconstrained endpoint, an illegal placement or an open supply net.
# Placement there is the flow's own, timing-driven: a placement without timing once left a repair
# buffer that legalization could not place (DPL-0036), so CI would judge another layout.
CI_B := build/flow/ci/vpu_lane

ci-place:
	$(MAKE) LEVEL=vpu_lane B=$(CI_B) place
	$(MAKE) LEVEL=vpu_lane B=$(CI_B) check-floorplan
	$(MAKE) LEVEL=vpu_lane B=$(CI_B) check-floorplan-bad

# CONTINUOUS INTEGRATION
# The bench, mutants and (since RTL freeze) coverage with the design description at both levels,
# the lane through placement with its floorplan check, the early constraint check on the placed
# lane and on the top's netlist, and the own checks that each must fail its bad input.
CI_OUT := build/ci
TOP_B  := build/flow/vpu_top

.PHONY: ci ci-function-top ci-function-lane ci-early-lane ci-early-top ci-own

ci:
	$(MAKE) -j 5 ci-function-top ci-function-lane ci-early-lane ci-early-top ci-own

ci-function-top:
	signoff run signoff/vpu_top.toml --only lock,design,bench,mutants,coverage -j 4 --out $(CI_OUT)/vpu_top_function

ci-function-lane:
	signoff run signoff/vpu_lane.toml --only lock,design,bench,mutants,coverage -j 4 --out $(CI_OUT)/vpu_lane_function

ci-early-lane: ci-place
	signoff run signoff/vpu_lane.toml --early $(CI_B)/3_place.odb -j 4 --out $(CI_OUT)/vpu_lane_early

ci-early-top:
	$(MAKE) LEVEL=vpu_top netlist
	signoff run signoff/vpu_top.toml --early $(TOP_B)/1_synth.v -j 4 --out $(CI_OUT)/vpu_top_early

ci-own:
	scripts/sim_fourstate.sh
	scripts/check_bad_cases.sh

# PICTURES
# The routed level is drawn from its GDS, metal layers only. The top's M8 and M9 mesh would hide
# its signal wiring, so it is left out there.
.PHONY: picture-routed
picture-routed: $(B)/6_final.gds
	klayout -zz -r flow/picture_gds.py -rd gds=$(B)/6_final.gds -rd png=$(B)/routed.png -rd width=480 \
	  $(if $(filter vpu_top,$(LEVEL)),-rd layers="19 20 30 40 50 60 70")


# A small PNG of the placed level for runs/; the top is drawn with each lane's own placement.
.PHONY: picture
picture: $(B)/3_place.odb
	$(OPENROAD_PY) flow/picture_boxes.py $(B)/3_place.odb $(B)/picture_boxes.txt $(if $(filter vpu_top,$(LEVEL)),$(LANE_B)/3_place.odb)
	klayout -zz -r flow/picture.py -rd boxes=$(B)/picture_boxes.txt -rd png=$(B)/place.png -rd width=480

# SIGN-OFF
# Every level from its RTL to GDS, the sign-off command on each, then the project's own scripts.
# A failing step does not stop the rest, and the target fails at the end if any step failed.
SIGNOFF_OUT := build/signoff
OWN_OUT     := build/checks/own
SIGNOFF_THREADS ?= 8
# --record writes the run's figures to runs/signoff.csv
SIGNOFF_ARGS    ?=

.PHONY: signoff signoff-lane signoff-top signoff-own

signoff:
	@failed=0; \
	for step in signoff-lane signoff-top signoff-own; do \
	  $(MAKE) $$step || { echo "make signoff: $$step failed"; failed=1; }; \
	done; \
	exit $$failed

signoff-lane:
	$(MAKE) LEVEL=vpu_lane THREADS=$(SIGNOFF_THREADS) finish views
	signoff run signoff/vpu_lane.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS)

signoff-top:
	$(MAKE) LEVEL=vpu_top THREADS=$(SIGNOFF_THREADS) finish
	signoff run signoff/vpu_top.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS)

signoff-own:
	@mkdir -p $(OWN_OUT)
	@failed=0; \
	for corner in slow fast; do \
	  extracted=$$(case $$corner in slow) echo SS;; fast) echo FF;; esac); \
	  CORNER=$$corner SDC=constraints/vpu_top_func.sdc \
	  TOP_NETLIST=$(SIGNOFF_OUT)/vpu_top/layout/final.v LANE_NETLIST=$(SIGNOFF_OUT)/vpu_lane/layout/final.v \
	  TOP_SPEF=$(SIGNOFF_OUT)/vpu_top/parasitics/$$extracted.spef LANE_SPEF=$(SIGNOFF_OUT)/vpu_lane/parasitics/$$extracted.spef \
	    sta -no_init -no_splash -exit -threads $(SIGNOFF_THREADS) scripts/flat_sta.tcl > $(OWN_OUT)/flat_sta_$$corner.log 2>&1 \
	    || { echo "flat_sta $$corner failed"; failed=1; }; \
	  CLOCK_DB=$(LANE_B)/6_final.odb CORNER=$$corner SPEF=$(SIGNOFF_OUT)/vpu_lane/parasitics/$$extracted.spef \
	  LATENCY_OUT=build/checks/clock/vpu_lane_$${corner}_latency.txt \
	    openroad -no_init -exit -threads $(SIGNOFF_THREADS) scripts/clock_tree_report.tcl > $(OWN_OUT)/clock_lane_$$corner.log 2>&1 \
	    || { echo "clock_tree_report lane $$corner failed"; failed=1; }; \
	  CLOCK_DB=$(TOP_B)/6_final.odb CORNER=$$corner SPEF=$(SIGNOFF_OUT)/vpu_top/parasitics/$$extracted.spef \
	  LANE_LIBS=$(LANE_B)/vpu_lane_$$corner.lib \
	    openroad -no_init -exit -threads $(SIGNOFF_THREADS) scripts/clock_tree_report.tcl > $(OWN_OUT)/clock_top_$$corner.log 2>&1 \
	    || { echo "clock_tree_report top $$corner failed"; failed=1; }; \
	done; \
	$(OPENROAD_PY) scripts/cell_shares.py $(LANE_B)/6_final.odb > $(OWN_OUT)/cell_shares_lane.log 2>&1 \
	  || { echo "cell_shares lane failed"; failed=1; }; \
	$(OPENROAD_PY) scripts/cell_shares.py $(TOP_B)/6_final.odb --partition $(LANE_B)/6_final.odb \
	  > $(OWN_OUT)/cell_shares_flat.log 2>&1 || { echo "cell_shares flat failed"; failed=1; }; \
	OUT=$(OWN_OUT)/scan_lane scripts/scan_shift_sim.sh vpu_lane $(LANE_B)/6_final.v > $(OWN_OUT)/scan_lane.log 2>&1 \
	  || { echo "scan_shift_sim lane failed"; failed=1; }; \
	OUT=$(OWN_OUT)/scan_top scripts/scan_shift_sim.sh vpu_top $(TOP_B)/6_final.v $(LANE_B)/6_final.v > $(OWN_OUT)/scan_top.log 2>&1 \
	  || { echo "scan_shift_sim top failed"; failed=1; }; \
	scripts/sim_fourstate.sh > $(OWN_OUT)/fourstate.log 2>&1 || { echo "sim_fourstate failed"; failed=1; }; \
	grep -h "FIGURE\|PASS\|FAIL" $(OWN_OUT)/*.log; \
	exit $$failed

# The platform's deck over the whole die (scripts/drc_full.py), apart from `make signoff`: it has
# not finished on the lane, and the top was not reached. On the lane the deck, unchanged and
# hierarchical, held at its latch-up rule ACTIVE.LUP.1 (every device sized by 30 um and merged)
# for over 75 minutes, and a tiled flat run of it took 188 s on one of its 300 or so statements.
# Sign-off's drc runs the same deck on its own draw of 10 um windows.
.PHONY: drc-full
drc-full:
	@mkdir -p $(OWN_OUT)
	@failed=0; \
	for level in vpu_lane vpu_top; do \
	  $(PYTHON) scripts/drc_full.py build/flow/$$level/6_final.gds $(OWN_OUT)/drc_$$level > $(OWN_OUT)/drc_full_$$level.log 2>&1 \
	    || { echo "drc_full $$level failed"; failed=1; }; \
	done; \
	grep -h "FIGURE\|PASS\|FAIL" $(OWN_OUT)/drc_full_*.log; \
	exit $$failed

include flow/handoff.mk
