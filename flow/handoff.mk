# Hand-off views of both levels for chip integration

# Revisions
# The base revision comes from the flow's own databases and constraints, and the 1.0 GHz ECO
# revision from the ECO databases and their constraints. The folders can be given on the
# command line, the top's apart from the bank's for a revision that changes the top alone.
REVISION ?= base
ifeq ($(REVISION),eco)
HANDOFF_DATABASES ?= build/eco
HANDOFF_CONSTRAINTS ?= eco/constraints
else ifeq ($(REVISION),base)
HANDOFF_DATABASES ?= build
HANDOFF_CONSTRAINTS ?= constraints
else ifeq ($(and $(HANDOFF_DATABASES),$(HANDOFF_CONSTRAINTS)),)
$(error handoff: revision $(REVISION) is not built by this tree; name HANDOFF_DATABASES and HANDOFF_CONSTRAINTS)
endif
HANDOFF_TOP_DATABASES ?= $(HANDOFF_DATABASES)

HANDOFF := build/handoff/$(REVISION)
HANDOFF_SOURCE := $(if $(filter fcu,$(LEVEL)),$(HANDOFF_TOP_DATABASES),$(HANDOFF_DATABASES))/$(LEVEL)
HANDOFF_LEVEL := $(HANDOFF)/$(LEVEL)
HANDOFF_TCL := $(FLOW_DIR)/scripts/handoff_views.tcl
HANDOFF_LOGS := $(HANDOFF_LEVEL)/work

HANDOFF_SPEF := $(foreach corner,SS TT FF,$(HANDOFF_LEVEL)/$(DESIGN)_$(corner).spef)
HANDOFF_FILES := $(HANDOFF_LEVEL)/$(DESIGN).gds $(HANDOFF_LEVEL)/$(DESIGN).lef $(HANDOFF_LEVEL)/$(DESIGN).v \
  $(HANDOFF_SPEF) $(foreach corner,SS TT FF,$(HANDOFF_LEVEL)/$(DESIGN)_$(corner).lib) \
  $(foreach mode,func shift,$(HANDOFF_LEVEL)/$(DESIGN).$(mode).sdc) \
  $(HANDOFF_LEVEL)/$(DESIGN)_pins.txt $(HANDOFF_LEVEL)/$(DESIGN)_scan_chains.txt

handoff_session = HANDOFF_STEP=$(1) HANDOFF_CORNERS="$(2)" HANDOFF_DATABASE=$(HANDOFF_SOURCE)/6_final.odb \
  HANDOFF_DIR=$(HANDOFF_LEVEL) HANDOFF_BLOCKS=$(HANDOFF) $(3) \
  $(OPENROAD) $(HANDOFF_TCL) 2>&1 | tee $(HANDOFF_LOGS)/$(notdir $@).log > /dev/null

.PHONY: handoff handoff-level

# The bank comes first, since the top's views read the bank's views of the same revision.
# As with the block views, the top's variables are unset for the bank. The manifest lists
# every file with its sha256, the databases they came from and the commit of the scripts.
HANDOFF_MANIFEST := $(HANDOFF)/manifest.txt

handoff:
	unset BLOCKS BLOCK_RTL_FILES BLOCK_MACROS BLOCK_VIEWS BOUNDARY_REGISTERS; \
	  $(MAKE) LEVEL=fcu_bank handoff-level
	$(MAKE) LEVEL=fcu handoff-level
	echo "revision $(REVISION)" > $(HANDOFF_MANIFEST)
	if commit=$$(git rev-parse HEAD 2>/dev/null); then \
	  git diff --quiet HEAD -- || commit="$$commit with uncommitted changes"; \
	else \
	  commit="unknown, not a git checkout"; \
	fi; \
	echo "commit $$commit" >> $(HANDOFF_MANIFEST)
	echo "database $$(sha256sum $(HANDOFF_DATABASES)/fcu_bank/6_final.odb)" >> $(HANDOFF_MANIFEST)
	echo "database $$(sha256sum $(HANDOFF_TOP_DATABASES)/fcu/6_final.odb)" >> $(HANDOFF_MANIFEST)
	cd $(HANDOFF) && find fcu_bank fcu -type f -not -path '*/work/*' | sort | xargs sha256sum >> manifest.txt
	cat $(HANDOFF_MANIFEST)

handoff-level: $(HANDOFF_FILES)

$(HANDOFF_LOGS)/.dirs:
	mkdir -p $(HANDOFF_LOGS)
	touch $@

# Layout
$(HANDOFF_LEVEL)/$(DESIGN).gds: $(HANDOFF_SOURCE)/6_final.gds | $(HANDOFF_LOGS)/.dirs
	cp $< $@

# Pin order and scan chains, as the flow listed them
# The listings are no make targets of their own, so they come with the database.
$(HANDOFF_LEVEL)/$(DESIGN)_%.txt: $(HANDOFF_SOURCE)/6_final.odb | $(HANDOFF_LOGS)/.dirs
	cp $(HANDOFF_SOURCE)/reports/$*.txt $@

# Netlist and parasitics
$(HANDOFF_LEVEL)/$(DESIGN).v $(HANDOFF_SPEF) &: $(HANDOFF_SOURCE)/6_final.odb $(HANDOFF_TCL) | $(HANDOFF_LOGS)/.dirs
	$(call handoff_session,extract,SS)

# Abstract
$(HANDOFF_LEVEL)/$(DESIGN).lef: $(HANDOFF_SOURCE)/6_final.odb $(HANDOFF_TCL) | $(HANDOFF_LOGS)/.dirs
	$(call handoff_session,lef,SS)

# Timing views, one corner a session
$(HANDOFF_LEVEL)/$(DESIGN)_%.lib: $(HANDOFF_SOURCE)/6_final.odb $(HANDOFF_LEVEL)/$(DESIGN)_%.spef \
    $(HANDOFF_CONSTRAINTS)/$(DESIGN).func.sdc $(HANDOFF_TCL) $(foreach block,$(BLOCKS),$(HANDOFF)/$(block)/$(block)_%.lib)
	$(call handoff_session,lib,$*,HANDOFF_SDC_FILE=$(HANDOFF_CONSTRAINTS)/$(DESIGN).func.sdc)

# Constraints by mode, resolved on the slow and fast corners
$(HANDOFF_LEVEL)/$(DESIGN).%.sdc: $(HANDOFF_SOURCE)/6_final.odb $(HANDOFF_SPEF) $(HANDOFF_CONSTRAINTS)/$(DESIGN).%.sdc \
    $(HANDOFF_TCL) $(foreach block,$(BLOCKS),$(HANDOFF)/$(block)/$(block)_SS.lib $(HANDOFF)/$(block)/$(block)_FF.lib)
	$(call handoff_session,sdc,SS FF,HANDOFF_MODE=$* HANDOFF_SDC_FILE=$(HANDOFF_CONSTRAINTS)/$(DESIGN).$*.sdc)
