# Proofs behind the testbench's documented limits: make proofs

PROOF_ENGINE ?= yices
PROOF_BASE ?= $(BUILD)/proofs
PROOF_DIR ?= $(PROOF_BASE)_$(PROOF_ENGINE)
PROOF_TIMEOUT ?= 3600
HEAD_DONE_BIT ?= 1
REPAIR_LINE ?= 670
REPAIR_BIT ?= 1
PROOF_RTL ?= rtl
PROOF_TARGETS ?= proof-head-done proof-repair-reach proof-repair-done

# The proofs also run on release 1.1's sources and on release 1.4's, each a
# patched copy of its own.
ECO_SRC := $(BUILD)/eco/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)
LP_SRC := $(BUILD)/lp/src

.PHONY: eco-sources lp-sources
eco-sources: $(ECO_SRC)/patched
lp-sources: $(LP_SRC)/patched

$(ECO_SRC)/patched: $(ECO_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.sv model/*.py)
	$(call patch_sources,$(ECO_SRC),$(ECO_PATCHES))

$(LP_SRC)/patched: $(LP_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.sv model/*.py)
	$(call patch_sources,$(LP_SRC),$(LP_PATCHES))

proof_env = PROOF_ENGINE=$(PROOF_ENGINE) PROOF_DIR=$(PROOF_DIR) PROOF_RTL=$(PROOF_RTL) PROOF_TIMEOUT=$(PROOF_TIMEOUT)

.PHONY: proofs proofs-both proofs-eco proof-head-done proof-repair-reach proof-repair-done proof-clear

proofs: $(PROOF_TARGETS)

proof-head-done:
	$(proof_env) bash tests/proofs/head_done.sh $(HEAD_DONE_BIT)

proof-repair-reach:
	$(proof_env) bash tests/proofs/repair_reach.sh $(PROOF_RTL)

# The case split of this proof is the reachable set that repair-reach proves.
proof-repair-done: proof-repair-reach
	$(proof_env) bash tests/proofs/repair_done.sh $(REPAIR_LINE) $(REPAIR_BIT)

# Read and clear exists only in release 1.1, so this proof reads the patched
# sources unless PROOF_RTL is given on the command line.
proof-clear: PROOF_RTL = $(BUILD)/eco/src/rtl
proof-clear: eco-sources
	$(proof_env) bash tests/proofs/clear.sh $(PROOF_RTL)

# Every proof on both SMT solvers, each into its own folder. The second solver
# runs even if the first fails, because a disagreement is what we look for.
proofs-both:
	@failed=""; \
	for engine in yices z3; do \
	  $(MAKE) -k --no-print-directory proofs PROOF_ENGINE=$$engine PROOF_DIR=$(PROOF_BASE)_$$engine || failed="$$failed $$engine"; \
	done; \
	if [ -n "$$failed" ]; then echo "proofs failed on:$$failed"; exit 1; fi

# Release 1.1 adds four lines above the BAD_WAIT case of the engine, so the
# compare of proof-repair-done moves from line 670 to line 674.
ECO_REPAIR_LINE := 674

proofs-eco: eco-sources
	$(MAKE) --no-print-directory proofs-both PROOF_RTL=$(ECO_SRC)/rtl REPAIR_LINE=$(ECO_REPAIR_LINE) PROOF_BASE=$(BUILD)/proofs_eco \
	  PROOF_TARGETS="$(PROOF_TARGETS) proof-clear"

# The same on release 1.4's sources, where the metal patch adds seven lines
# above the BAD_WAIT case, so the compare moves to line 681.
LP_REPAIR_LINE := 681

.PHONY: proofs-lp
proofs-lp: lp-sources
	$(MAKE) --no-print-directory proofs-both PROOF_RTL=$(LP_SRC)/rtl REPAIR_LINE=$(LP_REPAIR_LINE) PROOF_BASE=$(BUILD)/proofs_lp \
	  PROOF_TARGETS="$(PROOF_TARGETS) proof-clear"

# The partition's mutant survivors 8, 90, 92 and 101 on both SMT solvers, on
# the released sources and on release 1.4's, each run into its own folder.
# Every run goes ahead when another fails, and the failures are listed at the
# end. SURVIVOR_PROOFS=select runs one of them.
SURVIVOR_PROOFS ?= moved_from bist_write select read_valid

.PHONY: proofs-survivors
proofs-survivors: lp-sources
	@failed=""; \
	for sources in rtl lp; do \
	  rtl=rtl; \
	  if [ $$sources = lp ]; then rtl=$(LP_SRC)/rtl; fi; \
	  for engine in yices z3; do \
	    for proof in $(SURVIVOR_PROOFS); do \
	      PROOF_ENGINE=$$engine PROOF_DIR=$(BUILD)/proofs_survivors_$${sources}_$$engine PROOF_TIMEOUT=$(PROOF_TIMEOUT) \
	        bash tests/proofs/$$proof.sh $$rtl || failed="$$failed $$proof/$$sources/$$engine"; \
	    done; \
	  done; \
	done; \
	bash tests/proofs/list_rules.sh || failed="$$failed list_rules"; \
	if [ -n "$$failed" ]; then echo "survivor proofs failed:$$failed"; exit 1; fi

# The rules of the list port that select.sh assumes, checked on every list of
# every run of the base's top bench
.PHONY: list-rules
list-rules: lp-sources
	bash tests/proofs/list_rules.sh
