# ============================================================================
# Makefile  DAVOS-SSD implementation flow and landing checks
# ============================================================================
SHELL         := /bin/bash
.SHELLFLAGS   := -o pipefail -ec
.DEFAULT_GOAL := place

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 8
WORK      := build/flow
RESULTS   := $(WORK)/results/asap7/davos_ssd/base
CLOSURE   := $(WORK)/results/asap7/davos_ssd/closure
REPORTS   := $(WORK)/reports/asap7/davos_ssd/base
STAMPS    := $(WORK)/stamps

# ----------------------------------------------------------------------------
# Cell-use plan
# ----------------------------------------------------------------------------
# The platform sets DONT_USE_CELLS unconditionally, so the whole list is
# given on the command line. The list is for the installed kit.
#   *x1p*, *xp*   fractional drives, weak and hard to reach on M1 (platform)
#   SDF*          scan flops, placed only by the scan swap after floorplan
#   ICG*          clock gates, instantiated only through the clock_gate wrapper
#   DFFHQx4       the only flop with Q, and it has no scan twin
# SLVT is kept from synthesis in flow/config.mk and left to the resizer.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
         DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
         WORK_HOME=$(CURDIR)/$(WORK) \
         NUM_CORES=$(NUM_CORES) \
         DONT_USE_CELLS='$(DONT_USE)'

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage is redone when the digest of its inputs changes, never because of
# file dates, so a fresh checkout reuses an existing build/. Each digest
# holds the one before it, so a change reruns every later stage. The
# database of each stage is the input of the next.
digest  = $(shell { $(foreach file,$(sort $(1)),echo '$(file)'; cat '$(file)';) echo '$(2)'; } | sha1sum | cut -c1-16)
section = $(shell awk -v want='$(1)' '/^\# ---/ {ruled = 1; next} ruled && /^\# / {name = substr($$0, 3)} {ruled = 0} name == want || name == ""' flow/config.mk | sha1sum | cut -c1-16)

RTL_FILES := $(sort $(wildcard rtl/*.sv))
SCAN_TCL  := $(wildcard flow/scan.tcl)

netlist_key   := $(call digest,$(RTL_FILES) flow/synth.tcl,$(call section,Design) $(call section,Synthesis) $(DONT_USE))
synth_key     := $(call digest,constraints/func.sdc,$(netlist_key))
floorplan_key := $(call digest,flow/setup.tcl flow/floorplan.tcl flow/region_sizing.tcl flow/pins.tcl constraints/pin_order.csv flow/post_floorplan.tcl flow/macros.tcl flow/pdn.tcl flow/post_pdn.tcl flow/parasitics.tcl $(SCAN_TCL),$(synth_key) $(call section,Floorplan))
gplace_key    := $(call digest,flow/post_global_place.tcl,$(floorplan_key) $(call section,Placement))
place_key     := $(call digest,,$(gplace_key))
cts_key       := $(call digest,flow/clock.tcl flow/clock_balance.tcl flow/post_cts.tcl constraints/func.sdc,$(place_key) $(call section,Clock tree))
route_key     := $(call digest,flow/post_global_route.tcl,$(cts_key) $(call section,Routing))
final_key     := $(call digest,,$(route_key) $(call section,Final))
closure_key   := $(call digest,flow/closure.tcl flow/route.tcl flow/post_route.tcl flow/clock_balance.tcl flow/setup.tcl constraints/func.sdc,$(final_key) $(call section,Closure))

# Run the ORFS steps of a stage, then replace the stage's stamp. A third
# argument names another ORFS command line.
define run_stage
	@mkdir -p $(STAMPS)
	@echo "=== $(1): $(2)"
	@start=$$SECONDS; $(or $(3),$(ORFS)) $(2); echo "=== $(1): $$((SECONDS - start)) s"
	@rm -f $(STAMPS)/$(1).*
	@touch $@
endef

# Copy a routed database into a flow variant as its 6_0_routed start: the
# database, its extraction, the named SDC and the scan chain file.
define routed_start
	@mkdir -p $(2)
	@for kind in odb spef; do cp $(1)/6_final.$$kind $(2)/6_0_routed.$$kind; done
	@cp $(1)/$(3) $(2)/6_0_routed.sdc
	@cp $(1)/davos_ssd.scan $(2)/davos_ssd.scan
endef

# Detailed route of a routed-database edit, in a session of its own
# (flow/route.tcl). A route that stops on DRT-1231 writes the database back
# with more wires taken out and leaves 6_1_release.retry, and is run again in
# a new session, since a second route in the same session kept the first
# one's markers (run r15).
define route_edit
	@rm -f $(3)/6_1_fill.odb $(3)/6_1_fill.sdc
	@start=$$SECONDS; for attempt in 1 2 3 4 5 6 7; do \
	  echo "=== $(2) route: attempt $$attempt"; \
	  if ! $(1) FLOW_VARIANT=$(2) run RUN_SCRIPT=$(CURDIR)/flow/route.tcl \
	    RUN_LOG_NAME_STEM=6_$(2)_route_$$attempt ROUTE_DRC_REPORT=6_$(2)_drc.rpt; then \
	    echo "=== $(2) route: attempt $$attempt failed"; exit 1; \
	  fi; \
	  if [ ! -f $(3)/6_1_release.retry ]; then \
	    echo "=== $(2) route: $$attempt attempts, $$((SECONDS - start)) s"; exit 0; \
	  fi; \
	done; \
	echo "=== $(2) route: still stopped on DRT-1231 after 7 attempts"; exit 1
endef

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
.PHONY: netlist synth floorplan global_place place cts route final closure
netlist:      $(STAMPS)/netlist.$(netlist_key)
synth:        $(STAMPS)/synth.$(synth_key)
floorplan:    $(STAMPS)/floorplan.$(floorplan_key)
global_place: $(STAMPS)/global_place.$(gplace_key)
place:        $(STAMPS)/place.$(place_key)
cts:          $(STAMPS)/cts.$(cts_key)
route:        $(STAMPS)/route.$(route_key)
final:        $(STAMPS)/final.$(final_key)
closure:      $(STAMPS)/closure.$(closure_key)

# The netlist does not depend on the constraints, which synthesis only copies
# into its database: a change of constraints reruns that copy alone. The
# sign-off configuration reads the synthesized netlist as 1_synth.v.
$(STAMPS)/netlist.$(netlist_key):
	$(call run_stage,netlist,do-yosys-canonicalize do-yosys)
	@cp $(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.v

$(STAMPS)/synth.$(synth_key): $(STAMPS)/netlist.$(netlist_key)
	@cp constraints/func.sdc $(RESULTS)/1_2_yosys.sdc
	$(call run_stage,synth,do-1_synth)

$(STAMPS)/floorplan.$(floorplan_key): $(STAMPS)/synth.$(synth_key)
	$(call run_stage,floorplan,do-floorplan)

$(STAMPS)/global_place.$(gplace_key): $(STAMPS)/floorplan.$(floorplan_key)
	$(call run_stage,global_place,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

$(STAMPS)/place.$(place_key): $(STAMPS)/global_place.$(gplace_key)
	$(call run_stage,place,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

$(STAMPS)/cts.$(cts_key): $(STAMPS)/place.$(place_key)
	$(call run_stage,cts,do-cts)

$(STAMPS)/route.$(route_key): $(STAMPS)/cts.$(cts_key)
	$(call run_stage,route,do-route)

$(STAMPS)/final.$(final_key): $(STAMPS)/route.$(route_key)
	$(call run_stage,final,do-finish do-gds)

# The closure works on a copy of the finished database in a flow variant of
# its own, so the routed database stays as the flow wrote it. Its finish
# writes the signed-off 6_final views there.
$(STAMPS)/closure.$(closure_key): $(STAMPS)/final.$(final_key)
	$(call routed_start,$(RESULTS),$(CLOSURE),6_final.sdc)
	$(call run_stage,closure,FLOW_VARIANT=closure run RUN_SCRIPT=$(CURDIR)/flow/closure.tcl RUN_LOG_NAME_STEM=6_closure)
	@rm -f $@
	$(call route_edit,$(ORFS),closure,$(CLOSURE))
	$(call run_stage,closure,FLOW_VARIANT=closure do-6_report do-gds)

# ----------------------------------------------------------------------------
# Kit-update ECO
# ----------------------------------------------------------------------------
# The updated kit is built from the installed one under build/kit. The ECO
# starts from a copy of the frozen database (the closure stage's 6_final) in
# a flow variant of its own (eco_first), on the updated kit: the banned
# cells are replaced in a session without Liberty (eco/replace.tcl), then
# eco/eco.tcl times and repairs on the frozen wires and routes what it
# touched. eco/final.tcl then repairs on the ECO's own extracted wires and
# routes what it touched, in the variant eco: the ECO database. The first
# route lengthened nets past the slew margin that its repair had met (a
# 312.3 ps slew against 320 ps in run r15), and left timing misses on the
# r10 frozen database (run r12).
KIT       := build/kit
ECO_FIRST := $(WORK)/results/asap7/davos_ssd/eco_first
ECO       := $(WORK)/results/asap7/davos_ssd/eco
ORFS_ECO   = $(subst $(CURDIR)/flow/config.mk,$(CURDIR)/eco/config.mk,$(ORFS))

kit_key  := $(call digest,eco/kit.py,)
eco_key  := $(call digest,eco/banned.tcl eco/replace.tcl eco/eco.tcl eco/final.tcl eco/config.mk flow/route.tcl flow/post_route.tcl flow/clock_balance.tcl flow/setup.tcl constraints/func.sdc,$(closure_key) $(kit_key))

.PHONY: kit eco
kit: $(STAMPS)/kit.$(kit_key)
eco: $(STAMPS)/eco.$(eco_key)

$(STAMPS)/kit.$(kit_key):
	@mkdir -p $(STAMPS)
	python3 eco/kit.py --out $(KIT)
	@rm -f $(STAMPS)/kit.*
	@touch $@

$(STAMPS)/eco.$(eco_key): $(STAMPS)/closure.$(closure_key) $(STAMPS)/kit.$(kit_key)
	$(call routed_start,$(CLOSURE),$(ECO_FIRST),6_1_fill.sdc)
	$(call run_stage,eco,FLOW_VARIANT=eco_first run RUN_SCRIPT=$(CURDIR)/eco/replace.tcl RUN_LOG_NAME_STEM=6_eco_replace,$(ORFS_ECO))
	@rm -f $@
	$(call run_stage,eco,FLOW_VARIANT=eco_first run RUN_SCRIPT=$(CURDIR)/eco/eco.tcl RUN_LOG_NAME_STEM=6_eco,$(ORFS_ECO))
	@rm -f $@
	$(call route_edit,$(ORFS_ECO),eco_first,$(ECO_FIRST))
	$(call run_stage,eco,FLOW_VARIANT=eco_first do-6_report,$(ORFS_ECO))
	@rm -f $@
	$(call routed_start,$(ECO_FIRST),$(ECO),6_1_fill.sdc)
	$(call run_stage,eco,FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/eco/final.tcl RUN_LOG_NAME_STEM=6_eco_final,$(ORFS_ECO))
	@rm -f $@
	$(call route_edit,$(ORFS_ECO),eco,$(ECO))
	$(call run_stage,eco,FLOW_VARIANT=eco do-6_report do-gds,$(ORFS_ECO))

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# GDS, abstract, Liberty at SS, TT and FF, netlist, SPEF and SDC of the frozen
# and kit-update ECO databases. Each corner takes sign-off's extraction where it
# exists and the flow's otherwise, so a new extraction, told apart by its
# size and last lines, builds the views again.
VIEWS       := build/views
VIEWS_FILES := flow/views.sh flow/views.tcl checks/pin_order.py \
               constraints/func.sdc constraints/shift.sdc constraints/pin_order.csv
extraction   = $(shell for file in $(sort $(wildcard $(1)/*.spef)); do \
                 echo $$file; stat -c %s $$file; tail -c 4096 $$file; done | sha1sum | cut -c1-16)

frozen_views_key := $(call digest,$(VIEWS_FILES),$(closure_key) $(call extraction,build/signoff/davos_ssd/parasitics))
eco_views_key    := $(call digest,$(VIEWS_FILES),$(eco_key) $(call extraction,build/signoff/davos_ssd_eco/parasitics))

.PHONY: views views-frozen views-eco
views: views-frozen views-eco
views-frozen: $(STAMPS)/views_frozen.$(frozen_views_key)
views-eco:    $(STAMPS)/views_eco.$(eco_views_key)

$(STAMPS)/views_frozen.$(frozen_views_key): $(STAMPS)/closure.$(closure_key)
	bash flow/views.sh frozen $(CLOSURE) flow/config.mk build/signoff/davos_ssd/parasitics $(VIEWS)/frozen
	@rm -f $(STAMPS)/views_frozen.*
	@touch $@

$(STAMPS)/views_eco.$(eco_views_key): $(STAMPS)/eco.$(eco_key)
	bash flow/views.sh eco $(ECO) eco/config.mk build/signoff/davos_ssd_eco/parasitics $(VIEWS)/eco
	@rm -f $(STAMPS)/views_eco.*
	@touch $@

# ----------------------------------------------------------------------------
# Landing checks
# ----------------------------------------------------------------------------
# Synthesis through global placement, then the constraints, macros and
# supplies are checked on the placed database.
.PHONY: ci ci-place print-placed-odb report-place picture picture-final
ci:
	bash tests/ci.sh

ci-place: global_place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks

print-placed-odb:
	@echo $(RESULTS)/3_3_place_gp.odb

# Placed timing at SS by unit, for the RTL owners.
report-place: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_place_report

# Picture of the placed block, cells coloured by unit.
picture: place
	PICTURE_ODB=$(RESULTS)/3_place.odb PICTURE_BOXES=$(REPORTS)/3_place_boxes.txt \
	  openroad -no_init -threads 1 -exit flow/picture.tcl > $(REPORTS)/3_place_picture.log
	python3 flow/picture.py $(REPORTS)/3_place_boxes.txt $(REPORTS)/3_place.png

# Pictures of the frozen and ECO databases
picture-final: closure eco
	for variant in closure eco; do \
	  dir=$(WORK)/results/asap7/davos_ssd/$$variant; \
	  PICTURE_ODB=$$dir/6_final.odb PICTURE_BOXES=$$dir/6_final_boxes.txt \
	    openroad -no_init -threads 1 -exit flow/picture.tcl > $$dir/6_final_picture.log; \
	  python3 flow/picture.py $$dir/6_final_boxes.txt $$dir/6_final.png; \
	done

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Every stage to GDS, then the sign-off command and the project's own checks
# of the targets that it doesn't measure. Both run even if the first fails.
# SIGNOFF_ARGS passes options such as --record to the sign-off command.
# The stages run one after another, as `make eco` runs them; each
# database's sign-off starts as soon as that database is written and runs
# beside the next stage, so give SIGNOFF_ARGS a -j that leaves the flow's
# eight threads their cores (-j 7 on 15). Each sign-off's output goes to
# build/signoff_make/NAME.log and is printed when all have ended.
SIGNOFF_ARGS ?=
SIGNOFF_LOGS := build/signoff_make
signoff_one = ( s=0; signoff run signoff/$(1).toml $(SIGNOFF_ARGS) || s=1; \
	  bash tests/signoff_checks.sh $(2) || s=1; exit $$s ) > $(SIGNOFF_LOGS)/$(1).log 2>&1
.PHONY: signoff
signoff:
	rm -rf $(SIGNOFF_LOGS); mkdir -p $(SIGNOFF_LOGS); \
	status=0; pids=""; \
	if $(MAKE) closure; then \
	  $(call signoff_one,davos_ssd,closure) & pids="$$pids $$!"; \
	  if $(MAKE) eco; then \
	    $(call signoff_one,davos_ssd_eco,eco) & pids="$$pids $$!"; \
	  else status=1; fi; \
	else status=1; fi; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for name in davos_ssd davos_ssd_eco; do \
	  if [ -f $(SIGNOFF_LOGS)/$$name.log ]; then \
	    echo "=== sign-off and own checks of $$name"; cat $(SIGNOFF_LOGS)/$$name.log; \
	  else echo "=== $$name: not signed off, its stage failed"; fi; \
	done; \
	exit $$status

# The frozen database on the updated kit, before the ECO
.PHONY: signoff-before
signoff-before: closure kit
	status=0; \
	signoff run signoff/davos_ssd_eco.toml -D database=closure --out build/signoff/before || status=1; \
	SIGNOFF_OUT=build/signoff/before bash tests/signoff_checks.sh before || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Housekeeping
# ----------------------------------------------------------------------------
.PHONY: clean-flow
clean-flow:
	rm -rf $(WORK)
