# Revision mfix: the RTL, bench and synthesized netlist of the STATUS stall bit

MFIX_SRC := build/mfix/src
MFIX_SRC_STAMPS := build/mfix/stamps
MFIX_PATCHES := eco/mfix/rtl.patch eco/mfix/tb.patch
MFIX_SYNTH := build/mfix/fcu/1_synth.v

# 1.1's final top netlist, on which the new test must fail. A run on a copy of the 1.1
# build elsewhere can name it.
MFIX_BASE_NETLIST ?= build/eco/fcu/6_final.v

.PHONY: mfix-rtl mfix-synth mfix-bench mfix-bench-synth mfix-bench-gate mfix-bench-negative test-mfix

build/mfix/.dirs:
	mkdir -p $(MFIX_SRC_STAMPS)
	touch $@

# Content stamps, as for the flow's stages
$(MFIX_SRC_STAMPS)/%: FORCE | build/mfix/.dirs
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# Patched sources
# rtl/ and tb/ stay as 1.1 built them. The copies are made again from scratch whenever a
# source or a patch changes, and a patch must apply without fuzz.
$(MFIX_SRC_STAMPS)/src: $(MFIX_PATCHES) $(wildcard rtl/*/*.sv) $(wildcard tb/*.sv)

mfix-rtl: $(MFIX_SRC)/.applied

$(MFIX_SRC)/.applied: $(MFIX_SRC_STAMPS)/src
	rm -rf $(MFIX_SRC)
	mkdir -p $(MFIX_SRC)
	cp -r rtl tb $(MFIX_SRC)/
	patch -p1 -s -F 0 -d $(MFIX_SRC) < eco/mfix/rtl.patch
	patch -p1 -s -F 0 -d $(MFIX_SRC) < eco/mfix/tb.patch
	touch $@

# Synthesis of the new RTL
# The top's own flow script and settings, with the RTL lists pointed at the copies. This is
# the netlist that sign-off's equiv compares with the metal fix.
mfix-synth: mfix-rtl
	$(MAKE) LEVEL=fcu $(MFIX_SYNTH)

ifeq ($(LEVEL),fcu)
MFIX_RTL_FILES = $(patsubst rtl/%,$(MFIX_SRC)/rtl/%,$(RTL_FILES))
MFIX_BLOCK_RTL_FILES = $(patsubst rtl/%,$(MFIX_SRC)/rtl/%,$(BLOCK_RTL_FILES))
MFIX_SYNTH_SOURCES = $(sort $(MFIX_RTL_FILES) $(MFIX_BLOCK_RTL_FILES))

# A change to the bench alone makes new copies but leaves their stamp, and the netlist, as
# they were.
$(MFIX_SYNTH_SOURCES): $(MFIX_SRC)/.applied ;
$(MFIX_SRC_STAMPS)/synth: $(MFIX_SYNTH_SOURCES) $(FLOW_DIR)/scripts/synth.tcl $(LEVEL_DIR)/config.mk

$(MFIX_SYNTH): $(MFIX_SRC_STAMPS)/synth
	mkdir -p $(@D)/logs $(@D)/reports
	BUILD_DIR=$(@D) RTL_FILES="$(MFIX_RTL_FILES)" BLOCK_RTL_FILES="$(MFIX_BLOCK_RTL_FILES)" \
	  $(YOSYS) -c $(FLOW_DIR)/scripts/synth.tcl 2>&1 | tee $(@D)/logs/1_synth.log > /dev/null
endif

# Simulations of the new test
mfix-bench: mfix-rtl
	THREADS=$(THREADS) bash tests/mfix/run.sh rtl

mfix-bench-synth: mfix-synth
	THREADS=$(THREADS) MFIX_SIM_NAME=synth bash tests/mfix/run.sh netlist $(MFIX_SYNTH)

# Any final top netlist, for example the metal fix's: make mfix-bench-gate NETLIST=build/mfix/fcu/6_final.v
mfix-bench-gate: mfix-rtl
	@test -n "$(NETLIST)" || { echo "mfix-bench-gate: name the top netlist with NETLIST=path"; exit 1; }
	THREADS=$(THREADS) MFIX_SIM_NAME=gate bash tests/mfix/run.sh netlist $(NETLIST)

# The new test must fail on 1.1's RTL and on 1.1's final netlist
mfix-bench-negative: mfix-rtl
	THREADS=$(THREADS) bash tests/mfix/run.sh negative $(MFIX_BASE_NETLIST)

# CI: the new test at RTL
test-mfix: mfix-bench
