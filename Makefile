SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# DESIGN
TOP := smew_prc
RTL_FILES ?= rtl/prc_pkg.sv $(filter-out rtl/prc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
MACROS := fakeram_256x128 fakeram_256x64 fakeram7_64x256
CORE_PERIOD_PS := 914
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# FLOORPLAN
# The outline is frozen with the RTL: 54% starting utilization and 1.4:1 at
# the first full synthesis. Emptied, CORE_WIDTH and CORE_HEIGHT (um) let it
# follow the synthesised area again.
CORE_UTILIZATION ?= 0.54
CORE_ASPECT ?= 1.4
CORE_WIDTH ?= 233.280
CORE_HEIGHT ?= 166.320

# RUNS
THREADS ?= 12
FLOW_DIR ?= build/flow
SIGNOFF_DIR ?= build/signoff
# Cores of each sign-off run. The two levels' runs overlap the ECO's layout, so
# each takes fewer than all cores and memory stays under the machine's.
SIGNOFF_JOBS ?= 6
CONFIG := signoff/smew_prc.toml

export TOP RTL_FILES MACROS CORE_PERIOD_PS PLATFORM_DIR CORE_UTILIZATION CORE_ASPECT \
  CORE_WIDTH CORE_HEIGHT THREADS FLOW_DIR
export FLOW_SOURCE := flow

STAMPS := $(FLOW_DIR)/stamps
LOGS := $(FLOW_DIR)/logs
COMMON := flow/setup.tcl flow/func.sdc flow/scan_enable.sdc

.PHONY: all synth floorplan pdn place cts grt route eco vt final gds ci-flow early bench model signoff clean-flow FORCE

all: gds

synth: $(FLOW_DIR)/synth.v
floorplan: $(FLOW_DIR)/floorplan.odb
pdn: $(FLOW_DIR)/pdn.odb
place: $(FLOW_DIR)/place.odb
cts: $(FLOW_DIR)/cts.odb
grt: $(FLOW_DIR)/grt.odb
route: $(FLOW_DIR)/route.odb
eco: $(FLOW_DIR)/eco.odb
vt: $(FLOW_DIR)/vt.odb
final: $(FLOW_DIR)/final.odb
gds: $(FLOW_DIR)/final.gds

# STAMPS
# A stage runs again only when the content of its inputs or settings changes.
# Each stamp holds their hashes and is rewritten only when they differ.
define stamp
	@mkdir -p $(STAMPS)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $(basename $@)): inputs changed"; fi
endef

# Each run keeps its log under logs/history, with its time and peak memory.
define run_logged
	@mkdir -p $(LOGS)/history
	@echo "$(1): started $$(date '+%F %T')"
	/usr/bin/time -f "$(1): %e s elapsed, %M kB peak" -o $(LOGS)/$(1).time $(2) 2>&1 | tee $(LOGS)/$(1).log > /dev/null
	@cat $(LOGS)/$(1).time | tee -a $(LOGS)/$(1).log
	@cp $(LOGS)/$(1).log $(LOGS)/history/$(1)-$$(date +%Y%m%d-%H%M%S).log
endef

define openroad_stage
	$(call run_logged,$(1),env STAGE=$(1) openroad -threads $(THREADS) -no_init -no_splash -exit flow/$(1).tcl)
endef

# SYNTHESIS
$(STAMPS)/synth.sha: FORCE
	$(call stamp,$(RTL_FILES) flow/synth.tcl flow/abc_delay.script,$(TOP) $(MACROS) $(CORE_PERIOD_PS))

$(FLOW_DIR)/synth.v: $(STAMPS)/synth.sha
	@mkdir -p $(FLOW_DIR)/reports/synth
	$(call run_logged,synth,env STAGE_REPORTS=$(FLOW_DIR)/reports/synth SYNTH_NETLIST=$@.tmp yosys -q -c flow/synth.tcl)
	@mv $@.tmp $@

# LAYOUT STAGES
$(STAMPS)/floorplan.sha: $(FLOW_DIR)/synth.v FORCE
	$(call stamp,$< flow/setup.tcl flow/floorplan.tcl,$(CORE_UTILIZATION) $(CORE_ASPECT) $(CORE_WIDTH) $(CORE_HEIGHT))

$(STAMPS)/pdn.sha: $(FLOW_DIR)/floorplan.odb FORCE
	$(call stamp,$< flow/setup.tcl flow/pdn.tcl,)

$(STAMPS)/place.sha: $(FLOW_DIR)/pdn.odb FORCE
	$(call stamp,$< $(COMMON) flow/place.tcl flow/scan.tcl flow/forwarding.tcl,$(THREADS))

$(STAMPS)/cts.sha: $(FLOW_DIR)/place.odb FORCE
	$(call stamp,$< $(COMMON) flow/cts.tcl flow/scan.tcl flow/clock_balance.tcl,$(THREADS))

$(STAMPS)/grt.sha: $(FLOW_DIR)/cts.odb FORCE
	$(call stamp,$< $(COMMON) flow/grt.tcl,$(THREADS))

$(STAMPS)/route.sha: $(FLOW_DIR)/grt.odb FORCE
	$(call stamp,$< $(COMMON) flow/route.tcl,$(THREADS))

# The last setup and hold misses are repaired on the routed database, with its
# extracted parasitics. The repair and the detailed route run in sessions of
# their own (flow/eco_rounds.sh). ECO_ROUTE=whole removes every signal wire and
# routes the block again from its guides, because a route of the changed nets
# alone stopped on DRT-1231 at kept pins in r08.
$(STAMPS)/eco.sha: $(FLOW_DIR)/route.odb FORCE
	$(call stamp,$< $(COMMON) flow/eco.tcl flow/eco_nets.tcl flow/eco_route.tcl flow/eco_rounds.sh flow/extract.tcl flow/clock_balance.tcl flow/clock_trim.tcl,$(THREADS))

$(FLOW_DIR)/eco.odb: $(STAMPS)/eco.sha
	$(call run_logged,eco_extract,env STAGE=eco EXTRACT_FROM=route openroad -threads $(THREADS) -no_init -no_splash -exit flow/extract.tcl)
	$(call run_logged,eco,env STAGE=eco ECO_ROUTE=whole flow/eco_rounds.sh flow/eco.tcl eco eco)

# Setup is repaired once more on the eco's own routing, by threshold swaps
# alone, which keep every wire. One session chooses the swaps on extracted
# parasitics, and a second makes them on the routed database.
$(STAMPS)/vt.sha: $(FLOW_DIR)/eco.odb FORCE
	$(call stamp,$< $(COMMON) flow/vt.tcl flow/vt_apply.tcl flow/clock_balance.tcl,$(THREADS))

$(FLOW_DIR)/vt.odb: $(STAMPS)/vt.sha
	$(call openroad_stage,vt)
	$(call run_logged,vt_apply,env STAGE=vt openroad -threads $(THREADS) -no_init -no_splash -exit flow/vt_apply.tcl)

$(STAMPS)/final.sha: $(FLOW_DIR)/vt.odb FORCE
	$(call stamp,$< $(COMMON) flow/final.tcl,$(THREADS))

$(FLOW_DIR)/%.odb: $(STAMPS)/%.sha
	$(call openroad_stage,$*)

$(STAMPS)/gds.sha: $(FLOW_DIR)/final.odb FORCE
	$(call stamp,$< $(FLOW_DIR)/final.def flow/gds.py,)

$(FLOW_DIR)/final.gds: $(STAMPS)/gds.sha
	$(call run_logged,gds,$(PYTHON_EXE) flow/gds.py $(FLOW_DIR)/final.def $@.tmp)
	@mv $@.tmp $@

# HAND-OFF VIEWS
# GDS, LEF abstract, netlist, SPEF, SDC per mode and corner, and a Liberty
# model per corner. Each corner takes two sessions. The first writes the SDC,
# with the clock arrival of this layout at the reference registers as
# figures. The second writes the model from that SDC without port drivers.
VIEWS_DIR ?= build/views

.PHONY: views

# $(1) is the flow folder that holds final.odb, $(2) the views folder, $(3)
# the prefix of the logs.
define make_views
	@mkdir -p $(2)
	$(call run_logged,$(3)views_slow,env STAGE=views FLOW_DIR=$(1) VIEW_CORNER=slow VIEW_STEP=constraints VIEWS_DIR=$(2) openroad -threads $(THREADS) -no_init -no_splash -exit flow/views.tcl)
	$(call run_logged,$(3)views_slow_model,env STAGE=views FLOW_DIR=$(1) VIEW_CORNER=slow VIEW_STEP=model VIEWS_DIR=$(2) openroad -threads $(THREADS) -no_init -no_splash -exit flow/views.tcl)
	$(call run_logged,$(3)views_fast,env STAGE=views FLOW_DIR=$(1) VIEW_CORNER=fast VIEW_STEP=constraints VIEWS_DIR=$(2) openroad -threads $(THREADS) -no_init -no_splash -exit flow/views.tcl)
	$(call run_logged,$(3)views_fast_model,env STAGE=views FLOW_DIR=$(1) VIEW_CORNER=fast VIEW_STEP=model VIEWS_DIR=$(2) openroad -threads $(THREADS) -no_init -no_splash -exit flow/views.tcl)
	cp $(1)/final.gds $(2)/smew_prc.gds
endef

views: $(FLOW_DIR)/final.gds
	$(call make_views,$(FLOW_DIR),$(VIEWS_DIR),)

# MODEL AGAINST FLAT TIMING
# The hand-off Liberty models against the final database, port by port, at SS
# and FF, and the early clock-to-output table against flat timing.
.PHONY: model-compare

model-compare: views
	@mkdir -p $(CHECKS_DIR)
	FLOW_DIR=$(FLOW_DIR) VIEWS_DIR=$(VIEWS_DIR) CHECKS_DIR=$(CHECKS_DIR) THREADS=$(THREADS) \
	  $(OPENROAD_SCRIPT) scripts/model_compare.tcl | tee $(CHECKS_DIR)/model_compare.txt

# UNIT PICTURE
# The final placement coloured by unit, from the DEF that the final stage
# writes beside its database.
.PHONY: unit-picture

unit-picture: $(FLOW_DIR)/final.odb
	@mkdir -p $(FLOW_DIR)/reports/final
	$(PYTHON_EXE) flow/unit_picture.py $(FLOW_DIR)/final.def $(FLOW_DIR)/reports/final/units.png

# OWN CHECKS
# What the sign-off command does not measure. Each script fails when it cannot run.
CHECKS_DIR ?= build/checks
OPENROAD_SCRIPT := openroad -no_init -no_splash -exit

.PHONY: checks check-floorplan vt-mix forwarding-nets clock-report scan-shift reset-xcheck

check-floorplan: $(FLOW_DIR)/place.odb
	@mkdir -p $(CHECKS_DIR)
	ODB=$< $(OPENROAD_SCRIPT) scripts/check_floorplan.tcl | tee $(CHECKS_DIR)/check_floorplan.txt

vt-mix: $(FLOW_DIR)/final.odb
	@mkdir -p $(CHECKS_DIR)
	ODB=$< $(OPENROAD_SCRIPT) scripts/vt_mix.tcl | tee $(CHECKS_DIR)/vt_mix.txt

forwarding-nets: $(FLOW_DIR)/final.odb
	@mkdir -p $(CHECKS_DIR)
	ODB=$< $(OPENROAD_SCRIPT) scripts/forwarding_nets.tcl | tee $(CHECKS_DIR)/forwarding_nets.txt

clock-report: $(FLOW_DIR)/final.odb
	@mkdir -p $(CHECKS_DIR)
	ODB=$< SPEF=$(FLOW_DIR)/final.spef CHECKS_DIR=$(CHECKS_DIR) $(OPENROAD_SCRIPT) scripts/clock_report.tcl | tee $(CHECKS_DIR)/clock_report.txt

scan-shift: $(FLOW_DIR)/final.odb
	@mkdir -p $(CHECKS_DIR)
	scripts/scan_shift --netlist $(FLOW_DIR)/final.v --out $(CHECKS_DIR)/scan_shift | tee $(CHECKS_DIR)/scan_shift.txt

reset-xcheck: $(FLOW_DIR)/synth.v
	@mkdir -p $(CHECKS_DIR)
	scripts/reset_xcheck --netlist $< --out $(CHECKS_DIR)/reset_xcheck | tee $(CHECKS_DIR)/reset_xcheck.txt

checks: check-floorplan vt-mix forwarding-nets clock-report scan-shift reset-xcheck

# RELEASE 1.1 SOURCES
# Release 1.1 (the trading halt) is a patch on copies of the frozen RTL, model
# and testbench, so that rtl/, model/ and tb/ still rebuild release 1.0.1. The
# copies are made again when a source or a patch changes, and a hunk that does
# not apply exactly, without offset or fuzz, stops the build.
ECO_DIR ?= build/eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_INPUTS := $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv)) $(ECO_PATCHES)

.PHONY: eco-sources

eco-sources: $(ECO_DIR)/src/applied

$(STAMPS)/eco_sources.sha: FORCE
	$(call stamp,$(ECO_INPUTS),)

$(ECO_DIR)/src/applied: $(STAMPS)/eco_sources.sha
	rm -rf $(ECO_DIR)/src $(ECO_DIR)/src.tmp
	mkdir -p $(ECO_DIR)/src.tmp
	cp -r rtl model tb $(ECO_DIR)/src.tmp/
	for patch_file in $(ECO_PATCHES); do \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - -d $(ECO_DIR)/src.tmp < $$patch_file \
	    | tee $(ECO_DIR)/patch.log || exit 1; \
	  if grep -q '^Hunk' $(ECO_DIR)/patch.log; then echo "$$patch_file does not apply cleanly"; exit 1; fi; \
	done
	cp $(STAMPS)/eco_sources.sha $(ECO_DIR)/src.tmp/applied
	mv $(ECO_DIR)/src.tmp $(ECO_DIR)/src

# RELEASE 1.1 LAYOUT
# The patched RTL is synthesised by the flow's own script. flow/eco_patch.py
# compares that netlist with the signed-off final netlist by random
# simulation and writes the patch, and flow/halt_eco.tcl applies it to the
# signed-off final database: new cells placed beside their nets, start cells
# held, new registers in the core scan chains, repair, and only the changed
# nets routed again. The ECO's database and views lie in $(HALT_DIR).
HALT_DIR ?= $(FLOW_DIR)/halt
HALT_STAMPS := $(HALT_DIR)/stamps
# The patched copies are listed by the shell when the recipe runs, since make's
# own listing of the folder may be older than the copies.
HALT_RTL = $$(ls $(ECO_DIR)/src/rtl/prc_pkg.sv; ls $(ECO_DIR)/src/rtl/*.sv | grep -v '/prc_pkg.sv$$' | LC_ALL=C sort)

.PHONY: halt halt-synth halt-gds halt-views halt-checks halt-signoff halt-model-compare

halt-synth: $(HALT_DIR)/synth.v
halt: $(HALT_DIR)/final.odb
halt-gds: $(HALT_DIR)/final.gds

$(HALT_STAMPS)/synth.sha: $(ECO_DIR)/src/applied FORCE
	@mkdir -p $(HALT_STAMPS)
	@{ sha256sum $(ECO_DIR)/src/rtl/*.sv flow/synth.tcl flow/abc_delay.script; echo '$(CORE_PERIOD_PS) $(MACROS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "halt synth: inputs changed"; fi

$(HALT_DIR)/synth.v: $(HALT_STAMPS)/synth.sha
	@mkdir -p $(HALT_DIR)/reports/synth
	$(call run_logged,halt_synth,env RTL_FILES="$$(echo $(HALT_RTL))" STAGE_REPORTS=$(HALT_DIR)/reports/synth SYNTH_NETLIST=$@.tmp yosys -q -c flow/synth.tcl)
	@mv $@.tmp $@

$(HALT_STAMPS)/patch.sha: $(HALT_DIR)/synth.v $(FLOW_DIR)/final.odb FORCE
	@mkdir -p $(HALT_STAMPS)
	@{ sha256sum $(HALT_DIR)/synth.v $(FLOW_DIR)/final.v flow/eco_patch.py; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "halt patch: inputs changed"; fi

$(HALT_DIR)/patch.tcl: $(HALT_STAMPS)/patch.sha
	$(call run_logged,halt_patch,python3 flow/eco_patch.py $(FLOW_DIR)/final.v $(HALT_DIR)/synth.v $(PLATFORM_DIR)/lib/NLDM $@.tmp $(HALT_DIR)/patch.txt)
	@mv $@.tmp $@

$(HALT_STAMPS)/eco.sha: $(HALT_DIR)/patch.tcl FORCE
	@mkdir -p $(HALT_STAMPS)
	@{ sha256sum $(HALT_DIR)/patch.tcl $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.spef $(COMMON) flow/halt_eco.tcl flow/eco_nets.tcl flow/scan.tcl; echo '$(THREADS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "halt eco: inputs changed"; fi

# The ECO stage (reports in reports/eco) writes eco_guided.odb, and the route
# of its changed nets writes routed.odb, in rounds as the eco stage of the
# flow (flow/eco_rounds.sh); the final session fills and writes the views.
$(HALT_DIR)/routed.odb: $(HALT_STAMPS)/eco.sha flow/eco_route.tcl flow/eco_rounds.sh
	$(call run_logged,halt_eco,env STAGE=eco FLOW_DIR=$(HALT_DIR) START=$(FLOW_DIR)/final PATCH=$(HALT_DIR)/patch.tcl flow/eco_rounds.sh flow/halt_eco.tcl routed halt_eco)

# Threshold swaps on the routed ECO database, as the vt stage makes them on
# the release's: setup on extracted parasitics, then the hold margin. The ECO's
# own repair times its new nets before they have wires.
$(HALT_DIR)/vt.odb: $(HALT_DIR)/routed.odb flow/vt.tcl flow/vt_apply.tcl flow/clock_balance.tcl
	$(call run_logged,halt_vt,env STAGE=vt FLOW_DIR=$(HALT_DIR) VT_FROM=routed openroad -threads $(THREADS) -no_init -no_splash -exit flow/vt.tcl)
	$(call run_logged,halt_vt_apply,env STAGE=vt FLOW_DIR=$(HALT_DIR) VT_FROM=routed openroad -threads $(THREADS) -no_init -no_splash -exit flow/vt_apply.tcl)

$(HALT_DIR)/final.odb: $(HALT_DIR)/vt.odb flow/halt_final.tcl
	$(call run_logged,halt_final,env STAGE=final FLOW_DIR=$(HALT_DIR) openroad -threads $(THREADS) -no_init -no_splash -exit flow/halt_final.tcl)

$(HALT_DIR)/final.gds: $(HALT_DIR)/final.odb
	$(call run_logged,halt_gds,$(PYTHON_EXE) flow/gds.py $(HALT_DIR)/final.def $@.tmp)
	@mv $@.tmp $@

# The own checks on the ECO's database, as on the signed-off one: the floor
# plan against the final database, the scan chains as the ECO stage traced
# them, the reset check on the patched netlist.
HALT_CHECKS_DIR ?= $(CHECKS_DIR)/halt

halt-checks: $(HALT_DIR)/final.odb
	@mkdir -p $(HALT_CHECKS_DIR)
	status=0; \
	ODB=$(HALT_DIR)/final.odb $(OPENROAD_SCRIPT) scripts/check_floorplan.tcl | tee $(HALT_CHECKS_DIR)/check_floorplan.txt || status=1; \
	ODB=$(HALT_DIR)/final.odb $(OPENROAD_SCRIPT) scripts/vt_mix.tcl | tee $(HALT_CHECKS_DIR)/vt_mix.txt || status=1; \
	ODB=$(HALT_DIR)/final.odb $(OPENROAD_SCRIPT) scripts/forwarding_nets.tcl | tee $(HALT_CHECKS_DIR)/forwarding_nets.txt || status=1; \
	ODB=$(HALT_DIR)/final.odb SPEF=$(HALT_DIR)/final.spef CHECKS_DIR=$(HALT_CHECKS_DIR) $(OPENROAD_SCRIPT) scripts/clock_report.tcl \
	  | tee $(HALT_CHECKS_DIR)/clock_report.txt || status=1; \
	scripts/scan_shift --netlist $(HALT_DIR)/final.v --chains $(HALT_DIR)/reports/eco/scan_chains.txt \
	  --out $(HALT_CHECKS_DIR)/scan_shift | tee $(HALT_CHECKS_DIR)/scan_shift.txt || status=1; \
	scripts/reset_xcheck --netlist $(HALT_DIR)/synth.v --out $(HALT_CHECKS_DIR)/reset_xcheck \
	  | tee $(HALT_CHECKS_DIR)/reset_xcheck.txt || status=1; \
	exit $$status

# Hand-off views of the ECO's database, made as those of the signed-off one.
HALT_VIEWS_DIR ?= $(VIEWS_DIR)/halt

halt-views: $(HALT_DIR)/final.gds
	$(call make_views,$(HALT_DIR),$(HALT_VIEWS_DIR),halt_)

halt-model-compare: halt-views
	@mkdir -p $(HALT_CHECKS_DIR)
	FLOW_DIR=$(HALT_DIR) VIEWS_DIR=$(HALT_VIEWS_DIR) CHECKS_DIR=$(HALT_CHECKS_DIR) THREADS=$(THREADS) \
	  $(OPENROAD_SCRIPT) scripts/model_compare.tcl | tee $(HALT_CHECKS_DIR)/model_compare.txt

# HALT_SIGNOFF_FLAGS=--record writes the level's figures into runs/signoff.csv,
# as its first run must, since the level has no row there before it.
HALT_SIGNOFF_FLAGS ?=

halt-signoff: halt-views
	status=0; signoff run $(HALT_CONFIG) -j $(SIGNOFF_JOBS) $(HALT_SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/smew_prc_halt \
	  || status=$$?; \
	$(MAKE) halt-checks || status=1; exit $$status

# CI
# Each step ends with a line that .ci/run counts.
.PHONY: ci ci-bench ci-halt-bench ci-flow ci-early ci-floorplan

ci: ci-bench ci-halt-bench ci-flow ci-early ci-floorplan

# The function groups of both levels run at a lower priority, so that the
# flow beside them, the longest step, keeps its cores.
ci-bench:
	nice -n 10 signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_DIR)/smew_prc.bench
	@echo "ci step $@ passed"

# Release 1.1's function on the patched copies, with coverage and mutants.
ci-halt-bench: eco-sources
	nice -n 10 signoff run $(HALT_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_DIR)/halt.bench
	@echo "ci step $@ passed"

# The flow through placement, held to its constraints, macros and supplies.
ci-flow: $(FLOW_DIR)/place.odb
	$(call run_logged,check,env STAGE=check openroad -threads $(THREADS) -no_init -no_splash -exit flow/check.tcl)
	@echo "ci step $@ passed"

ci-early: $(FLOW_DIR)/place.odb
	signoff run $(CONFIG) --early $< --out $(SIGNOFF_DIR)/smew_prc.early
	@echo "ci step $@ passed"

ci-floorplan: $(FLOW_DIR)/place.odb
	ODB=$< $(OPENROAD_SCRIPT) scripts/check_floorplan.tcl
	@echo "ci step $@ passed"

early: $(FLOW_DIR)/place.odb
	signoff run $(CONFIG) --early $< --out $(SIGNOFF_DIR)/smew_prc.early

bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(SIGNOFF_DIR)/smew_prc.bench

HALT_CONFIG := signoff/smew_prc_halt.toml

.PHONY: halt-bench

halt-bench: eco-sources
	signoff run $(HALT_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_DIR)/halt.bench

model:
	$(MAKE) -C model/murphi

# Both levels: release 1.0.1 at smew_prc and its ECO, release 1.1, at
# smew_prc_halt. Two jobs: once the final database is written, the ECO's layout
# runs beside the first level's views, sign-off run and checks. The own checks
# run whatever the verdicts, and the target fails if any run or check does.
.PHONY: signoff-prc

signoff-prc: views
	status=0; signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/smew_prc || status=$$?; \
	$(MAKE) -k checks || status=1; exit $$status

signoff:
	$(MAKE) -j2 -k signoff-prc halt-signoff

clean-flow:
	rm -rf $(FLOW_DIR)
