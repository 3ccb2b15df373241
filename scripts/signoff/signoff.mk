# The project's own sign-off scripts, run after the sign-off command

SIGNOFF_SCRIPTS := signoff-scan signoff-four-state signoff-flat-timing signoff-targets

OWN_SIGNOFF := $(BUILD)/own_signoff
OWN_PYTHON ?= python3
OWN_THREADS ?= 2
FOUR_STATE_RUN ?= bash tools/four_state.sh

# The top's and the partition's runs of the sign-off command, the RTL of the
# four-state run, and the top's constraints and settings. The defaults are
# release 1.0's, and release 1.7 sets them to its own.
OWN_TOP_RUN ?= $(BUILD)/signoff/mts_top
OWN_PARTITION_RUN ?= $(BUILD)/signoff/mts_replica
OWN_RTL_FILES ?= $(RTL_FILES)
OWN_TOP_SDC ?= constraints/mts_top.sdc
OWN_TOP_SETTINGS ?= flow/config/mts_top.tcl

# Views read. SIGNOFF_STAGE=placed reads the placed layout while routing is
# open, and every table then says so.
SIGNOFF_STAGE ?= final
ifeq ($(SIGNOFF_STAGE),final)
OWN_REPLICA_NETLIST ?= $(BUILD)/mts_replica/final/mts_replica.v
OWN_TOP_NETLIST ?= $(BUILD)/mts_top/final/mts_top.v
OWN_REPLICA_DEF ?= $(BUILD)/mts_replica/final/mts_replica.def
OWN_TOP_DEF ?= $(BUILD)/mts_top/final/mts_top.def
OWN_REPLICA_LEF ?= $(BUILD)/mts_replica/final/mts_replica.lef
else
OWN_REPLICA_NETLIST ?= $(BUILD)/mts_replica/global_place.v
OWN_TOP_NETLIST ?= $(BUILD)/mts_top/global_place.v
OWN_REPLICA_DEF ?= $(BUILD)/mts_replica/place.def
OWN_TOP_DEF ?= $(BUILD)/mts_top/place.def
OWN_REPLICA_LEF ?= $(BUILD)/mts_replica/abstract/mts_replica.lef
endif

.PHONY: signoff-scripts $(SIGNOFF_SCRIPTS) signoff-scan-replica signoff-scan-top signoff-flat-levels

signoff-scripts: $(SIGNOFF_SCRIPTS)

# cell models from the Liberty that the flow used
OWN_MODELS := $(OWN_SIGNOFF)/models/cells.v

$(OWN_MODELS): scripts/signoff/scan_shift.py
	@mkdir -p $(@D)
	@$(OWN_PYTHON) scripts/signoff/scan_shift.py models --output $@ \
	  $(addprefix --lib ,$(SLOW_LIBS)) $(addprefix --lef ,$(CELL_LEFS))

# scan shift through every chain, each level on its own netlist
# $(1) level, $(2) chains, $(3) netlists
define scan_shift
	@rm -rf $(OWN_SIGNOFF)/scan/$(1)
	@mkdir -p $(OWN_SIGNOFF)/scan/$(1)
	@echo "scan shift of $(1) on $(3)"
	@$(OWN_PYTHON) scripts/signoff/scan_shift.py trace --top $(1) $(addprefix --netlist ,$(3)) \
	  --output $(OWN_SIGNOFF)/scan/$(1)/chains.json
	@verilator --binary --timing -j $(OWN_THREADS) --build-jobs $(OWN_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique -DSCAN_TOP=$(1) -DSCAN_CHAINS=$(2) --top-module scan_shift_tb \
	  -Mdir $(OWN_SIGNOFF)/scan/$(1)/obj -o scan_shift -CFLAGS -O1 \
	  scripts/signoff/scan_shift_tb.sv $(3) $(OWN_MODELS) $(MACRO_MODELS) > $(OWN_SIGNOFF)/scan/$(1)/build.log 2>&1 \
	  || { tail -n 20 $(OWN_SIGNOFF)/scan/$(1)/build.log; echo "scan shift: FAIL: no simulation of $(1)"; exit 1; }
	@$(OWN_SIGNOFF)/scan/$(1)/obj/scan_shift $$(cat $(OWN_SIGNOFF)/scan/$(1)/plusargs) \
	  +verilator+rand+reset+2 +verilator+seed+1 > $(OWN_SIGNOFF)/scan/$(1)/shift.log 2>&1 \
	  || { tail -n 20 $(OWN_SIGNOFF)/scan/$(1)/shift.log; echo "scan shift: FAIL: the simulation of $(1) stopped"; exit 1; }
	@$(OWN_PYTHON) scripts/signoff/scan_shift.py check --chains $(OWN_SIGNOFF)/scan/$(1)/chains.json \
	  --log $(OWN_SIGNOFF)/scan/$(1)/shift.log > $(OWN_SIGNOFF)/scan/$(1)/table.txt; \
	  status=$$?; cat $(OWN_SIGNOFF)/scan/$(1)/table.txt; exit $$status
endef

signoff-scan-replica: $(OWN_MODELS)
	$(call scan_shift,mts_replica,4,$(OWN_REPLICA_NETLIST))

signoff-scan-top: $(OWN_MODELS)
	$(call scan_shift,mts_top,22,$(OWN_TOP_NETLIST) $(OWN_REPLICA_NETLIST))

signoff-scan: signoff-scan-replica signoff-scan-top

# four-state run of the RTL from unknown registers, with both resets at
# their shortest; it also measures broadcast to write
OWN_FOUR_STATE := $(OWN_SIGNOFF)/four_state

signoff-four-state: $(OWN_MODELS)
	@rm -rf $(OWN_FOUR_STATE)
	@mkdir -p $(OWN_FOUR_STATE)
	@printf '%s\n' $(OWN_RTL_FILES) $(MACRO_MODELS) $(OWN_SIGNOFF)/models/clock_gates.v \
	  scripts/signoff/four_state_tb.sv > $(OWN_FOUR_STATE)/files.f
	@echo "four-state run of the RTL from unknown registers"
	@$(FOUR_STATE_RUN) $(OWN_FOUR_STATE)/files.f four_state_tb $(OWN_FOUR_STATE)/run.log \
	  || { tail -n 30 $(OWN_FOUR_STATE)/run.log; echo "four-state: FAIL, see $(OWN_FOUR_STATE)/run.log"; exit 1; }
	@grep '^RESET' $(OWN_FOUR_STATE)/run.log
	@test "$$(grep '^RESET' $(OWN_FOUR_STATE)/run.log | tail -n 1)" = "RESET PASS" \
	  || { echo "four-state: FAIL, the run did not end with RESET PASS"; exit 1; }
	@echo "four-state: PASS"

# Flat timing of the top with each partition under its instance path. The
# final views are those that the sign-off command writes, with its extracted
# parasitics. FLAT_PARASITICS=extracted extracts the final DEFs here instead,
# and the placed stage estimates parasitics from placement.
OWN_FLAT := $(OWN_SIGNOFF)/flat_timing
FLAT_MODES ?= func shift mbist
flat_corners := SS FF
flat_libs_SS = $(SLOW_LIBS)
flat_libs_FF = $(FAST_LIBS)

ifeq ($(SIGNOFF_STAGE),final)
FLAT_PARASITICS ?= signoff
else
FLAT_PARASITICS ?= estimated
endif

ifeq ($(FLAT_PARASITICS),signoff)
flat_top_netlist := $(OWN_TOP_RUN)/layout/final.v
flat_partition_netlist := $(OWN_PARTITION_RUN)/layout/final.v
flat_top_spef = $(OWN_TOP_RUN)/parasitics/$(1).spef
flat_partition_spef = $(OWN_PARTITION_RUN)/parasitics/$(1).spef
flat_tree := 1
else
# Levels made here are kept apart from the reports and made again only when
# a DEF or the script is newer, so that a later session reads them as they
# were left.
OWN_FLAT_LEVELS := $(OWN_SIGNOFF)/flat_levels/$(SIGNOFF_STAGE)_$(FLAT_PARASITICS)
flat_top_netlist := $(OWN_FLAT_LEVELS)/mts_top.v
flat_partition_netlist := $(OWN_FLAT_LEVELS)/mts_replica.v
flat_top_spef = $(OWN_FLAT_LEVELS)/mts_top.spef
flat_partition_spef = $(OWN_FLAT_LEVELS)/mts_replica.spef
flat_tree := $(if $(filter extracted,$(FLAT_PARASITICS)),1,0)
flat_levels := $(OWN_FLAT_LEVELS)/mts_replica.spef $(OWN_FLAT_LEVELS)/mts_top.spef
endif

# $(1) level, $(2) DEF, $(3) LEFs, $(4) Liberty
define flat_level
	@mkdir -p $(@D)
	@echo "flat timing: parasitics of $(1) $(FLAT_PARASITICS) from $(2)"
	@FLAT_OUT=$(@D) FLAT_LEVEL=$(1) FLAT_DEF=$(2) FLAT_LEFS="$(3)" FLAT_LIBS="$(4)" \
	  FLAT_SDC=constraints/$(1).sdc FLAT_PLATFORM=$(PLATFORM_DIR) FLAT_EXTRACT=$(flat_tree) \
	  openroad -threads $(OWN_THREADS) -exit -no_splash scripts/signoff/level_parasitics.tcl \
	  > $(@D)/$(1).log 2>&1 \
	  || { tail -n 20 $(@D)/$(1).log; rm -f $(@D)/$(1).spef $(@D)/$(1).v; \
	  echo "flat timing: FAIL: no parasitics for $(1)"; exit 1; }
endef

# The DEFs have no rule of their own. The partition's LEF is read but is no
# prerequisite, because its rule would take the whole layout as out of date.
ifneq ($(FLAT_PARASITICS),signoff)
$(OWN_FLAT_LEVELS)/mts_replica.spef: $(OWN_REPLICA_DEF) scripts/signoff/level_parasitics.tcl
	$(call flat_level,mts_replica,$(OWN_REPLICA_DEF),$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS),$(SLOW_LIBS))

$(OWN_FLAT_LEVELS)/mts_top.spef: $(OWN_TOP_DEF) scripts/signoff/level_parasitics.tcl
	$(call flat_level,mts_top,$(OWN_TOP_DEF),$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(OWN_REPLICA_LEF),$(SLOW_LIBS))
endif

# $(1) mode, $(2) corner
define flat_session
	@echo "flat timing: $(1) at $(2)"
	@FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_REPORTS=$(OWN_FLAT)/$(1)_$(2) FLAT_LIBS="$(flat_libs_$(2))" \
	  FLAT_TOP=mts_top FLAT_PARTITION=mts_replica FLAT_PARTITION_COUNT=4 \
	  FLAT_TOP_NETLIST=$(flat_top_netlist) FLAT_PARTITION_NETLIST=$(flat_partition_netlist) \
	  FLAT_TOP_SPEF=$(call flat_top_spef,$(2)) FLAT_PARTITION_SPEF=$(call flat_partition_spef,$(2)) \
	  FLAT_TREE=$(flat_tree) FLAT_SDC=$(OWN_TOP_SDC) \
	  sta -threads $(OWN_THREADS) -no_splash -exit scripts/signoff/flat_timing.tcl > $(OWN_FLAT)/$(1)_$(2).log 2>&1 \
	  || { tail -n 20 $(OWN_FLAT)/$(1)_$(2).log; echo "flat timing: FAIL: the session $(1) $(2) stopped"; exit 1; }

endef

signoff-flat-levels: $(flat_levels)

signoff-flat-timing: $(flat_levels)
	@rm -rf $(OWN_FLAT)
	@mkdir -p $(OWN_FLAT)
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(flat_corners),$(call flat_session,$(mode),$(corner))))
	@$(OWN_PYTHON) scripts/signoff/flat_timing_table.py $(OWN_FLAT) --modes $(FLAT_MODES) --corners $(flat_corners) \
	  --parasitics $(FLAT_PARASITICS) > $(OWN_FLAT)/table.txt; status=$$?; cat $(OWN_FLAT)/table.txt; exit $$status

# targets that the sign-off command does not judge
signoff-targets:
	@mkdir -p $(OWN_SIGNOFF)
	@$(OWN_PYTHON) scripts/signoff/targets.py --stage $(SIGNOFF_STAGE) \
	  --partition-def $(OWN_REPLICA_DEF) --top-def $(OWN_TOP_DEF) \
	  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(OWN_REPLICA_LEF)) \
	  --partition-settings flow/config/mts_replica.tcl --top-settings $(OWN_TOP_SETTINGS) \
	  --partition-netlist $(OWN_REPLICA_NETLIST) --top-netlist $(OWN_TOP_NETLIST) \
	  --signoff-report $(OWN_TOP_RUN)/report.json --partition-report $(OWN_PARTITION_RUN)/report.json \
  --four-state-log $(OWN_FOUR_STATE)/run.log \
	  $(if $(TARGETS_ONLY),--only "$(TARGETS_ONLY)") $(if $(TARGETS_PORT_SPREAD),--port-spread-limit $(TARGETS_PORT_SPREAD)) \
	  > $(OWN_SIGNOFF)/targets.txt; status=$$?; cat $(OWN_SIGNOFF)/targets.txt; exit $$status

# Failing setup endpoints of a top by path class, from a run of the sign-off
# command (CLASS_RUN): its layout, its slow parasitics and the constraints as
# it applied them in each mode (timing/MODE/SS/effective.sdc, with the port
# budgets' reference pins resolved). Not a sign-off check: it sorts what the
# timing check reports.
CLASS_RUN ?= $(OWN_TOP_RUN)
CLASS_SLACK_PS ?= 0
CLASS_PARTITION_LIB ?= $(BUILD)/mts_replica/final/mts_replica_slow.lib
CLASS_OUT ?= $(OWN_SIGNOFF)/path_classes

.PHONY: path-classes
path-classes:
	@mkdir -p $(CLASS_OUT)
	@for mode in func mbist; do \
	  CLASS_MODE=$$mode CLASS_LIBS="$(SLOW_LIBS) $(CLASS_PARTITION_LIB)" CLASS_NETLIST=$(CLASS_RUN)/layout/final.v \
	  CLASS_TOP=mts_top CLASS_SPEF=$(CLASS_RUN)/parasitics/SS.spef CLASS_SDC=$(CLASS_RUN)/timing/$$mode/SS/effective.sdc \
	  CLASS_SLACK_PS=$(CLASS_SLACK_PS) CLASS_OUT=$(CLASS_OUT)/$$mode.txt \
	  sta -threads $(OWN_THREADS) -no_splash -exit scripts/path_classes.tcl > $(CLASS_OUT)/$$mode.log 2>&1 \
	  || { tail -n 20 $(CLASS_OUT)/$$mode.log; echo "path classes: FAIL: the $$mode session stopped"; exit 1; }; \
	done
	@$(OWN_PYTHON) scripts/path_classes.py func=$(CLASS_OUT)/func.txt mbist=$(CLASS_OUT)/mbist.txt > $(CLASS_OUT)/table.txt
	@cat $(CLASS_OUT)/table.txt
