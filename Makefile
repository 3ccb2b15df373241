# Triangle-MTS build. The team's tools are named in tools/tools.mk.

include tools/tools.mk

BUILD := build
THREADS ?= 4

# kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# Liberty of one flavour and corner, as the kit names its files
kit_libs = $(addprefix $(LIB_DIR)/asap7sc7p5t_, \
  AO_$(1)_$(2)_nldm_211120.lib.gz \
  INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
  OA_$(1)_$(2)_nldm_211120.lib.gz \
  SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
  SEQ_$(1)_$(2)_nldm_220123.lib)

# LVT comes first so that it gives the units, the flops and the clock buffers.
# The macros have one view and come last.
MACRO_LIBS := $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_256x32.lib
SLOW_LIBS := $(call kit_libs,LVT,SS) $(call kit_libs,SLVT,SS) $(MACRO_LIBS)
FAST_LIBS := $(call kit_libs,LVT,FF) $(call kit_libs,SLVT,FF) $(MACRO_LIBS)

TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEFS := $(LEF_DIR)/fakeram_256x64.lef $(LEF_DIR)/fakeram7_256x32.lef
RC_SCRIPT := $(PLATFORM_DIR)/setRC.tcl

# DFFHQx4 and DFFLQx4 have no scan twin, scan flops go in after placement,
# and the fractional drive strengths are the kit's own bar.
DONT_USE := DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF* *x1p*_ASAP7* *xp*_ASAP7*

# sources
RTL_FILES := rtl/mts_pkg.sv $(filter-out rtl/mts_pkg.sv,$(sort $(wildcard rtl/*.sv)))
MACRO_MODELS := $(wildcard tb/models/*.sv)

.PHONY: all rtl-lint synth synth-replica synth-top equivalence-replica ci

all: synth

# lint
LINT_DIR := $(BUILD)/lint

rtl-lint:
	@mkdir -p $(LINT_DIR)
	verilator --lint-only -Wall -Wno-fatal -Mdir $(LINT_DIR) --top-module mts_top $(RTL_FILES) $(MACRO_MODELS) scripts/lint_cells.sv 2>&1 | tee $(LINT_DIR)/mts_top.log
	@! grep -q '^%Error' $(LINT_DIR)/mts_top.log
	@echo "lint: $$(grep -c '^%Warning' $(LINT_DIR)/mts_top.log) warnings in $(LINT_DIR)/mts_top.log"

# synthesis
SYNTH_EFFORT ?= high
SIGNOFF_DIR := /opt/signoff
REPLICA_SYNTH := $(BUILD)/mts_replica/synth
TOP_SYNTH := $(BUILD)/mts_top/synth
REPLICA_NETLIST := $(REPLICA_SYNTH)/mts_replica.v
TOP_NETLIST := $(TOP_SYNTH)/mts_top.v

synth: synth-replica synth-top

synth-replica: $(REPLICA_NETLIST)

synth-top: $(TOP_NETLIST)

# $(1) top, $(2) black boxes, $(3) reset inputs. The run goes to a folder of
# its own that replaces the old one at the end, so that a layout step reading
# the netlist never finds it half written.
define synthesize
	@echo "synthesis of $(1) in $(@D)"
	@rm -rf $(@D).new
	@mkdir -p $(@D).new
	@SYNTH_TOP=$(1) SYNTH_OUT=$(@D).new SYNTH_BLACKBOXES="$(2)" SYNTH_RESETS="$(3)" \
	SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC=$(or $(synth_sdc),constraints/$(1).sdc) SYNTH_SDC_DIR=$(SIGNOFF_DIR) SIGNOFF_MODE=all \
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" SYNTH_RC_SCRIPT=$(RC_SCRIPT) \
	SYNTH_DONT_USE="$(DONT_USE)" SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$(SYNTH_RUN) > $(@D).new/synth.log 2>&1 || { tail -40 $(@D).new/synth.log; exit 1; }
	@rm -rf $(@D)
	@mv $(@D).new $(@D)
	@grep -h 'FLOW-04[0-2]' $(@D)/synth.log
endef

$(REPLICA_NETLIST): $(RTL_FILES) constraints/mts_replica.sdc tools/synth.tcl
	$(call synthesize,mts_replica,,reset)

# The layout places the partition four times, so its instances must survive.
$(TOP_NETLIST): $(RTL_FILES) constraints/mts_top.sdc tools/synth.tcl
	$(call synthesize,mts_top,mts_replica,rst_n trst_n)
	@test $$(grep -c '^ *mts_replica u_replica[0-3] ' $@) -eq 4 || { echo "$@ lacks the four partitions"; exit 1; }

# Patched copy of the sources: $(1) folder, $(2) patches, and the rule's
# target is the copy's stamp file. A file is replaced only when its content
# changes, so that a change of the bench alone leaves the synthesis and layout
# of the copy as they are.
define patch_sources
	@rm -rf $(1).new
	@mkdir -p $(1).new $(1)
	@cp -r rtl tb model $(1).new/
	@for patch in $(2); do \
	  patch -d $(1).new -p1 --quiet --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@cd $(1).new && for file in $$(find rtl tb model -type f -not -name '*.pyc'); do \
	  cmp -s $$file $(abspath $(1))/$$file || { mkdir -p $(abspath $(1))/$$(dirname $$file); cp $$file $(abspath $(1))/$$file; }; \
	done
	@rm -rf $(1).new
	@touch $@
	@echo "patched sources in $(1)"
endef

# reference model
-include model/model.mk

# the project's own sign-off scripts, run by make signoff after the sign-off command
include scripts/signoff/signoff.mk

# layout, which may point the equivalence check at its own netlist
-include flow/layout.mk
include flow/views.mk

# the current base, release 1.7: release 1.6's function with the parity
# reports kept until repaired, laid out again
include repair/repair.mk

# formal proofs behind the mutant survivors
include tests/proofs/proofs.mk

# release targets that must run again
include scripts/release_status.mk

# equivalence of the partition with its RTL, with scan held off once the
# netlist has stitched chains
EQUIV_REPLICA_NETLIST ?= $(REPLICA_NETLIST)
EQUIV_REPLICA_STAGES ?= $(REPLICA_SYNTH)/stages
EQUIV_RTL_FILES ?= $(RTL_FILES)
EQUIV_REPLICA_DIR ?= $(BUILD)/mts_replica/equivalence
EQUIV_SCAN ?= 0
EQUIV_WALL ?= 3600

equivalence-replica: $(EQUIV_REPLICA_NETLIST)
	@echo "equivalence of $(EQUIV_REPLICA_NETLIST) with the RTL"
	@EQ_RTL="$(EQUIV_RTL_FILES)" EQ_LIBS="$(SLOW_LIBS)" EQ_SCAN=$(EQUIV_SCAN) EQ_WALL=$(EQUIV_WALL) EQ_THREADS=$(THREADS) \
	$(EQUIV_RUN) mts_replica $(EQUIV_REPLICA_NETLIST) $(EQUIV_REPLICA_STAGES) $(EQUIV_REPLICA_DIR)

# continuous integration: the test command of the README
ci:
	bash scripts/ci.sh
