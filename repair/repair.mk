# Release 1.7: release 1.6's function with every parity report kept until its
# place is repaired, laid out again in release 1.5's settings. Release 1.6's
# sources with the mend's patches go into $(REPAIR_SRC).

# Settings borrowed from earlier releases: the 1.1 GHz grade's constraints
# (release 1.2), the patches of release 1.4's sources and release 1.5's
# layout settings, which source the spare base's.
GRADE_SDC_TOP := constraints/mts_top_1100.sdc
GRADE_SDC_REPLICA := constraints/mts_replica_1100.sdc
LP_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch) eco/metal_rtl.patch $(wildcard eco/metal_tb.patch) \
  lp/rtl.patch $(wildcard lp/tb.patch)
LP_SETTINGS_REPLICA := flow/config/mts_replica_lp.tcl
LP_SETTINGS_TOP := flow/config/mts_top_lp.tcl

REPAIR_SRC := $(BUILD)/repair/src
REPAIR_PATCHES := $(LP_PATCHES) spin/rtl.patch $(wildcard spin/tb.patch) repair/rtl.patch $(wildcard repair/tb.patch)
REPAIR_RTL_FILES := $(patsubst rtl/%,$(REPAIR_SRC)/rtl/%,$(RTL_FILES))

.PHONY: repair-sources
repair-sources: $(REPAIR_SRC)/patched

$(REPAIR_SRC)/patched: $(REPAIR_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.sv model/*.py)
	$(call patch_sources,$(REPAIR_SRC),$(REPAIR_PATCHES))

$(REPAIR_RTL_FILES): $(REPAIR_SRC)/patched
	@:

# Both levels are synthesized against the grade's constraints, which time the
# BIST select in every mode.
REPAIR_REPLICA_DIR := $(BUILD)/mts_replica_repair
REPAIR_TOP_DIR := $(BUILD)/mts_top_repair
REPAIR_REPLICA_NETLIST := $(REPAIR_REPLICA_DIR)/synth/mts_replica.v
REPAIR_TOP_NETLIST := $(REPAIR_TOP_DIR)/synth/mts_top.v

.PHONY: repair-synth repair-synth-top
repair-synth: $(REPAIR_REPLICA_NETLIST) $(REPAIR_TOP_NETLIST)
repair-synth-top: $(REPAIR_TOP_NETLIST)

$(REPAIR_REPLICA_NETLIST): RTL_FILES := $(REPAIR_RTL_FILES)
$(REPAIR_REPLICA_NETLIST): synth_sdc := $(GRADE_SDC_REPLICA)
$(REPAIR_REPLICA_NETLIST): $(REPAIR_RTL_FILES) $(GRADE_SDC_REPLICA) tools/synth.tcl
	$(call synthesize,mts_replica,,reset)

$(REPAIR_TOP_NETLIST): RTL_FILES := $(REPAIR_RTL_FILES)
$(REPAIR_TOP_NETLIST): synth_sdc := $(GRADE_SDC_TOP)
$(REPAIR_TOP_NETLIST): $(REPAIR_RTL_FILES) $(GRADE_SDC_TOP) tools/synth.tcl
	$(call synthesize,mts_top,mts_replica,rst_n trst_n)
	@test $$(grep -c '^ *mts_replica u_replica[0-3] ' $@) -eq 4 || { echo "$@ lacks the four partitions"; exit 1; }

# Layouts in release 1.5's settings and outlines: the partition takes its
# outline from the released partition's plan, and the top copies the
# released top's pins.
REPAIR_REPLICA_LAYOUT = replica_dir=$(REPAIR_REPLICA_DIR) replica_netlist=$(REPAIR_REPLICA_NETLIST) \
  replica_plan_netlist=$(REPLICA_NETLIST) \
  replica_sdc=$(GRADE_SDC_REPLICA) replica_settings=$(LP_SETTINGS_REPLICA)
REPAIR_TOP_LAYOUT = $(REPAIR_REPLICA_LAYOUT) top_dir=$(REPAIR_TOP_DIR) top_netlist=$(REPAIR_TOP_NETLIST) \
  top_sdc=$(GRADE_SDC_TOP) top_settings=$(LP_SETTINGS_TOP) top_pins_def=$(top_dir)/final/mts_top.def

.PHONY: repair-replica repair-top repair-layout
repair-replica: $(REPAIR_REPLICA_NETLIST) $(REPLICA_NETLIST)
	$(MAKE) final-replica views-replica $(REPAIR_REPLICA_DIR)/reports/spares_final.txt $(REPAIR_REPLICA_LAYOUT)

repair-top: $(REPAIR_TOP_NETLIST) $(top_dir)/final/mts_top.odb $(REPAIR_TOP_DIR)/start/mts_top.def
	$(MAKE) final-top $(REPAIR_TOP_DIR)/reports/spares_final.txt $(REPAIR_TOP_LAYOUT)

# The frozen check holds the top to release 1.0's outline, ports and pins. It
# reads its start with this configuration's partition view, whose parity pins
# differ from release 1.0's, so it starts from release 1.0's routed top with
# the four partitions taken out.
$(REPAIR_TOP_DIR)/start/mts_top.def: $(top_dir)/final/mts_top.odb flow/outline_def.tcl
	@mkdir -p $(@D)
	@LAYOUT_LEFS="$(layout_lefs) $(replica_dir)/final/mts_replica.lef" LAYOUT_DEF=$(top_dir)/final/mts_top.def \
	  LAYOUT_OUTPUT=$@ $(PNR) -exit -no_splash -threads 1 flow/outline_def.tcl > $(@D)/outline.log 2>&1 \
	  || { tail -n 20 $(@D)/outline.log; exit 1; }
	@echo "release 1.0's outline, ports and pins in $@"

repair-layout:
	$(MAKE) repair-replica
	$(MAKE) repair-top

# CI's partition: through global placement with the stop and floorplan
# checks, then the placed netlist, whose chains are stitched, against the RTL
.PHONY: repair-ci-place repair-equivalence
repair-ci-place: $(REPAIR_REPLICA_NETLIST) $(REPLICA_NETLIST)
	$(MAKE) ci-place-replica $(REPAIR_REPLICA_LAYOUT)

repair-equivalence: $(REPAIR_SRC)/patched
	$(MAKE) equivalence-replica EQUIV_REPLICA_NETLIST=$(REPAIR_REPLICA_DIR)/global_place.v \
	  EQUIV_REPLICA_STAGES=$(REPAIR_REPLICA_DIR)/synth/stages EQUIV_RTL_FILES="$(REPAIR_RTL_FILES)" \
	  EQUIV_REPLICA_DIR=$(REPAIR_REPLICA_DIR)/equivalence EQUIV_SCAN=1

# SRAM clock reports, one corner a session
$(REPAIR_REPLICA_DIR)/reports/macro_clocks_%.txt: $(REPAIR_REPLICA_DIR)/final/mts_replica.odb flow/macro_clocks.tcl
	$(MAKE) --no-print-directory macro-clocks-replica-$* $(REPAIR_REPLICA_LAYOUT)

$(REPAIR_TOP_DIR)/reports/macro_clocks_%.txt: $(REPAIR_TOP_DIR)/final/mts_top.odb flow/macro_clocks.tcl
	$(MAKE) --no-print-directory macro-clocks-top-$* $(REPAIR_TOP_LAYOUT)

.PHONY: repair-macro-clocks repair-clock-report
repair-macro-clocks: $(foreach dir,$(REPAIR_REPLICA_DIR) $(REPAIR_TOP_DIR),$(call macro_clock_reports,$(dir)))

repair-clock-report:
	$(MAKE) --no-print-directory clock-report-top $(REPAIR_TOP_LAYOUT)

# the project's own sign-off scripts on release 1.7's top
REPAIR_OWN_TOP_RUN ?= $(BUILD)/signoff/mts_top_repair
REPAIR_OWN_PARTITION_RUN ?= $(BUILD)/signoff/mts_replica_repair
REPAIR_OWN_SIGNOFF = OWN_SIGNOFF=$(BUILD)/own_signoff_repair OWN_TOP_RUN=$(REPAIR_OWN_TOP_RUN) \
  OWN_PARTITION_RUN=$(REPAIR_OWN_PARTITION_RUN) \
  OWN_TOP_NETLIST=$(REPAIR_TOP_DIR)/final/mts_top.v OWN_TOP_DEF=$(REPAIR_TOP_DIR)/final/mts_top.def \
  OWN_REPLICA_NETLIST=$(REPAIR_REPLICA_DIR)/final/mts_replica.v OWN_REPLICA_DEF=$(REPAIR_REPLICA_DIR)/final/mts_replica.def \
  OWN_REPLICA_LEF=$(REPAIR_REPLICA_DIR)/final/mts_replica.lef \
  OWN_RTL_FILES="$(REPAIR_RTL_FILES)" OWN_TOP_SDC=$(GRADE_SDC_TOP) OWN_TOP_SETTINGS=$(LP_SETTINGS_TOP) \
  TARGETS_PORT_SPREAD=30

.PHONY: repair-signoff-scripts
repair-signoff-scripts: $(REPAIR_SRC)/patched
	@for target in $(SIGNOFF_SCRIPTS); do $(MAKE) $$target $(REPAIR_OWN_SIGNOFF) || exit 1; done

repair-signoff-%: $(REPAIR_SRC)/patched
	@$(MAKE) --no-print-directory signoff-$* $(REPAIR_OWN_SIGNOFF)

# hand-off views of both levels
.PHONY: repair-views
repair-views:
	$(MAKE) views-replica-files $(REPAIR_REPLICA_LAYOUT) replica_views_dir=$(VIEWS_DIR)/mts_replica_repair
	$(MAKE) views-top-files $(REPAIR_TOP_LAYOUT) replica_views_dir=$(VIEWS_DIR)/mts_replica_repair \
	  top_views_dir=$(VIEWS_DIR)/mts_top_repair

# the document picture of release 1.7's top
.PHONY: repair-picture
repair-picture: $(REPAIR_TOP_DIR)/final/mts_top.odb
	@LAYOUT_LEFS="$(layout_lefs) $(REPAIR_REPLICA_DIR)/final/mts_replica.lef" LAYOUT_DEF=$(REPAIR_TOP_DIR)/final/mts_top.def \
	  LAYOUT_IMAGE=doc/images/mts_top_repair.png LAYOUT_IMAGE_WIDTH=260 QT_QPA_PLATFORM=offscreen \
	  $(LAYOUT_VIEWER) -exit -no_splash flow/picture.tcl > $(REPAIR_TOP_DIR)/logs/doc_picture.log 2>&1 \
	  || { tail -n 20 $(REPAIR_TOP_DIR)/logs/doc_picture.log; exit 1; }
	@echo "doc/images/mts_top_repair.png drawn from $(REPAIR_TOP_DIR)/final/mts_top.def"
