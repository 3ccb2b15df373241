# Release 1.3's base: both levels of the 1.1 GHz grade laid out again with
# spare-cell islands, in release 1.0's outlines, ports and pins. The released
# builds stay as they are; the base has its own settings and build folders.

SPARE_REPLICA_DIR := $(BUILD)/mts_replica_spare
SPARE_TOP_DIR := $(BUILD)/mts_top_spare
SPARE_SETTINGS_REPLICA := flow/config/mts_replica_spare.tcl
SPARE_SETTINGS_TOP := flow/config/mts_top_spare.tcl

# The partition's netlist is the released one, whose sources release 1.1 left
# as they were; it keeps the released outline, which the plan derives from
# the netlist. Its layout is timed at the grade's cycle.
SPARE_REPLICA_LAYOUT = replica_dir=$(SPARE_REPLICA_DIR) replica_sdc=$(GRADE_SDC_REPLICA) \
  replica_settings=$(SPARE_SETTINGS_REPLICA)
SPARE_TOP_LAYOUT = $(SPARE_REPLICA_LAYOUT) top_dir=$(SPARE_TOP_DIR) top_netlist=$(GRADE_TOP_NETLIST) \
  top_sdc=$(GRADE_SDC_TOP) top_settings=$(SPARE_SETTINGS_TOP) top_pins_def=$(top_dir)/final/mts_top.def

.PHONY: spare-replica spare-top spare-layout
spare-replica: $(REPLICA_NETLIST)
	$(MAKE) final-replica views-replica $(SPARE_REPLICA_DIR)/reports/spares_final.txt $(SPARE_REPLICA_LAYOUT)

# The top copies the released top's pins, so that top is built first.
spare-top: $(GRADE_TOP_NETLIST) $(top_dir)/final/mts_top.odb
	$(MAKE) final-top $(SPARE_TOP_DIR)/reports/spares_final.txt $(SPARE_TOP_LAYOUT)

spare-layout:
	$(MAKE) spare-replica
	$(MAKE) spare-top

# the project's own sign-off scripts on the spare top, with the base's
# sign-off runs, constraints and settings
SPARE_OWN_TOP_RUN ?= $(BUILD)/signoff/mts_top_spare
SPARE_OWN_PARTITION_RUN ?= $(BUILD)/signoff/mts_replica_spare
SPARE_OWN_SIGNOFF = OWN_SIGNOFF=$(BUILD)/own_signoff_spare OWN_TOP_RUN=$(SPARE_OWN_TOP_RUN) \
  OWN_PARTITION_RUN=$(SPARE_OWN_PARTITION_RUN) \
  OWN_TOP_NETLIST=$(SPARE_TOP_DIR)/final/mts_top.v OWN_TOP_DEF=$(SPARE_TOP_DIR)/final/mts_top.def \
  OWN_REPLICA_NETLIST=$(SPARE_REPLICA_DIR)/final/mts_replica.v OWN_REPLICA_DEF=$(SPARE_REPLICA_DIR)/final/mts_replica.def \
  OWN_REPLICA_LEF=$(SPARE_REPLICA_DIR)/final/mts_replica.lef \
  OWN_RTL_FILES="$(ECO_RTL_FILES)" OWN_TOP_SDC=$(GRADE_SDC_TOP) OWN_TOP_SETTINGS=$(SPARE_SETTINGS_TOP)

.PHONY: spare-signoff-scripts
spare-signoff-scripts: $(ECO_SRC)/patched
	@for target in $(SIGNOFF_SCRIPTS); do $(MAKE) $$target $(SPARE_OWN_SIGNOFF) || exit 1; done

# one of them, as spare-signoff-targets for signoff-targets
spare-signoff-%: $(ECO_SRC)/patched
	@$(MAKE) --no-print-directory signoff-$* $(SPARE_OWN_SIGNOFF)

# hand-off views of the base, written as the grade's
.PHONY: spare-views
spare-views:
	$(MAKE) views-replica-files $(SPARE_REPLICA_LAYOUT) replica_sdc=$(GRADE_SDC_REPLICA) \
	  replica_views_dir=$(VIEWS_DIR)/mts_replica_spare
	$(MAKE) views-top-files $(SPARE_TOP_LAYOUT) replica_views_dir=$(VIEWS_DIR)/mts_replica_spare \
	  top_views_dir=$(VIEWS_DIR)/mts_top_spare
