# Layout stages of the replica partition and the top level

LAYOUT_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
LAYOUT_THREADS ?= 8
LAYOUT_PYTHON ?= python3
LAYOUT_VIEWER ?= openroad
LAYOUT_CHECK_MODES ?= func shift mbist
TYPICAL_LIBS ?= $(call kit_libs,LVT,TT) $(call kit_libs,SLVT,TT) $(MACRO_LIBS)

# GDS merge: the kit's cell layouts, and the SRAMs, which the kit ships without one
LAYOUT_TECHNOLOGY ?= $(LAYOUT_PLATFORM)/KLayout/asap7.lyt
LAYOUT_CELL_GDS ?= $(addprefix $(LAYOUT_PLATFORM)/gds/asap7sc7p5t_28_,L_220121a.gds SL_220121a.gds)
LAYOUT_EMPTY_CELLS ?= fakeram*

# kit views as synthesis reads them, slow corner for placement
layout_lefs := $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
layout_env = LAYOUT_PLATFORM=$(LAYOUT_PLATFORM) LAYOUT_DONT_USE="$(DONT_USE)" SIGNOFF_MODE=all \
  LAYOUT_ROUTE_REPAIR=$(ROUTE_REPAIR)
layout_scripts := flow/common.tcl

# A stage runs quietly into its log, which is shown in part when it fails.
# $(1) level, $(2) log, $(3) script, $(4) further settings
define layout_run
	@echo "layout of $(1): $(notdir $(basename $(2)))"
	@$($(1)_env) $(4) $(PNR) -exit -no_splash -threads $(LAYOUT_THREADS) $(3) > $(2) 2>&1 \
	  || { tail -n 40 $(2); echo "layout stage failed, see $(2)"; exit 1; }
endef

# The stop checks run in each sign-off mode, since the flow's own mode leaves
# the test controls free and so leaves their endpoints untimed on purpose.
# $(1) level, $(2) stage
define layout_checks
	@$(foreach mode,$(LAYOUT_CHECK_MODES),echo "layout of $(1): checks of $(2) in $(mode)" && \
	  $($(1)_env) SIGNOFF_MODE=$(mode) LAYOUT_CHECK_STAGE=$(2) \
	  $(PNR) -exit -no_splash -threads $(LAYOUT_THREADS) flow/checks.tcl > $($(1)_dir)/logs/$(2)_checks_$(mode).log 2>&1 \
	  || { tail -n 20 $($(1)_dir)/logs/$(2)_checks_$(mode).log; exit 1; } && ) true
endef

# replica partition
replica_dir ?= $(BUILD)/mts_replica
replica_netlist ?= $(REPLICA_NETLIST)
replica_sdc ?= constraints/mts_replica.sdc
replica_settings := flow/config/mts_replica.tcl
replica_inputs := $(replica_settings) $(replica_sdc) $(layout_scripts)
replica_env = $(layout_env) LAYOUT_LEVEL=mts_replica LAYOUT_DIR=$(replica_dir) LAYOUT_SETTINGS=$(replica_settings) \
  LAYOUT_NETLIST=$(replica_netlist) LAYOUT_SDC=$(replica_sdc) LAYOUT_PLAN=$(replica_dir)/plan.tcl \
  LAYOUT_LEFS="$(layout_lefs)" LAYOUT_LIBS="$(SLOW_LIBS)"
replica_check = $(LAYOUT_PYTHON) scripts/check_floorplan.py mts_replica --settings $(replica_settings) \
  $(addprefix --lef ,$(layout_lefs))

# A layout may take its outline from another netlist's plan, so that the
# top places it where the released partition stands.
replica_plan_netlist ?= $(replica_netlist)

$(replica_dir)/plan.tcl: $(replica_plan_netlist) $(replica_settings) flow/plan_floorplan.py flow/layout_files.py
	@mkdir -p $(replica_dir)/logs
	@echo "layout of replica: floorplan plan"
	@$(LAYOUT_PYTHON) flow/plan_floorplan.py replica --settings $(replica_settings) --netlist $(replica_plan_netlist) \
	  --module mts_replica $(addprefix --lef ,$(layout_lefs)) --output $@ > $(replica_dir)/logs/plan.log

$(replica_dir)/floorplan.odb: $(replica_dir)/plan.tcl $(replica_netlist) $(replica_inputs) flow/floorplan.tcl \
  flow/pdn_mts_replica.tcl flow/scan_swap.tcl
	$(call layout_run,replica,$(replica_dir)/logs/floorplan.log,flow/floorplan.tcl)

$(replica_dir)/global_place.odb: $(replica_dir)/floorplan.odb $(replica_inputs) flow/global_place.tcl \
  flow/scan_stitch.tcl flow/spares.tcl flow/spares_common.tcl
	$(call layout_run,replica,$(replica_dir)/logs/global_place.log,flow/global_place.tcl)

$(replica_dir)/global_place.checked: $(replica_dir)/global_place.odb flow/checks.tcl scripts/check_floorplan.py
	$(call layout_checks,replica,global_place)
	@$(replica_check) --def $(replica_dir)/global_place.def --global-placement
	@touch $@

$(replica_dir)/place.odb: $(replica_dir)/global_place.odb $(replica_inputs) flow/place.tcl
	$(call layout_run,replica,$(replica_dir)/logs/place.log,flow/place.tcl)

$(replica_dir)/place.checked: $(replica_dir)/place.odb flow/checks.tcl scripts/check_floorplan.py
	$(call layout_checks,replica,place)
	@$(replica_check) --def $(replica_dir)/place.def
	@touch $@

$(replica_dir)/clock_tree.odb: $(replica_dir)/place.odb $(replica_inputs) flow/clock_tree.tcl flow/scan_reorder.tcl
	$(call layout_run,replica,$(replica_dir)/logs/clock_tree.log,flow/clock_tree.tcl,LAYOUT_FAST_LIBS="$(FAST_LIBS)")

$(replica_dir)/route.odb: $(replica_dir)/clock_tree.odb $(replica_inputs) flow/route.tcl $(ROUTE_REPAIR)
	$(call layout_run,replica,$(replica_dir)/logs/route.log,flow/route.tcl,LAYOUT_FAST_LIBS="$(FAST_LIBS)")

$(replica_dir)/final/mts_replica.odb: $(replica_dir)/route.odb $(replica_inputs) flow/final.tcl
	$(call layout_run,replica,$(replica_dir)/logs/final.log,flow/final.tcl,LAYOUT_FAST_LIBS="$(FAST_LIBS)")

# One timing view a session, since a session with both corners gives the
# fast view the slow clock to output. TIMING_VIEW drops the SDC's drivers.
# $(1) stage, $(2) folder, $(3) corners
define partition_views
	@mkdir -p $(replica_dir)/$(2)
	$(foreach corner,$(3),$(call layout_run,replica,$(replica_dir)/logs/$(2)_$(corner).log,flow/abstract.tcl,\
	  TIMING_VIEW=1 LAYOUT_CORNER=$(corner) LAYOUT_LIBS="$($(corner)_libs)" LAYOUT_VIEW_STAGE=$(1) LAYOUT_VIEW_FOLDER=$(2))
	)
endef
slow_libs = $(SLOW_LIBS)
typical_libs = $(TYPICAL_LIBS)
fast_libs = $(FAST_LIBS)

$(replica_dir)/abstract/mts_replica.lef: $(replica_dir)/place.odb $(replica_inputs) flow/abstract.tcl
	$(call partition_views,place,abstract,slow fast)

# the routed partition's views, which the top takes once they exist
$(replica_dir)/final/mts_replica.lef: $(replica_dir)/final/mts_replica.odb $(replica_inputs) flow/abstract.tcl
	$(call partition_views,final,final,slow typical fast)

# $(1) level, $(2) LEF views, $(3) hardened blocks as NAME=GDS
define layout_gds
	@echo "layout of $(1): GDS"
	@$(LAYOUT_PYTHON) flow/merge_gds.py --def $(basename $@).def --design $(1) --technology $(LAYOUT_TECHNOLOGY) \
	  $(addprefix --lef ,$(2)) $(addprefix --gds ,$(LAYOUT_CELL_GDS)) $(addprefix --block ,$(3)) \
	  $(addprefix --allow-empty ,$(LAYOUT_EMPTY_CELLS)) --output $@ > $(dir $@)../logs/gds.log 2>&1 \
	  || { tail -n 20 $(dir $@)../logs/gds.log; exit 1; }
endef

$(replica_dir)/final/mts_replica.gds: $(replica_dir)/final/mts_replica.odb flow/merge_gds.py
	$(call layout_gds,mts_replica,$(layout_lefs))

# top level
# The top takes the routed partition's views once they exist, and the placed
# abstract until then. make signoff builds the partition first, in a make of
# its own, so that the top sees the final views.
top_dir ?= $(BUILD)/mts_top
top_netlist ?= $(TOP_NETLIST)
top_sdc ?= constraints/mts_top.sdc
top_settings := flow/config/mts_top.tcl
# a layout whose pins the top copies, as its settings' pins_from_def names
top_pins_def ?=
replica_views ?= $(if $(wildcard $(replica_dir)/final/mts_replica.lef),$(replica_dir)/final,$(replica_dir)/abstract)
top_lefs := $(layout_lefs) $(replica_views)/mts_replica.lef
top_inputs := $(top_settings) $(top_sdc) $(layout_scripts) $(replica_views)/mts_replica.lef
top_env = $(layout_env) LAYOUT_LEVEL=mts_top LAYOUT_DIR=$(top_dir) LAYOUT_SETTINGS=$(top_settings) \
  LAYOUT_NETLIST=$(top_netlist) LAYOUT_SDC=$(top_sdc) LAYOUT_PLAN=$(top_dir)/plan.tcl \
  LAYOUT_LEFS="$(top_lefs)" LAYOUT_LIBS="$(SLOW_LIBS) $(replica_views)/mts_replica_slow.lib"
top_fast_libs := LAYOUT_FAST_LIBS="$(FAST_LIBS) $(replica_views)/mts_replica_fast.lib"
top_check = $(LAYOUT_PYTHON) scripts/check_floorplan.py mts_top --settings $(top_settings) \
  $(addprefix --lef ,$(top_lefs))

$(top_dir)/plan.tcl: $(top_netlist) $(top_settings) $(replica_views)/mts_replica.lef \
  flow/plan_floorplan.py flow/layout_files.py
	@mkdir -p $(top_dir)/logs
	@echo "layout of top: floorplan plan"
	@$(LAYOUT_PYTHON) flow/plan_floorplan.py top --settings $(top_settings) --netlist $(top_netlist) \
	  --module mts_top $(addprefix --lef ,$(top_lefs)) --output $@ > $(top_dir)/logs/plan.log

$(top_dir)/floorplan.odb: $(top_dir)/plan.tcl $(top_inputs) flow/floorplan.tcl flow/pdn_mts_top.tcl \
  flow/scan_swap.tcl flow/pins_from_def.tcl $(top_pins_def)
	$(call layout_run,top,$(top_dir)/logs/floorplan.log,flow/floorplan.tcl)

$(top_dir)/global_place.odb: $(top_dir)/floorplan.odb $(top_inputs) flow/global_place.tcl flow/scan_stitch.tcl \
  flow/spares.tcl flow/spares_common.tcl
	$(call layout_run,top,$(top_dir)/logs/global_place.log,flow/global_place.tcl)

$(top_dir)/place.odb: $(top_dir)/global_place.odb $(top_inputs) flow/place.tcl
	$(call layout_run,top,$(top_dir)/logs/place.log,flow/place.tcl)

$(top_dir)/place.checked: $(top_dir)/place.odb flow/checks.tcl scripts/check_floorplan.py
	$(call layout_checks,top,place)
	@$(top_check) --def $(top_dir)/place.def
	@touch $@

$(top_dir)/clock_tree.odb: $(top_dir)/place.odb $(top_inputs) flow/clock_tree.tcl flow/scan_reorder.tcl
	$(call layout_run,top,$(top_dir)/logs/clock_tree.log,flow/clock_tree.tcl,$(top_fast_libs))

$(top_dir)/route.odb: $(top_dir)/clock_tree.odb $(top_inputs) flow/route.tcl $(ROUTE_REPAIR)
	$(call layout_run,top,$(top_dir)/logs/route.log,flow/route.tcl,$(top_fast_libs))

$(top_dir)/final/mts_top.odb: $(top_dir)/route.odb $(top_inputs) flow/final.tcl
	$(call layout_run,top,$(top_dir)/logs/final.log,flow/final.tcl,$(top_fast_libs))

$(top_dir)/final/mts_top.gds: $(top_dir)/final/mts_top.odb $(replica_dir)/final/mts_replica.gds flow/merge_gds.py
	$(call layout_gds,mts_top,$(top_lefs),mts_replica=$(replica_dir)/final/mts_replica.gds)

# hold buffers of a final database by endpoint class
$(replica_dir)/reports/hold_buffers.txt: $(replica_dir)/final/mts_replica.odb flow/hold_buffers.tcl
	@LAYOUT_DB=$< LAYOUT_REPORT=$@ $(PNR) -exit -no_splash -threads 1 flow/hold_buffers.tcl > $(replica_dir)/logs/hold_buffers.log 2>&1 \
	  || { tail -n 20 $(replica_dir)/logs/hold_buffers.log; exit 1; }

$(top_dir)/reports/hold_buffers.txt: $(top_dir)/final/mts_top.odb flow/hold_buffers.tcl
	@LAYOUT_DB=$< LAYOUT_REPORT=$@ $(PNR) -exit -no_splash -threads 1 flow/hold_buffers.tcl > $(top_dir)/logs/hold_buffers.log 2>&1 \
	  || { tail -n 20 $(top_dir)/logs/hold_buffers.log; exit 1; }

.PHONY: hold-buffers
hold-buffers: $(replica_dir)/reports/hold_buffers.txt $(top_dir)/reports/hold_buffers.txt
	@head -n 8 $^

# Structure and latency of a level's clock tree at one stage and corner, for
# example CLOCK_REPORT_STAGE=final CLOCK_REPORT_CORNER=fast with the sign-off
# extraction as CLOCK_REPORT_SPEF
CLOCK_REPORT_STAGE ?= clock_tree
CLOCK_REPORT_CORNER ?= slow
CLOCK_REPORT_SPEF ?=

.PHONY: clock-report-top
clock-report-top:
	$(call layout_run,top,$(top_dir)/logs/clock_report_$(CLOCK_REPORT_STAGE)_$(CLOCK_REPORT_CORNER).log,flow/clock_report.tcl,\
	  LAYOUT_REPORT_STAGE=$(CLOCK_REPORT_STAGE) LAYOUT_CORNER=$(CLOCK_REPORT_CORNER) LAYOUT_SPEF=$(CLOCK_REPORT_SPEF) \
	  LAYOUT_LIBS="$($(CLOCK_REPORT_CORNER)_libs) $(replica_views)/mts_replica_$(CLOCK_REPORT_CORNER).lib")

# pictures, drawn by the open viewer from the DEF
%.png: %.odb flow/picture.tcl
	@echo "picture $@"
	@LAYOUT_LEFS="$(if $(findstring mts_top,$@),$(top_lefs),$(layout_lefs))" LAYOUT_DEF=$*.def LAYOUT_IMAGE=$@ \
	  QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) -exit -no_splash flow/picture.tcl > $*_picture.log 2>&1 \
	  || { tail -n 20 $*_picture.log; exit 1; }

# the README's and the documents' small pictures of the final layouts
.PHONY: doc-pictures
doc-pictures: $(replica_dir)/final/mts_replica.odb $(top_dir)/final/mts_top.odb
	@LAYOUT_LEFS="$(layout_lefs)" LAYOUT_DEF=$(replica_dir)/final/mts_replica.def LAYOUT_IMAGE=doc/images/mts_replica.png \
	  LAYOUT_IMAGE_WIDTH=640 QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) -exit -no_splash flow/picture.tcl > $(replica_dir)/logs/doc_picture.log 2>&1
	@LAYOUT_LEFS="$(top_lefs)" LAYOUT_DEF=$(top_dir)/final/mts_top.def LAYOUT_IMAGE=doc/images/mts_top.png \
	  LAYOUT_IMAGE_WIDTH=260 QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) -exit -no_splash flow/picture.tcl > $(top_dir)/logs/doc_picture.log 2>&1
	@echo "doc/images/mts_replica.png and doc/images/mts_top.png drawn from the final DEFs"

.PHONY: floorplan-replica place-replica abstract-replica ci-place-replica route-replica final-replica views-replica
.PHONY: floorplan-top place-top route-top final-top signoff

floorplan-replica: $(replica_dir)/floorplan.odb $(replica_dir)/floorplan.png
place-replica: $(replica_dir)/place.png $(replica_dir)/place.checked
abstract-replica: $(replica_dir)/abstract/mts_replica.lef
ci-place-replica: $(replica_dir)/global_place.checked
route-replica: $(replica_dir)/route.png
final-replica: $(replica_dir)/final/mts_replica.gds $(replica_dir)/final/mts_replica.png
views-replica: $(replica_dir)/final/mts_replica.lef
floorplan-top: $(top_dir)/floorplan.odb $(top_dir)/floorplan.png
place-top: $(top_dir)/place.png $(top_dir)/place.checked
route-top: $(top_dir)/route.png
final-top: $(top_dir)/final/mts_top.gds $(top_dir)/final/mts_top.png

# Sign-off of the current base, release 1.7, from the sources. Its partition
# takes its outline from release 1.0's partition netlist and its top copies
# the pins of release 1.0's routed top, so release 1.0's levels are laid out
# too: release 1.0's partition beside release 1.7's, each at LAYOUT_THREADS,
# then release 1.0's top, then release 1.7's. Each level is built in a make
# of its own, so that a top is laid out on its routed partition's views. The
# sign-off runs go one at a time, and the top's own scripts (SIGNOFF_SCRIPTS,
# the make targets of the project's own sign-off scripts) start beside the
# typical-workload runs, each at OWN_THREADS. Every run and script goes ahead
# when an earlier one fails, and the target fails at the end.
SIGNOFF ?= signoff
SIGNOFF_SCRIPTS ?=
SIGNOFF_FLAGS ?=
SIGNOFF_LOGS := $(BUILD)/signoff_logs

# The top's drop analysis is fed at its bumps, whose places follow the die,
# which is release 1.0's.
BUMP_SOURCES = $(LAYOUT_PYTHON) scripts/bump_sources.py --bumps $(top_dir)/reports/bumps.txt \
  --settings $(top_settings)
bump_configs := signoff/mts_top_repair.toml

.PHONY: bump-sources
bump-sources: $(top_dir)/floorplan.odb
	@for config in $(bump_configs); do $(BUMP_SOURCES) --config $$config || exit 1; done

.PHONY: signoff-layouts
signoff-layouts:
	@mkdir -p $(SIGNOFF_LOGS)
	$(MAKE) synth-replica
	@$(MAKE) final-replica views-replica > $(SIGNOFF_LOGS)/layouts_released.log 2>&1 & released=$$!; \
	status=0; \
	$(MAKE) repair-sources repair-synth repair-replica > $(SIGNOFF_LOGS)/layouts_repair.log 2>&1 \
	  || { tail -n 30 $(SIGNOFF_LOGS)/layouts_repair.log; status=1; }; \
	wait $$released || { tail -n 30 $(SIGNOFF_LOGS)/layouts_released.log; status=1; }; \
	[ $$status -eq 0 ] || { echo "sign-off: a layout failed, see $(SIGNOFF_LOGS)"; exit 1; }
	$(MAKE) final-top
	$(MAKE) repair-top repair-macro-clocks

# The typical workload's power of the current base, the partition before its
# top, which counts it at that figure. make typical-power runs them alone and
# writes the partition's figure into the top's configuration, which make
# signoff only checks.
typical_pairs := mts_replica_repair_typical:mts_top_repair_typical
PARTITION_POWER = $(LAYOUT_PYTHON) scripts/partition_power.py

.PHONY: typical-power
typical-power:
	@for pair in $(typical_pairs); do \
	  partition=$${pair%:*}; top=$${pair#*:}; \
	  $(SIGNOFF) run signoff/$$partition.toml --only power || exit 1; \
	  $(PARTITION_POWER) --report $(BUILD)/signoff/$$partition/report.json --config signoff/$$top.toml || exit 1; \
	  $(SIGNOFF) run signoff/$$top.toml --only power || exit 1; \
	done

signoff:
	@rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS)
	$(MAKE) signoff-layouts
	@for config in $(bump_configs); do $(BUMP_SOURCES) --config $$config --check || exit 1; done
	@failed=""; \
	$(SIGNOFF) run signoff/mts_replica_repair.toml $(SIGNOFF_FLAGS) || failed="$$failed mts_replica_repair"; \
	$(SIGNOFF) run signoff/mts_top_repair.toml $(SIGNOFF_FLAGS) || failed="$$failed mts_top_repair"; \
	( status=0; for target in $(SIGNOFF_SCRIPTS); do \
	    $(MAKE) $$target $(REPAIR_OWN_SIGNOFF) >> $(SIGNOFF_LOGS)/own_scripts.log 2>&1 \
	      || { status=1; echo "$$target failed" >> $(SIGNOFF_LOGS)/own_scripts.log; }; \
	  done; echo $$status > $(SIGNOFF_LOGS)/own_scripts.status ) & \
	for pair in $(typical_pairs); do \
	  partition=$${pair%:*}; top=$${pair#*:}; \
	  $(SIGNOFF) run signoff/$$partition.toml --only power || failed="$$failed $$partition"; \
	  $(PARTITION_POWER) --report $(BUILD)/signoff/$$partition/report.json --config signoff/$$top.toml --check \
	    || failed="$$failed $$top"; \
	  $(SIGNOFF) run signoff/$$top.toml --only power || failed="$$failed $$top"; \
	done; \
	wait; \
	echo "own scripts on mts_top_repair:"; \
	grep -E '^(scan shift|four-state|flat timing|targets)[^ ]*: ' $(SIGNOFF_LOGS)/own_scripts.log; \
	[ "$$(cat $(SIGNOFF_LOGS)/own_scripts.status 2>/dev/null)" = 0 ] || failed="$$failed own-scripts"; \
	if [ -n "$$failed" ]; then echo "sign-off failed:$$failed"; exit 1; fi

# Release 1.7 is the current base, so its release target is make signoff with
# its logs in a folder of their own.
.PHONY: signoff-release-1.7
signoff-release-1.7:
	$(MAKE) signoff SIGNOFF_LOGS=$(SIGNOFF_LOGS)/release_1.7

# Releases 1.0 to 1.6 are built and signed off from a commit that holds their
# released inputs, by that commit's own target, in a worktree of it. Release
# 1.4 keeps its last commit, since release 1.5 took over its configurations;
# the others run at the last commit before release 1.7, whose grade
# constraints time the BIST select. Each worktree is placed beside this
# checkout, so that the sign-off command finds beside it the same locked copy
# as here. make release-tree-N sets up a release's worktree alone.
RELEASES_COMMIT := 4169d9b
RELEASE_1_4_COMMIT := 197306d
pinned_releases := 1.0 1.1 1.2 1.3 1.4 1.5 1.6
release_commit = $(if $(filter 1.4,$(1)),$(RELEASE_1_4_COMMIT),$(RELEASES_COMMIT))
release_tree = $(abspath $(CURDIR)/..)/$(notdir $(CURDIR))_release_$(call release_commit,$(1))

.PHONY: $(addprefix release-tree-,$(pinned_releases)) $(addprefix signoff-release-,$(pinned_releases))
$(addprefix release-tree-,$(pinned_releases)): release-tree-%:
	@test -d $(call release_tree,$*) || git worktree add --detach $(call release_tree,$*) $(call release_commit,$*)
	@test "$$(git -C $(call release_tree,$*) rev-parse HEAD)" = "$$(git rev-parse $(call release_commit,$*)^{commit})" \
	  || { echo "$(call release_tree,$*) is not at $(call release_commit,$*)"; exit 1; }
	@echo "release $* builds in $(call release_tree,$*)"

$(addprefix signoff-release-,$(pinned_releases)): signoff-release-%: release-tree-%
	$(MAKE) -C $(call release_tree,$*) signoff-release-$* SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" \
	  THREADS=$(THREADS) LAYOUT_THREADS=$(LAYOUT_THREADS)

# Clock arrival at the SRAMs and their gates against the registers, and the
# slack of their paths, one corner a session, in the level's own layout
# variables
macro_clock_reports = $(foreach corner,slow fast,$(1)/reports/macro_clocks_$(corner).txt)

macro-clocks-replica-%:
	$(call layout_run,replica,$(replica_dir)/logs/macro_clocks_$*.log,flow/macro_clocks.tcl,LAYOUT_CORNER=$* LAYOUT_LIBS="$($*_libs)")

macro-clocks-top-%:
	$(call layout_run,top,$(top_dir)/logs/macro_clocks_$*.log,flow/macro_clocks.tcl,\
	  LAYOUT_CORNER=$* LAYOUT_LIBS="$($*_libs) $(replica_views)/mts_replica_$*.lib")

# spare islands of a final layout, for levels whose settings have them
$(replica_dir)/reports/spares_final.txt: $(replica_dir)/final/mts_replica.odb flow/spare_report.tcl flow/spares_common.tcl
	@$(replica_env) $(PNR) -exit -no_splash -threads 1 flow/spare_report.tcl > $(replica_dir)/logs/spare_report.log 2>&1 \
	  || { tail -n 20 $(replica_dir)/logs/spare_report.log; exit 1; }

$(top_dir)/reports/spares_final.txt: $(top_dir)/final/mts_top.odb flow/spare_report.tcl flow/spares_common.tcl
	@$(top_env) $(PNR) -exit -no_splash -threads 1 flow/spare_report.tcl > $(top_dir)/logs/spare_report.log 2>&1 \
	  || { tail -n 20 $(top_dir)/logs/spare_report.log; exit 1; }
