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
THREADS ?= 8
FLOW_DIR ?= build/flow
SIGNOFF_DIR ?= build/signoff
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
# extracted parasitics, and only the nets that the repair touched are routed again.
$(STAMPS)/eco.sha: $(FLOW_DIR)/route.odb FORCE
	$(call stamp,$< $(COMMON) flow/eco.tcl flow/extract.tcl flow/clock_balance.tcl flow/clock_trim.tcl,$(THREADS))

$(FLOW_DIR)/eco.odb: $(STAMPS)/eco.sha
	$(call run_logged,eco_extract,env STAGE=eco EXTRACT_FROM=route openroad -threads $(THREADS) -no_init -no_splash -exit flow/extract.tcl)
	$(call openroad_stage,eco)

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

views: $(FLOW_DIR)/final.gds
	@mkdir -p $(VIEWS_DIR)
	$(call run_logged,views_slow,env STAGE=views VIEW_CORNER=slow VIEW_STEP=constraints VIEWS_DIR=$(VIEWS_DIR) openroad -threads $(THREADS) -no_init -no_splash -exit flow/views.tcl)
	$(call run_logged,views_slow_model,env STAGE=views VIEW_CORNER=slow VIEW_STEP=model VIEWS_DIR=$(VIEWS_DIR) openroad -threads $(THREADS) -no_init -no_splash -exit flow/views.tcl)
	$(call run_logged,views_fast,env STAGE=views VIEW_CORNER=fast VIEW_STEP=constraints VIEWS_DIR=$(VIEWS_DIR) openroad -threads $(THREADS) -no_init -no_splash -exit flow/views.tcl)
	$(call run_logged,views_fast_model,env STAGE=views VIEW_CORNER=fast VIEW_STEP=model VIEWS_DIR=$(VIEWS_DIR) openroad -threads $(THREADS) -no_init -no_splash -exit flow/views.tcl)
	cp $(FLOW_DIR)/final.gds $(VIEWS_DIR)/smew_prc.gds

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

# CI
# Each step ends with a line that .ci/run counts.
.PHONY: ci ci-bench ci-flow ci-early ci-floorplan

ci: ci-bench ci-flow ci-early ci-floorplan

ci-bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_DIR)/smew_prc.bench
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

# The own checks run whatever the verdict, and the target fails if either does.
signoff: views
	status=0; signoff run $(CONFIG) --out $(SIGNOFF_DIR)/smew_prc || status=$$?; \
	$(MAKE) -k checks || status=1; exit $$status

clean-flow:
	rm -rf $(FLOW_DIR)
