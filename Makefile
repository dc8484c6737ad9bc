# ----------------------------------------------------------------------
# Makefile: implementation flow of the expander
# ----------------------------------------------------------------------

DESIGN    := expander
BUILD     := build/$(DESIGN)
LOGS      := $(BUILD)/logs
PLATFORM  := $(FLOW_HOME)/platforms/asap7
OPENROAD  := openroad -no_init -no_splash -exit
RTL       := $(wildcard rtl/*.sv) $(wildcard design.json)

.PHONY: all libs synth synth-trial floorplan pdn scan grid-check global-place clone place stitch
.PHONY: cts grt route eco final gds views signoff
all: views

# ======================================================================
# Run-time copies of the kit's Liberty files
# ======================================================================

LIB_GROUPS  := AO_%_211120 INVBUF_%_220122 OA_%_211120 SIMPLE_%_211120
LIB_NAMES   := $(foreach vt,LVT RVT SLVT,$(foreach corner,SS TT FF,\
                 $(foreach group,$(LIB_GROUPS),\
                   asap7sc7p5t_$(subst %,$(vt)_$(corner)_nldm,$(group)).lib)))
SEQ_NAMES   := $(foreach vt,LVT RVT SLVT,$(foreach corner,SS TT FF,\
                 asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
LIBS        := $(addprefix $(BUILD)/lib/,$(LIB_NAMES) $(SEQ_NAMES))

libs: $(LIBS)

$(BUILD)/lib/%.lib: $(PLATFORM)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	gzip -dc $< > $@

$(BUILD)/lib/%.lib: $(PLATFORM)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	cp $< $@

# ======================================================================
# Synthesis
# ======================================================================

synth: $(BUILD)/synth.v

$(BUILD)/synth.v: flow/synth.tcl flow/config.tcl flow/libraries.tcl scripts/abc_reuse.py $(RTL) | $(LIBS)
	@mkdir -p $(LOGS)
	yosys -q -l $(LOGS)/synth.log -c flow/synth.tcl

# Operator trials: make synth-trial TOP=fp_mul
synth-trial: | $(LIBS)
	@mkdir -p $(LOGS)
	SYNTH_TOP=$(TOP) yosys -q -l $(LOGS)/synth_$(TOP).log -c flow/synth.tcl

# ======================================================================
# Floorplan, power grid, scan and placement
# ======================================================================

floorplan: $(BUILD)/floorplan.odb
pdn:       $(BUILD)/pdn.odb
scan:      $(BUILD)/scan.odb
place:     $(BUILD)/place.odb

STAGE_DEPS := flow/common.tcl flow/config.tcl flow/libraries.tcl \
              constraints/expander_func.sdc constraints/expander_common.sdc

$(BUILD)/floorplan.odb: flow/floorplan.tcl $(BUILD)/synth.v $(STAGE_DEPS)
	@mkdir -p $(LOGS) $(BUILD)/reports
	$(OPENROAD) -log $(LOGS)/floorplan.log flow/floorplan.tcl

$(BUILD)/pdn.odb: flow/pdn.tcl $(BUILD)/floorplan.odb $(STAGE_DEPS)
	$(OPENROAD) -log $(LOGS)/pdn.log flow/pdn.tcl

$(BUILD)/scan.odb: flow/scan_replace.tcl $(BUILD)/pdn.odb $(STAGE_DEPS)
	$(OPENROAD) -log $(LOGS)/scan.log flow/scan_replace.tcl

# The grid's connectivity, with its negative case, beside the later stages
grid-check: $(BUILD)/reports/grid_check.txt

$(BUILD)/reports/grid_check.txt: scripts/check_grid.tcl $(BUILD)/pdn.odb flow/common.tcl flow/config.tcl
	$(OPENROAD) -log $(LOGS)/grid_check.log scripts/check_grid.tcl

global-place: $(BUILD)/global_place.odb
clone:        $(BUILD)/clone.odb

$(BUILD)/global_place.odb: flow/global_place.tcl $(BUILD)/scan.odb $(STAGE_DEPS)
	$(OPENROAD) -log $(LOGS)/global_place.log flow/global_place.tcl

# Vertex-pipeline registers over the fan-out limit get clones on the
# globally placed design, ahead of the timing repair of the placement
# stage. The clones are stitched into the chains with the other flops.
$(BUILD)/clone.odb: flow/clone.tcl $(BUILD)/global_place.odb $(STAGE_DEPS)
	$(OPENROAD) -log $(LOGS)/clone.log flow/clone.tcl

# The placement repairs the test controls' paths under the shift
# constraints too
$(BUILD)/place.odb: flow/place.tcl $(BUILD)/clone.odb $(STAGE_DEPS) constraints/expander_shift.sdc \
                    | $(BUILD)/reports/grid_check.txt
	$(OPENROAD) -log $(LOGS)/place.log flow/place.tcl

# Chains by location on the placed design, each port with its own
# buffer; the stage also writes the chain table and the netlist
stitch: $(BUILD)/stitch.odb

$(BUILD)/stitch.odb: flow/scan_stitch.tcl $(BUILD)/place.odb $(STAGE_DEPS)
	$(OPENROAD) -log $(LOGS)/stitch.log flow/scan_stitch.tcl

$(BUILD)/stitch.v $(BUILD)/reports/scan_chains.csv: $(BUILD)/stitch.odb

# ======================================================================
# Netlist simulation
# ======================================================================

.PHONY: reset-xcheck reset-xcheck-negative scan-shift scan-shift-negative

# Four-state reset check, on the final netlist too:
# make reset-xcheck RESET_NETLIST=build/expander/final.v
RESET_NETLIST ?= $(BUILD)/synth.v

reset-xcheck: $(RESET_NETLIST) | $(LIBS)
	python3 scripts/reset_xcheck.py --netlist $(RESET_NETLIST)

# Without a core reset the outputs stay unknown, which must be caught
reset-xcheck-negative: $(RESET_NETLIST) | $(LIBS)
	python3 scripts/reset_xcheck.py --netlist $(RESET_NETLIST) --negative

# Scan shift through every chain, on the final netlist once it exists
SHIFT_NETLIST ?= $(firstword $(wildcard $(BUILD)/final.v) $(BUILD)/stitch.v)
SCAN_SHIFT    := python3 scripts/scan_shift.py --netlist $(SHIFT_NETLIST) \
                 --chains $(BUILD)/reports/scan_chains.csv

scan-shift: $(SHIFT_NETLIST) $(BUILD)/reports/scan_chains.csv | $(LIBS)
	$(SCAN_SHIFT)

# A copy with chain 5 cut and two flops of chain 9 traded must fail on both
scan-shift-negative: $(SHIFT_NETLIST) $(BUILD)/reports/scan_chains.csv | $(LIBS)
	$(SCAN_SHIFT) --negative

# ======================================================================
# Clock tree, routing and finishing
# ======================================================================

cts:   $(BUILD)/cts.odb
grt:   $(BUILD)/grt.odb
route: $(BUILD)/route.odb
final: $(BUILD)/final.odb

$(BUILD)/cts.odb: flow/cts.tcl $(BUILD)/stitch.odb $(STAGE_DEPS)
	$(OPENROAD) -log $(LOGS)/cts.log flow/cts.tcl

$(BUILD)/grt.odb: flow/global_route.tcl $(BUILD)/cts.odb $(STAGE_DEPS)
	$(OPENROAD) -log $(LOGS)/grt.log flow/global_route.tcl

$(BUILD)/route.odb: flow/detail_route.tcl $(BUILD)/grt.odb $(STAGE_DEPS)
	$(OPENROAD) -log $(LOGS)/route.log flow/detail_route.tcl

# Timing repair on the extracted routed design, after which only the nets
# that the repair touched are routed again. Repair, detailed route and
# each extraction run in processes of their own (flow/eco.sh). The
# detailed route peaks above 30 GB, so the stage must not run beside a
# sign-off run on a 48 GB host.
eco: $(BUILD)/eco.odb

$(BUILD)/eco.odb: flow/eco.sh flow/eco.tcl flow/extract.tcl scripts/spef_subset.py $(BUILD)/route.odb $(STAGE_DEPS)
	bash flow/eco.sh > $(LOGS)/eco.log 2>&1 || { tail -n 40 $(LOGS)/eco.log; exit 1; }

# The final stage also writes the netlist, abstract, SDC and SPEF
FINAL_VIEWS := $(addprefix $(BUILD)/final.,def v lef sdc spef)

$(BUILD)/final.odb: flow/finish.tcl $(BUILD)/eco.odb $(STAGE_DEPS)
	$(OPENROAD) -log $(LOGS)/final.log flow/finish.tcl

$(FINAL_VIEWS): $(BUILD)/final.odb

# ======================================================================
# GDS
# ======================================================================

# The fakerams ship no layout and stream as empty cells. The technology
# file's LEF paths count from the DEF's folder.
KLAYOUT_TECH := $(BUILD)/klayout.lyt
CELL_LEFS    := $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS   := $(PLATFORM)/lef/fakeram7_128x64.lef $(PLATFORM)/lef/fakeram_256x128.lef
CELL_GDS     := $(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

gds: $(BUILD)/final.gds

$(KLAYOUT_TECH): $(PLATFORM)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $< --output $@ --reference-dir $(BUILD) \
	  --lef-files $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS)

# The final database is named too: final.def has no recipe of its own, so
# make did not stream again after the final stage was redone in run T11
$(BUILD)/final.gds: $(BUILD)/final.odb $(BUILD)/final.def $(KLAYOUT_TECH)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(DESIGN) \
	  -rd in_def=$(BUILD)/final.def -rd in_files="$(CELL_GDS)" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(KLAYOUT_TECH) -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/gds.log 2>&1 \
	  || { tail -n 20 $(LOGS)/gds.log; rm -f $@; exit 1; }

# ======================================================================
# Hand-off views
# ======================================================================

# One timing model a corner, each in its own session, from the func
# constraints without their driving cells
VIEWS       := $(BUILD)/views
VIEW_MODELS := $(foreach corner,ss tt ff,$(VIEWS)/$(DESIGN)_$(corner).lib)
VIEW_COPIES := $(addprefix $(VIEWS)/$(DESIGN).,gds lef v spef)
VIEW_SDCS   := $(foreach mode,func shift,$(VIEWS)/$(DESIGN)_$(mode).sdc)

views: $(VIEW_COPIES) $(VIEW_SDCS) $(VIEW_MODELS)

$(VIEWS)/$(DESIGN).%: $(BUILD)/final.%
	@mkdir -p $(@D)
	cp $< $@

# One stand-alone SDC a mode, generated by flow/views.tcl: port budgets
# as numbers, nothing sourced from outside the views
$(VIEWS)/$(DESIGN)_%.sdc: flow/views.tcl $(BUILD)/final.odb $(BUILD)/final.spef \
                          constraints/$(DESIGN)_%.sdc constraints/$(DESIGN)_common.sdc
	@mkdir -p $(@D)
	VIEW_MODE=$* $(OPENROAD) -log $(LOGS)/views_$*_sdc.log flow/views.tcl
	! grep -n 'source\|at_mean_arrival\|mean_clock_arrival' $@

$(VIEWS)/$(DESIGN)_model.sdc: $(VIEWS)/$(DESIGN)_func.sdc
	grep -v '^set_driving_cell' $< > $@

$(VIEWS)/$(DESIGN)_%.lib: flow/views.tcl $(BUILD)/final.odb $(BUILD)/final.spef $(VIEWS)/$(DESIGN)_model.sdc
	VIEW_CORNER=$(shell echo $* | tr a-z A-Z) \
	  $(OPENROAD) -log $(LOGS)/views_$*.log flow/views.tcl

# ======================================================================
# Checks
# ======================================================================

CHECK_FLOORPLAN := python3 scripts/check_floorplan.py --config flow/config.tcl \
                   --floorplan $(BUILD)/floorplan.def

.PHONY: check-floorplan check-floorplan-negative check-targets check-targets-negative \
        check-abstract check-abstract-negative early ci-flow

# Any later stage can be checked too: make check-floorplan STAGE=stitch
STAGE ?= place
check-floorplan: $(BUILD)/$(STAGE).odb
	$(CHECK_FLOORPLAN) --placed $(BUILD)/$(STAGE).def --stage $(STAGE)

# The same check on a copy whose first input-stream pin is moved to the
# east edge must fail on its pins
NEGATIVE := $(BUILD)/negative
check-floorplan-negative: $(BUILD)/$(STAGE).odb
	@mkdir -p $(NEGATIVE)
	awk '/^DIEAREA/ { east = $$7 } \
	     /^ *- s_axis_tdata\[0\] / { moving = 1 } \
	     moving && /PLACED|FIXED/ { match($$0, /\( -?[0-9]+ /); \
	                                x = substr($$0, RSTART + 2, RLENGTH - 3); \
	                                sub(/\( -?[0-9]+ /, "( " east - x " "); moving = 0 } \
	     { print }' $(BUILD)/$(STAGE).def > $(NEGATIVE)/$(STAGE).def
	! $(CHECK_FLOORPLAN) --placed $(NEGATIVE)/$(STAGE).def --stage $(STAGE) > $(NEGATIVE)/check.log
	grep '^FAIL pins: s_axis_tdata\[0\] on the east edge' $(NEGATIVE)/check.log

# SLVT share and vertex-register fan-out: make check-targets TARGET_STAGE=final
TARGET_STAGE ?= stitch
check-targets: $(BUILD)/$(TARGET_STAGE).odb
	python3 scripts/check_targets.py --def $(BUILD)/$(TARGET_STAGE).def

# A copy with half the logic made SLVT and one register over the limit
check-targets-negative: $(BUILD)/$(TARGET_STAGE).odb
	python3 scripts/check_targets.py --def $(BUILD)/$(TARGET_STAGE).def --negative

# The abstract view against the final DEF: the monitor's keep-out open
# below M4, and obstructed above it only where the block has shapes; its
# corridor obstructed on M5 and M7 only where the block has shapes, with
# a free track for every monitor signal
CHECK_ABSTRACT := $(PYTHON_EXE) scripts/check_abstract.py --lef $(VIEWS)/$(DESIGN).lef \
                  --def $(BUILD)/final.def --config flow/config.tcl --out $(BUILD)/abstract

check-abstract: $(VIEWS)/$(DESIGN).lef $(BUILD)/final.def
	$(CHECK_ABSTRACT)

# A copy that obstructs the whole keep-out and corridor on every layer
# must fail
check-abstract-negative: $(VIEWS)/$(DESIGN).lef $(BUILD)/final.def
	$(CHECK_ABSTRACT) --negative

early: $(BUILD)/synth.v $(BUILD)/place.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/synth.v
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/place.odb

# Flow through global placement, then supplies, constraints and macros
# of the placed database, each with a negative case, and the early
# sign-off of the placed database. The floorplan check reads the scan
# stage, because globally placed cells still overlap the keep-out until
# detailed placement; the keep-out's cells and the chains are checked on
# the final database by make signoff. The checks are independent, so CI
# runs them side by side (make -j).
.PHONY: ci-flow ci-placed-checks ci-floorplan-checks ci-early
ci-flow: grid-check ci-floorplan-checks ci-placed-checks ci-early

ci-placed-checks: $(BUILD)/global_place.odb
	$(OPENROAD) -log $(LOGS)/check_global_place.log scripts/check_global_place.tcl

ci-floorplan-checks: $(BUILD)/scan.odb
	$(MAKE) check-floorplan STAGE=scan
	$(MAKE) check-floorplan-negative STAGE=scan

ci-early: $(BUILD)/global_place.odb
	signoff run signoff/$(DESIGN).toml -j 4 --early $< --out build/signoff/ci_early

# Clones, chains, targets and the netlist simulations, each with its
# negative case
.PHONY: netlist-checks
netlist-checks: stitch
	$(MAKE) check-targets
	$(MAKE) check-targets-negative
	$(MAKE) reset-xcheck
	$(MAKE) reset-xcheck-negative
	$(MAKE) scan-shift
	$(MAKE) scan-shift-negative

# ======================================================================
# Sign-off
# ======================================================================

# The project's own checks, run after the sign-off tool on the final
# database; more targets can join the list
OWN_CHECKS    := check-floorplan check-floorplan-negative check-targets check-targets-negative \
                 check-abstract check-abstract-negative \
                 reset-xcheck reset-xcheck-negative scan-shift scan-shift-negative
SIGNOFF_JOBS  ?= 4

# Every check in both modes at SS, TT and FF, with the figures recorded
# in runs/signoff.csv, then the own checks on the final database. The own
# checks run whatever the verdict, each whatever the others give (-k), and
# any failure fails the target. The sub-make is named through a variable
# so that make -n prints these lines instead of running them.
SUB_MAKE := $(MAKE)

signoff: $(BUILD)/final.gds views
	status=0; \
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) --record > $(LOGS)/signoff.txt 2>&1 || status=1; \
	cat $(LOGS)/signoff.txt; \
	$(SUB_MAKE) -k $(OWN_CHECKS) STAGE=final TARGET_STAGE=final RESET_NETLIST=$(BUILD)/final.v || status=1; \
	exit $$status

# ======================================================================
# Workload power at SS and FF
# ======================================================================

# The sign-off power check runs at TT. These runs repeat it at the other
# two corners for the integration notes, each in its own folder.
.PHONY: power-corners
POWER_CORNERS := ss ff

power-corners: $(BUILD)/final.gds
	status=0; \
	for corner in $(POWER_CORNERS); do \
	  signoff run signoff/$(DESIGN)_power_$$corner.toml --only power \
	    --out build/signoff/power_$$corner || status=1; \
	done; \
	exit $$status
