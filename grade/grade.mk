# Speed grade 1.1 GHz: release 1.1's function laid out again at a 909 ps
# cycle, in release 1.0's outline and pins. The released builds stay as they
# are; the grade has its own constraints, settings and build folders.

GRADE_SDC_TOP := constraints/mts_top_1100.sdc
GRADE_SDC_REPLICA := constraints/mts_replica_1100.sdc
GRADE_SETTINGS_TOP := flow/config/mts_top_1100.tcl
GRADE_TOP_DIR := $(BUILD)/mts_top_1100
GRADE_TOP_NETLIST := $(GRADE_TOP_DIR)/synth/mts_top.v

# The grade's top is synthesized from the 1.1 sources against its own SDC.
.PHONY: grade-synth
grade-synth: $(GRADE_TOP_NETLIST)

$(GRADE_TOP_NETLIST): RTL_FILES := $(ECO_RTL_FILES)
$(GRADE_TOP_NETLIST): synth_sdc := $(GRADE_SDC_TOP)
$(GRADE_TOP_NETLIST): $(ECO_RTL_FILES) $(GRADE_SDC_TOP) tools/synth.tcl
	$(call synthesize,mts_top,mts_replica,rst_n trst_n)
	@test $$(grep -c '^ *mts_replica u_replica[0-3] ' $@) -eq 4 || { echo "$@ lacks the four partitions"; exit 1; }

# The layout stages are the released top's, pointed at the grade's folder,
# netlist, constraints and settings. The partition is the released one.
GRADE_TOP_LAYOUT = top_dir=$(GRADE_TOP_DIR) top_netlist=$(GRADE_TOP_NETLIST) top_sdc=$(GRADE_SDC_TOP) \
  top_settings=$(GRADE_SETTINGS_TOP) top_pins_def=$(top_dir)/final/mts_top.def

# The grade copies the released top's pins, so that top is built first.
.PHONY: grade-place grade-route grade-layout
grade-place: $(GRADE_TOP_NETLIST) $(top_dir)/final/mts_top.odb
	$(MAKE) place-top $(GRADE_TOP_LAYOUT)

grade-route: $(GRADE_TOP_NETLIST) $(top_dir)/final/mts_top.odb
	$(MAKE) route-top $(GRADE_TOP_LAYOUT)

grade-layout: $(GRADE_TOP_NETLIST) $(top_dir)/final/mts_top.odb
	$(MAKE) final-top $(GRADE_TOP_LAYOUT)

# the project's own sign-off scripts on the grade's top, with the grade's
# sign-off runs, constraints and settings
GRADE_OWN_TOP_RUN ?= $(BUILD)/signoff/mts_top_1100
GRADE_OWN_PARTITION_RUN ?= $(BUILD)/signoff/mts_replica_1100
GRADE_OWN_SIGNOFF = OWN_SIGNOFF=$(BUILD)/own_signoff_1100 OWN_TOP_RUN=$(GRADE_OWN_TOP_RUN) \
  OWN_PARTITION_RUN=$(GRADE_OWN_PARTITION_RUN) \
  OWN_TOP_NETLIST=$(GRADE_TOP_DIR)/final/mts_top.v OWN_TOP_DEF=$(GRADE_TOP_DIR)/final/mts_top.def \
  OWN_RTL_FILES="$(ECO_RTL_FILES)" OWN_TOP_SDC=$(GRADE_SDC_TOP) OWN_TOP_SETTINGS=$(GRADE_SETTINGS_TOP)

.PHONY: grade-signoff-scripts
grade-signoff-scripts: $(ECO_SRC)/patched
	@for target in $(SIGNOFF_SCRIPTS); do $(MAKE) $$target $(GRADE_OWN_SIGNOFF) || exit 1; done

# one of them, as grade-signoff-targets for signoff-targets
grade-signoff-%: $(ECO_SRC)/patched
	@$(MAKE) --no-print-directory signoff-$* $(GRADE_OWN_SIGNOFF)

# Hand-off views of the grade. The partition's layout, LEF and Liberty are the
# released ones; its SDC by mode is the grade's. The top's are written from
# the grade's final database as the released top's are.
.PHONY: grade-views
grade-views: $(top_dir)/final/mts_top.odb
	$(MAKE) views-replica-files replica_sdc=$(GRADE_SDC_REPLICA) replica_views_dir=$(VIEWS_DIR)/mts_replica_1100
	$(MAKE) views-top-files $(GRADE_TOP_LAYOUT) replica_views_dir=$(VIEWS_DIR)/mts_replica_1100 \
	  top_views_dir=$(VIEWS_DIR)/mts_top_1100

# the document picture of the grade's routed top, drawn by the open viewer
.PHONY: grade-picture
grade-picture: $(top_dir)/final/mts_top.odb
	$(MAKE) $(GRADE_TOP_DIR)/final/mts_top.odb $(GRADE_TOP_LAYOUT)
	@LAYOUT_LEFS="$(top_lefs)" LAYOUT_DEF=$(GRADE_TOP_DIR)/final/mts_top.def LAYOUT_IMAGE=doc/images/mts_top_1100.png \
	  LAYOUT_IMAGE_WIDTH=260 QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) -exit -no_splash flow/picture.tcl \
	  > $(GRADE_TOP_DIR)/logs/doc_picture.log 2>&1 || { tail -n 20 $(GRADE_TOP_DIR)/logs/doc_picture.log; exit 1; }
	@echo "doc/images/mts_top_1100.png drawn from $(GRADE_TOP_DIR)/final/mts_top.def"
