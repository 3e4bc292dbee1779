SHELL = /bin/bash
FLOW_HOME ?= /opt/orfs/flow
PLATFORM = ihp-sg13g2
DESIGN = tarbes_evb
# The layout runs eight threads on the first eight CPUs that make may use
# (scripts/cores.py); the thread count is fixed, since results depend on it
CORES = python3 $(CURDIR)/scripts/cores.py
FLOW_CORES := $(shell $(CORES) flow)
NUM_CORES = 8

BUILD ?= build/$(DESIGN)
WORK_HOME = $(CURDIR)/$(BUILD)
RESULTS = $(BUILD)/results/$(PLATFORM)/$(DESIGN)/base
LOGS = $(BUILD)/logs/$(PLATFORM)/$(DESIGN)/base
REPORTS = $(BUILD)/reports/$(PLATFORM)/$(DESIGN)/base
FLOORPLAN_DIR = $(BUILD)/floorplan
STAMPS = $(BUILD)/stamps

# RTL
# The design's file list comes from design.json once it exists.
RTL_FILES ?= $(or $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null), \
                 $(wildcard rtl/evb_pkg.sv) $(filter-out rtl/evb_pkg.sv,$(sort $(wildcard rtl/*.sv))))

ORFS = taskset -c $(FLOW_CORES) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) NUM_CORES=$(NUM_CORES) \
       FLOORPLAN_DIR=$(CURDIR)/$(FLOORPLAN_DIR) RTL_FILES="$(abspath $(RTL_FILES))"
OPENROAD = taskset -c $(FLOW_CORES) openroad -threads $(NUM_CORES)

.PHONY: synth floorplan place route final ci-flow clean-flow FORCE
FORCE:

# CONTENT STAMPS
# A stamp is rewritten only when the hash of its inputs changes, so a stage reruns
# on a change of content and never on a date alone. A stamp that hashes an
# earlier stamp waits for it, or a clean build hashes a missing file once and
# reruns the stage on the next call.
define content_stamp
$(STAMPS)/$(1).sha: FORCE $(filter $(STAMPS)/%,$(2))
	@mkdir -p $(STAMPS)
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

# Each stage hashes its own section of flow/config.mk (from its heading to the
# next), so a later stage's setting never reruns an earlier stage.
config_section = $(shell awk '/^\# $(1)$$/{on=1} /^\# $(2)$$/{on=0} on' flow/config.mk | sha256sum)

$(eval $(call content_stamp,synth,$(RTL_FILES),$(RTL_FILES) $(call config_section,DESIGN,FLOORPLAN)))
$(eval $(call content_stamp,constraints,$(STAMPS)/synth.sha flow/constraints/tarbes_evb.sdc,))
$(eval $(call content_stamp,floorplan,$(STAMPS)/constraints.sha flow/floorplan.py flow/tapcell.tcl flow/pdn.tcl \
        flow/make_tracks.tcl flow/fastroute.tcl flow/hooks/floorplan_pre.tcl flow/hooks/floorplan_post.tcl \
        flow/hooks/scan_replace.tcl flow/hooks/regions.tcl,$(call config_section,FLOORPLAN,PLACEMENT)))
$(eval $(call content_stamp,place,$(STAMPS)/floorplan.sha flow/hooks/global_place_pre.tcl \
        flow/hooks/global_place_post.tcl flow/hooks/scan_stitch.tcl flow/hooks/sram_outputs.tcl \
        flow/hooks/resize_pre.tcl flow/hooks/resize_post.tcl flow/hooks/rebuffer_chains.tcl \
        scripts/flow_report.tcl,$(call config_section,PLACEMENT,CLOCK TREE)))
$(eval $(call content_stamp,cts,$(STAMPS)/place.sha flow/hooks/detail_place_pre.tcl flow/hooks/cts_pre.tcl \
        flow/hooks/cts_post.tcl flow/hooks/sram_clocks.tcl flow/hooks/leaf_split.tcl flow/hooks/port_clocks.tcl scripts/clock_leaves.tcl,$(call config_section,CLOCK TREE,ROUTING)))
$(eval $(call content_stamp,grt,$(STAMPS)/cts.sha flow/hooks/global_route_pre.tcl flow/hooks/rebuffer_chains.tcl,$(call config_section,ROUTING,ROUTE REPAIR)))
$(eval $(call content_stamp,route,$(STAMPS)/grt.sha,))
$(eval $(call content_stamp,repair,$(STAMPS)/route.sha flow/route_extract.tcl flow/route_repair.tcl,$(call config_section,ROUTE REPAIR,FINISH)))
$(eval $(call content_stamp,diodes,$(STAMPS)/repair.sha flow/route_diodes.tcl flow/sram_diodes.tcl scripts/antenna_near.py,))
$(eval $(call content_stamp,final,$(STAMPS)/diodes.sha,$(call config_section,FINISH,END)))

# SYNTHESIS
# The netlist depends on the RTL and the settings. A change of the SDC alone only
# reloads the netlist with it.
synth: $(RESULTS)/1_synth.odb

$(RESULTS)/1_2_yosys.v: $(STAMPS)/synth.sha
	$(ORFS) do-yosys-canonicalize do-yosys
	python3 scripts/check_clock_gates.py --rtl $(RTL_FILES) --netlist $@

$(RESULTS)/1_synth.odb: $(STAMPS)/constraints.sha $(RESULTS)/1_2_yosys.v
	cp flow/constraints/tarbes_evb.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

# FLOORPLAN
floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sha $(RESULTS)/1_synth.odb
	mkdir -p $(FLOORPLAN_DIR)
	openroad -python -exit flow/floorplan.py --odb $(RESULTS)/1_synth.odb --out $(FLOORPLAN_DIR) \
	    > $(FLOORPLAN_DIR)/floorplan_py.log 2>&1 || { cat $(FLOORPLAN_DIR)/floorplan_py.log; exit 1; }
	grep -v '^\[\|^OpenROAD\|^Features\|^This program\|^Components\|^$$' $(FLOORPLAN_DIR)/floorplan_py.log
	$(ORFS) do-floorplan

# PLACEMENT THROUGH GLOBAL PLACEMENT
# Electrical and timing repair (3_4) are taken along, since slack before them
# only shows the unbuffered scan enable and reset nets.
place: $(RESULTS)/3_4_place_resized.odb

$(RESULTS)/3_4_place_resized.odb: $(STAMPS)/place.sha $(RESULTS)/2_floorplan.odb
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized
	$(OPENROAD) -exit -no_init scripts/flow_report.tcl > $(REPORTS)/3_4_place_checks.log 2>&1 \
	    || { tail -30 $(REPORTS)/3_4_place_checks.log; exit 1; }
	grep '^REPORT' $(LOGS)/3_4_place_resized.log $(REPORTS)/3_4_place_checks.log

export RESULTS
export ODB = $(RESULTS)/3_4_place_resized.odb
export SDC = flow/constraints/tarbes_evb.sdc
export FLOW_LOGS = $(LOGS)
export SCAN_REPORT = $(BUILD)/scan/chains.tsv
export FLOW_REPORT = $(REPORTS)/3_4_place_checks.log
export NETLIST = $(RESULTS)/1_2_yosys.v

# CI: SYNTHESIS TO GLOBAL PLACEMENT WITH ITS CHECKS
ci-flow: place
	python3 scripts/check_flow.py
	cmp <(grep -v '^#' $(FLOORPLAN_DIR)/link_pin_order.csv) <(grep -v '^#' doc/link_pin_order.csv) || \
	    { echo "doc/link_pin_order.csv differs from the floorplan's pin list"; exit 1; }
	openroad -python -exit scripts/check_floorplan.py --odb $(RESULTS)/3_4_place_resized.odb \
	    --config flow/config.mk --scan $(BUILD)/scan/chains.tsv

# REST OF THE FLOW TO GDS
# Each stage keeps its database, so a change reruns the flow from its own stage.
.PHONY: cts grt
cts: $(RESULTS)/4_cts.odb
grt: $(RESULTS)/5_1_grt.odb

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sha $(RESULTS)/3_4_place_resized.odb
	$(ORFS) do-3_5_place_dp do-3_place do-3_place.sdc do-cts
	grep -h '^clock_leaves\|^cts_pre' $(LOGS)/4_1_cts.log

$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt.sha $(RESULTS)/4_cts.odb
	$(ORFS) do-5_1_grt

route: $(RESULTS)/5_route.odb

# Detailed routing starts only with no overflow and the setup slack on the
# calibrated global-route parasitics at or above GRT_SETUP_FLOOR. The repair
# on the routed database gained 0.48 ns over the global-route figure in run
# 18 (-0.820 to -0.342 ns at sign-off), so a layout within 0.1 ns of zero is
# routed. GRT_GATE=0 routes anyway, for a run that is recorded as routed past
# the gate.
GRT_GATE ?= 1
GRT_SETUP_FLOOR ?= -0.1
$(RESULTS)/5_2_drt.odb: $(STAMPS)/route.sha $(RESULTS)/5_1_grt.odb
	python3 scripts/check_grt.py --log $(LOGS)/5_1_grt.log --report $(REPORTS)/5_global_route.rpt \
	    --setup-floor $(GRT_SETUP_FLOOR) || test "$(GRT_GATE)" = 0
	$(ORFS) do-5_2_route
	mv $(RESULTS)/5_2_route.odb $@

# The extraction and the repair on the routed database run in the flow's
# environment, each in a session of its own. The repaired layout is extracted
# again, and repaired once more where slew or capacitance still fail or setup
# misses. A third extraction decides the ECO pass, which only buffers weak
# drivers and repairs hold.
ROUTE_PASS_OUT = $(RESULTS)/5_2_route.odb
$(RESULTS)/5_2_repaired.odb: $(STAMPS)/repair.sha $(RESULTS)/5_2_drt.odb
	rm -f $@ $(ROUTE_PASS_OUT) $(RESULTS)/5_2_route1.odb $(RESULTS)/5_2_route2.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_extract.tcl RUN_LOG_NAME_STEM=5_2_extract > /dev/null
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_repair.tcl RUN_LOG_NAME_STEM=5_2_repair > /dev/null
	test -f $(ROUTE_PASS_OUT) || { tail -30 $(LOGS)/5_2_repair.log; exit 1; }
	grep -h '^REPORT\|^route_repair' $(LOGS)/5_2_extract.log $(LOGS)/5_2_repair.log
	mv $(ROUTE_PASS_OUT) $(RESULTS)/5_2_route1.odb
	ROUTE_PASS_INPUT=5_2_route1.odb ROUTE_PASS_SPEF=5_2_repair2_extracted.spef \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_extract.tcl RUN_LOG_NAME_STEM=5_2_extract2 > /dev/null
	grep -h '^REPORT' $(LOGS)/5_2_extract2.log
	if grep -q '^REPORT extracted .* setup -\|^REPORT extracted .* electrical [1-9]' $(LOGS)/5_2_extract2.log; then \
	    ROUTE_PASS_INPUT=5_2_route1.odb ROUTE_PASS_SPEF=5_2_repair2_extracted.spef \
	        $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_repair.tcl RUN_LOG_NAME_STEM=5_2_repair2 > /dev/null; \
	    test -f $(ROUTE_PASS_OUT) || { tail -30 $(LOGS)/5_2_repair2.log; exit 1; }; \
	    grep -h '^REPORT\|^route_repair' $(LOGS)/5_2_repair2.log; \
	else \
	    cp $(RESULTS)/5_2_route1.odb $(ROUTE_PASS_OUT); \
	fi
	mv $(ROUTE_PASS_OUT) $(RESULTS)/5_2_route2.odb
	ROUTE_PASS_INPUT=5_2_route2.odb ROUTE_PASS_SPEF=5_2_repair3_extracted.spef \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_extract.tcl RUN_LOG_NAME_STEM=5_2_extract3 > /dev/null
	grep -h '^REPORT' $(LOGS)/5_2_extract3.log
	if grep -q '^REPORT extracted .* setup -\|^REPORT extracted .* electrical [1-9]' $(LOGS)/5_2_extract3.log; then \
	    ROUTE_PASS_INPUT=5_2_route2.odb ROUTE_PASS_SPEF=5_2_repair3_extracted.spef ROUTE_REPAIR_ECO=1 \
	        $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_repair.tcl RUN_LOG_NAME_STEM=5_2_repair3 > /dev/null; \
	    test -f $(ROUTE_PASS_OUT) || { tail -30 $(LOGS)/5_2_repair3.log; exit 1; }; \
	    grep -h '^REPORT\|^route_repair' $(LOGS)/5_2_repair3.log; \
	else \
	    cp $(RESULTS)/5_2_route2.odb $(ROUTE_PASS_OUT); \
	fi
	mv $(ROUTE_PASS_OUT) $@

# ANTENNA DIODES
# On the repaired, routed database, every signal input of an SRAM, every
# gate that an SRAM output drives and every gate within a tenth of the
# cumulative antenna limit by OpenROAD's estimate gets an antenna diode
# within reach (flow/sram_diodes.tcl), placed in free sites, or in the sites
# of cells that step aside, and joined to its net by an incremental route;
# the diodes' nets are extracted again and the slack is reported.
$(RESULTS)/5_2_route.odb: $(STAMPS)/diodes.sha $(RESULTS)/5_2_repaired.odb
	rm -f $@
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_diodes.tcl RUN_LOG_NAME_STEM=5_2_diodes > /dev/null
	test -f $@ || { tail -30 $(LOGS)/5_2_diodes.log; exit 1; }
	grep -h '^REPORT\|^route_diodes' $(LOGS)/5_2_diodes.log
	ROUTE_PASS_INPUT=5_2_route.odb ROUTE_PASS_SPEF=5_2_diodes_extracted.spef \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_extract.tcl RUN_LOG_NAME_STEM=5_2_extract_diodes > /dev/null
	grep -h '^REPORT' $(LOGS)/5_2_extract_diodes.log

$(RESULTS)/5_route.odb: $(RESULTS)/5_2_route.odb
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

final: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(STAMPS)/final.sha $(RESULTS)/5_route.odb
	$(ORFS) do-finish do-gds

clean-flow:
	rm -rf $(BUILD)

# LINK PIN ORDER
# doc/link_pin_order.csv is written from the final DEF. The check compares it
# with the final DEF of any level, whose pins are frozen.
FINAL_DEF ?= $(LEVEL_RESULTS)/6_final.def
.PHONY: pin-order pin-order-check
pin-order:
	python3 scripts/pin_order.py --def $(FINAL_DEF) --write doc/link_pin_order.csv

pin-order-check:
	python3 scripts/pin_order.py --def $(FINAL_DEF) --check doc/link_pin_order.csv

# VERIFICATION
SIGNOFF_CONFIG = signoff/tarbes_evb.toml
PLACED_ODB = $(RESULTS)/3_4_place_resized.odb

.PHONY: bench bench-skew bench-room coverage mutants early fourstate model proofs pytest cycle-model signoff ci

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

# The restart case with the both-domain synchronizers forced to release late
bench-skew:
	scripts/bench_skew.sh

# The lane room at full load against the specification's Timeout bound, and
# the crossings lost after two crossings left out in a row (about 40 minutes,
# mostly the two builds)
bench-room:
	scripts/bench_room.sh

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out build/signoff/coverage

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j 3 --out build/signoff/mutants

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) --out build/signoff/early

fourstate: synth
	scripts/fourstate_reset.sh $(RESULTS)/1_2_yosys.v

pytest:
	python3 -m pytest -q tests

cycle-model:
	python3 model/cycle_model.py > build/cycle_model.txt
	cmp -s <(tail -n +2 build/cycle_model.txt) <(tail -n +2 model/cycle_model_sweep.txt) || \
	    { echo "cycle model output differs from model/cycle_model_sweep.txt"; exit 1; }

# ECO REVISIONS
# Each ECO's RTL, bench and document changes are patches in eco/, applied to a
# copy of the tracked files, so the frozen design here still builds the base.
# The lock check needs the project folder itself, so the copies leave it out.
.PHONY: eco1-bench eco2-bench eco1-mutants eco2-mutants eco1-coverage eco2-coverage
eco1-bench eco2-bench: eco%-bench:
	eco/apply.sh eco$* build/eco$*/bench
	cd build/eco$*/bench && signoff run signoff/tarbes_evb.toml --only design,bench --out $(CURDIR)/build/signoff/eco$*_bench

# Mutants and coverage of a revision, with the bars of the base. Each check
# runs in a copy of its own, so that a layout run can renew build/ecoN/tree.
ECO_JOBS ?= 4
eco1-mutants eco2-mutants: eco%-mutants:
	eco/apply.sh eco$* build/eco$*/mutants
	cd build/eco$*/mutants && signoff run signoff/tarbes_evb.toml --only design,bench,mutants -j $(ECO_JOBS) \
	    --out $(CURDIR)/build/signoff/eco$*_mutants

eco1-coverage eco2-coverage: eco%-coverage:
	eco/apply.sh eco$* build/eco$*/coverage
	cd build/eco$*/coverage && signoff run signoff/tarbes_evb.toml --only coverage -j $(ECO_JOBS) \
	    --out $(CURDIR)/build/signoff/eco$*_coverage

# The crossing proofs get 300 s each here; open ones are listed in signoff/pending
proofs:
	PROOF_JOBS=3 PROOF_TIME_LIMIT=300 formal/run_proofs.sh

# Murphi models run outside CI: the larger one takes several minutes
model:
	model/run_models.sh

# SIGN-OFF
# The flow to GDS, sign-off in both modes at every corner, and the project's own
# checks that sign-off does not make. Every step runs even when another fails,
# and signoff-run passes on SIGNOFF OPEN as well, whose misses are listed in
# signoff/pending.
FINAL_ODB = $(RESULTS)/6_final.odb
.PHONY: signoff signoff-level signoff-run scan-shift floorplan-final clock-leaves timing-reports fourstate-level rtl-synth

# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_ARGS ?=
# Ten jobs for sign-off; in make signoff the jobs follow the CPUs that each
# sign-off is given (see SIGNOFF_SIDE_CORES below)
SIGNOFF_JOBS ?= 10

# LEVELS
# base is the block as frozen, eco1 and eco2 its revisions on the routed
# database. Each level names its results, scan table, reports and sign-off
# configuration.
LEVEL ?= base
LEVELS = base eco1 eco2
level_name = $(if $(filter base,$(1)),$(DESIGN),$(DESIGN)_$(1))
level_results = $(if $(filter base,$(1)),$(RESULTS),$(call eco_results,$(1),$(1)))
level_scan = $(if $(filter base,$(1)),$(BUILD)/scan/chains.tsv,build/$(DESIGN)_$(1)/scan/chains.tsv)
level_reports = $(if $(filter base,$(1)),$(REPORTS),build/$(DESIGN)_$(1)/reports/$(PLATFORM)/$(DESIGN)/$(1))
LEVEL_RESULTS = $(call level_results,$(LEVEL))
LEVEL_STEPS = build/signoff/steps/$(LEVEL)

signoff-run:
	signoff run signoff/$(call level_name,$(LEVEL)).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) \
	    --out build/signoff/$(call level_name,$(LEVEL))

# The rtl check on the revision's synthesized netlist, which equiv proves
# equal to the routed one in the same sign-off run. The rtl check of eco1
# and eco2 failed on the routed netlists with a tool signature on the layouts
# up to run 76 and passes on eco1's of run 79 and eco2's of run 84; this step
# passed on the synthesized netlists of the layouts before the mends and
# stood in for it, but on run 76's eco1 it failed with the same signature, so
# it stands in for nothing and is kept as a step that is run and listed.
rtl-synth:
	@mkdir -p build/signoff; \
	signoff run signoff/$(call level_name,$(LEVEL)).toml --only rtl -j 4 -D netlist=$(LEVEL_RESULTS)/1_synth.odb \
	    --out build/signoff/$(LEVEL)_rtl_synth > build/signoff/$(LEVEL)_rtl_synth.log 2>&1; \
	cat build/signoff/$(LEVEL)_rtl_synth.log; grep -q '^PASS  rtl' build/signoff/$(LEVEL)_rtl_synth.log

scan-shift:
	SCAN_BUILD=build/scan/$(LEVEL) scripts/scan_shift.sh $(LEVEL_RESULTS)/6_final.v $(call level_scan,$(LEVEL))

fourstate-level:
	FOURSTATE_BUILD=build/fourstate/$(LEVEL) scripts/fourstate_reset.sh $(LEVEL_RESULTS)/1_2_yosys.v

floorplan-final:
	openroad -python -exit scripts/check_floorplan.py --odb $(LEVEL_RESULTS)/6_final.odb --final \
	    --config flow/config.mk --scan $(call level_scan,$(LEVEL))

clock-leaves:
	CLOCK_LEAF_STRICT=1 CLOCK_LEAF_REPORT=$(call level_reports,$(LEVEL))/6_clock_leaves.txt \
	    ODB=$(LEVEL_RESULTS)/6_final.odb openroad -exit -no_init scripts/clock_leaves_final.tcl

timing-reports:
	RESULTS=$(LEVEL_RESULTS) scripts/timing_reports.sh $(LEVEL_RESULTS)/6_final.odb $(LEVEL_RESULTS)/6_final.spef \
	    build/reports/$(LEVEL)

# Antenna diodes at the SRAMs on the final database, and the antenna rules on
# the final GDS with the metal and gates inside the SRAMs, a driver or diode
# counting only from the layer whose metal joins it (scripts/antenna_gds.sh;
# half an hour or more on four threads).
.PHONY: sram-diodes antenna-gds
sram-diodes:
	ODB=$(LEVEL_RESULTS)/6_final.odb openroad -exit -no_init scripts/check_sram_diodes.tcl

ANTENNA_THREADS ?= 4
antenna-gds:
	scripts/antenna_gds.sh $(LEVEL_RESULTS)/6_final.gds $(DESIGN) build/antenna/$(LEVEL) $(ANTENNA_THREADS)

# The sign-off run goes on beside the own checks, which take a few minutes each.
# Every step runs even when another fails, and signoff-run passes on SIGNOFF
# OPEN as well, whose misses are listed in signoff/pending.
OWN_CHECKS = scan-shift fourstate-level floorplan-final clock-leaves timing-reports pin-order-check \
             sram-diodes antenna-gds
LEVEL_CHECKS = $(OWN_CHECKS) $(if $(filter eco1 eco2,$(LEVEL)),rtl-synth)
signoff-level:
	@mkdir -p $(LEVEL_STEPS); rm -f $(LEVEL_STEPS)/*.result; \
	run_step() { \
	    if $(MAKE) --no-print-directory $$1 LEVEL=$(LEVEL) > $(LEVEL_STEPS)/$$1.log 2>&1; \
	    then echo PASS > $(LEVEL_STEPS)/$$1.result; else echo FAIL > $(LEVEL_STEPS)/$$1.result; fi; \
	}; \
	run_step signoff-run & \
	for step in $(LEVEL_CHECKS); do run_step $$step; done; \
	wait; \
	passed=0; failed=0; \
	for step in signoff-run $(LEVEL_CHECKS); do \
	    result=$$(cat $(LEVEL_STEPS)/$$step.result 2>/dev/null || echo FAIL); \
	    echo "=== $(LEVEL) $$step: $$result"; tail -n 12 $(LEVEL_STEPS)/$$step.log; \
	    if [ "$$result" = PASS ]; then passed=$$((passed+1)); else failed=$$((failed+1)); fi; \
	done; \
	verdict=$$(grep -h '^SIGNOFF ' $(LEVEL_STEPS)/signoff-run.log | tail -1 | cut -d' ' -f1-2); \
	echo "$(call level_name,$(LEVEL)): $${verdict:-no verdict}, own checks $$passed passed, $$failed failed" \
	    | tee $(LEVEL_STEPS)/summary; \
	test $$failed -eq 0

# Each level is built on the one before it. A level's sign-off runs beside
# the layout of the next level, which reads only its routed database, on the
# CPUs that the layout leaves (SIGNOFF_SIDE_CORES, all of them on a machine
# with fewer than ten), and never beside another sign-off run (two side by
# side overran the memory once); the last level's sign-off has every CPU. A
# level whose steps fail still leaves the next one to run, and the last lines
# give one line per level. On fifteen CPUs: 8-14 with seven jobs beside a
# layout on 0-7, and 0-14 with fourteen jobs for the last.
SIGNOFF_SIDE_CORES := $(shell $(CORES) side)
SIGNOFF_SIDE_JOBS := $(shell $(CORES) side-jobs)
SIGNOFF_LAST_CORES := $(shell $(CORES) last)
SIGNOFF_LAST_JOBS := $(shell $(CORES) last-jobs)
signoff: final
	@status=0; mkdir -p build/signoff/steps; rm -f build/signoff/steps/*/summary build/signoff/steps/*.status; \
	sign() { \
	    if taskset -c $$2 $(MAKE) --no-print-directory signoff-level LEVEL=$$1 SIGNOFF_JOBS=$$3 \
	        > build/signoff/steps/$$1.log 2>&1; \
	    then echo 0 > build/signoff/steps/$$1.status; else echo 1 > build/signoff/steps/$$1.status; fi; \
	}; \
	sign base $(SIGNOFF_SIDE_CORES) $(SIGNOFF_SIDE_JOBS) & running=$$!; \
	for level in eco1 eco2; do \
	    if $(MAKE) --no-print-directory $$level-layout > build/signoff/steps/$$level-layout.log 2>&1; then \
	        wait $$running; \
	        if [ $$level = eco2 ]; then sign $$level $(SIGNOFF_LAST_CORES) $(SIGNOFF_LAST_JOBS) & running=$$!; \
	        else sign $$level $(SIGNOFF_SIDE_CORES) $(SIGNOFF_SIDE_JOBS) & running=$$!; fi; \
	    else \
	        tail -n 30 build/signoff/steps/$$level-layout.log; mkdir -p build/signoff/steps/$$level; \
	        echo "$(DESIGN)_$$level: no layout (build/signoff/steps/$$level-layout.log)" > build/signoff/steps/$$level/summary; \
	        echo 1 > build/signoff/steps/$$level.status; \
	    fi; \
	done; \
	wait; \
	for level in $(LEVELS); do \
	    cat build/signoff/steps/$$level.log 2>/dev/null; \
	    test "$$(cat build/signoff/steps/$$level.status 2>/dev/null)" = 0 || status=1; \
	done; \
	for level in $(LEVELS); do cat build/signoff/steps/$$level/summary 2>/dev/null || echo "$$level: no summary"; done; \
	test $$status -eq 0

# Landing checks. Three groups run side by side (the flow on 8 cores, the
# mutants on 3, the proofs on 3); every step runs even when another fails,
# and the summary line counts them.
CI_GROUPS = "ci-flow fourstate early" "mutants" "pytest cycle-model coverage proofs"
ci:
	@mkdir -p build/ci; rm -f build/ci/*.result; \
	for group in $(CI_GROUPS); do \
	    ( for step in $$group; do \
	          if $(MAKE) --no-print-directory $$step > build/ci/$$step.log 2>&1; \
	          then echo PASS > build/ci/$$step.result; else echo FAIL > build/ci/$$step.result; fi; \
	      done ) & \
	done; wait; \
	passed=0; failed=0; \
	for group in $(CI_GROUPS); do for step in $$group; do \
	    result=$$(cat build/ci/$$step.result 2>/dev/null || echo FAIL); \
	    echo "=== $$step: $$result"; \
	    if [ "$$result" = PASS ]; then passed=$$((passed+1)); tail -n 4 build/ci/$$step.log; \
	    else failed=$$((failed+1)); tail -n 40 build/ci/$$step.log; fi; \
	done; done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ECO LAYOUTS
# Each revision starts from the routed database of the level before it:
# eco1 from the base, eco2 from eco1. The patched RTL is synthesized with the
# flow's own settings in the revision's build folder, and flow/eco.tcl patches
# the start database from that netlist and the one the start was built from.
# The flow's final report and GDS steps then write the results.
ECO_BASE ?= $(RESULTS)
ECO_BASE_SCAN ?= $(BUILD)/scan/chains.tsv
# A revision's layout takes eight threads on the layout's eight CPUs; its
# results depend on the thread count, which is fixed here.
ECO_CORES = $(FLOW_CORES)
ECO_THREADS = 8
ECO_ORFS = taskset -c $(ECO_CORES) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(CURDIR)/flow/config.mk NUM_CORES=$(ECO_THREADS) SKIP_REPORT_METRICS=1
eco_home = $(CURDIR)/build/$(DESIGN)_$(1)
eco_results = build/$(DESIGN)_$(1)/results/$(PLATFORM)/$(DESIGN)/$(2)

# The start database's registers carry the names of the synthesis it was
# built from: the base's own, or those that the revision before it lists.
eco1_start = $(ECO_BASE)
eco1_scan = $(ECO_BASE_SCAN)
eco1_names =
eco1_previous_rtl = .
eco2_start = $(call eco_results,eco1,eco1)
eco2_scan = build/$(DESIGN)_eco1/scan/chains.tsv
eco2_names = $(abspath $(eco2_start))/registers.tsv
eco2_previous_rtl = build/eco1/tree
# The reference netlist that sign-off's equiv check compares each revision
# with takes the modules that the patch leaves alone from the start's own
# reference (scripts/eco_equiv_netlist.py gives the reason): the base's
# synthesis for eco1, eco1's reference for eco2.
eco1_equiv_start = $(ECO_BASE)/1_2_yosys.v
eco2_equiv_start = $(call eco_results,eco1,eco1)/1_2_equiv.v
eco_changed = $$(for f in build/eco$(1)/tree/rtl/*.sv; do \
    cmp -s $$f $(eco$(1)_previous_rtl)/rtl/$$(basename $$f) || basename $$f .sv; done)

# OpenROAD reads its script as it runs, so each revision runs a copy of
# flow/eco.tcl in its results folder.
# $(1) revision, $(2) variant, $(3) source folder whose design.json lists the RTL
define eco_synth
	cd $(3) && $(ECO_ORFS) WORK_HOME=$(call eco_home,$(1)) FLOW_VARIANT=$(2) \
	    RTL_FILES="$$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')" \
	    do-yosys-canonicalize do-yosys
	cp flow/constraints/tarbes_evb.sdc $(call eco_results,$(1),$(2))/1_2_yosys.sdc
	$(ECO_ORFS) WORK_HOME=$(call eco_home,$(1)) FLOW_VARIANT=$(2) do-1_synth
endef

# A revision with a trim stage (flow/eco_trim.tcl) removes, after flow/eco.tcl,
# the script's buffers that end beside their single load once legal. eco1
# was signed off without it and keeps its layout; eco2 runs it.
eco1_trim =
eco2_trim = flow/eco_trim.tcl
define eco_trim_stage
mv $(call eco_results,$(1),$(1))/6_1_fill.odb $(call eco_results,$(1),$(1))/6_1_eco.odb
	cp flow/eco_trim.tcl $(call eco_results,$(1),$(1))/eco_trim.tcl
	ECO_REVISION=$(1) $(ECO_ORFS) WORK_HOME=$(call eco_home,$(1)) FLOW_VARIANT=$(1) \
	    run RUN_SCRIPT=$(CURDIR)/$(call eco_results,$(1),$(1))/eco_trim.tcl RUN_LOG_NAME_STEM=6_1_trim > /dev/null
	grep -h '^trim: ' build/$(DESIGN)_$(1)/logs/$(PLATFORM)/$(DESIGN)/$(1)/6_1_trim.log
endef

# eco2 starts from eco1's routed database, which must be there already, so
# that a second revision does not route the first one again.
.PHONY: eco1 eco2 eco1-signoff eco2-signoff
eco1 eco2: eco%:
	@for file in $(eco$*_start)/6_final.odb $(eco$*_start)/1_synth.odb $(eco$*_names); do \
	    test -f $$file || { echo "no start file $$file"; exit 1; }; done
	eco/apply.sh eco$* build/eco$*/tree
	$(call eco_synth,eco$*,eco$*,build/eco$*/tree)
	$(MAKE) --no-print-directory eco$*-equiv-netlist
	ln -sf $(abspath $(eco$*_start))/6_final.odb $(call eco_results,eco$*,eco$*)/6_0_start.odb
	cp $(eco$*_start)/6_final.sdc $(call eco_results,eco$*,eco$*)/6_0_start.sdc
	cp flow/eco.tcl $(call eco_results,eco$*,eco$*)/eco.tcl
	ECO_REVISION=eco$* \
	ECO_OLD_SYNTH=$(abspath $(eco$*_start))/1_synth.odb ECO_START_NAMES=$(eco$*_names) \
	ECO_NEW_SYNTH=$(CURDIR)/$(call eco_results,eco$*,eco$*)/1_synth.odb \
	ECO_CHANGED_MODULES="$(call eco_changed,$*)" \
	ECO_SCAN_IN=$(abspath $(eco$*_scan)) ECO_SCAN_OUT=$(call eco_home,eco$*)/scan/chains.tsv \
	    $(ECO_ORFS) WORK_HOME=$(call eco_home,eco$*) FLOW_VARIANT=eco$* \
	    run RUN_SCRIPT=$(CURDIR)/$(call eco_results,eco$*,eco$*)/eco.tcl RUN_LOG_NAME_STEM=6_0_eco > /dev/null
	grep -h '^eco: REPORT' build/$(DESIGN)_eco$*/logs/$(PLATFORM)/$(DESIGN)/eco$*/6_0_eco.log
	$(if $(eco$*_trim),$(call eco_trim_stage,eco$*))
	cp $(call eco_results,eco$*,eco$*)/6_0_start.sdc $(call eco_results,eco$*,eco$*)/6_1_fill.sdc
	cp $(call eco_results,eco$*,eco$*)/6_0_start.sdc $(call eco_results,eco$*,eco$*)/6_final.sdc
	$(ECO_ORFS) WORK_HOME=$(call eco_home,eco$*) FLOW_VARIANT=eco$* do-6_report do-gds

# The equiv reference of a revision, from its synthesis and the start's
# reference; it needs the revision's synthesis and, for eco2, eco1's
# reference.
.PHONY: eco1-equiv-netlist eco2-equiv-netlist
eco1-equiv-netlist eco2-equiv-netlist: eco%-equiv-netlist:
	@for file in $(call eco_results,eco$*,eco$*)/1_2_yosys.v $(eco$*_equiv_start); do \
	    test -f $$file || { echo "no file $$file"; exit 1; }; done
	python3 scripts/eco_equiv_netlist.py --new $(call eco_results,eco$*,eco$*)/1_2_yosys.v \
	    --start $(eco$*_equiv_start) --new-rtl build/eco$*/tree/rtl --start-rtl $(eco$*_previous_rtl)/rtl \
	    --changed "$(call eco_changed,$*)" --out $(call eco_results,eco$*,eco$*)/1_2_equiv.v \
	    > $(call eco_results,eco$*,eco$*)/1_2_equiv.log
	tail -n 1 $(call eco_results,eco$*,eco$*)/1_2_equiv.log

# Sign-off of a revision judges the patched copy's RTL and bench
eco1-signoff eco2-signoff: eco%-signoff:
	eco/apply.sh eco$* build/eco$*/tree
	signoff run signoff/tarbes_evb_eco$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/tarbes_evb_eco$*

# Each revision's layout is redone when the level before it, its patch or
# the ECO script changes.
.PHONY: eco1-layout eco2-layout
$(eval $(call content_stamp,eco1,$(STAMPS)/final.sha eco/apply.sh eco/eco1_early_completion.patch flow/eco.tcl \
        flow/sram_diodes.tcl flow/sram_diode_reuse.tcl scripts/antenna_near.py,))
$(eval $(call content_stamp,eco2,$(STAMPS)/eco1.sha eco/eco2_overflow_count.patch flow/eco_trim.tcl,))
eco1-layout: $(call eco_results,eco1,eco1)/6_final.gds
eco2-layout: $(call eco_results,eco2,eco2)/6_final.gds

$(call eco_results,eco1,eco1)/6_final.gds: $(STAMPS)/eco1.sha $(RESULTS)/6_final.gds
	$(MAKE) --no-print-directory eco1

$(call eco_results,eco2,eco2)/6_final.gds: $(STAMPS)/eco2.sha $(call eco_results,eco1,eco1)/6_final.gds
	$(MAKE) --no-print-directory eco2

# HAND-OFF VIEWS
# Each level's views are written into build/handoff/NAME from its routed
# results and scan table, on cores of their own. A level without a routed
# database fails. make handoff goes on to the next level after a failure and
# ends with one line for each.
HANDOFF_CORES ?= $(shell $(CORES) side)
HANDOFF_TARGETS = $(foreach level,$(LEVELS),handoff-$(call level_name,$(level)))
handoff_level = $(if $(filter $(DESIGN),$(1)),base,$(patsubst $(DESIGN)_%,%,$(1)))

.PHONY: handoff $(HANDOFF_TARGETS)
handoff:
	@summary=""; status=0; \
	for target in $(HANDOFF_TARGETS); do \
	    if $(MAKE) --no-print-directory $$target; then result=written; else result=FAILED; status=1; fi; \
	    summary="$$summary$${target#handoff-}: $$result"$$'\n'; \
	done; \
	printf '%s' "$$summary"; \
	test $$status -eq 0

$(HANDOFF_TARGETS): handoff-%:
	HANDOFF_CORES=$(HANDOFF_CORES) FLOW_HOME=$(FLOW_HOME) flow/handoff.sh $(DESIGN) $* \
	    $(call level_results,$(call handoff_level,$*)) $(call level_scan,$(call handoff_level,$*)) build/handoff/$*
