# ============================================================================
# tools.mk
# Tool commands behind each flow step
# ============================================================================

SYNTH        := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
OPENROAD_EXE := $(or $(shell command -v laypnr),$(error laypnr is not on PATH))
SIM          := poppy
EQUIV        := eqcheck
OPENROAD     := openroad
STA          := sta

# The ORFS flow falls back to its own binary where OPENROAD_EXE is unset.
export OPENROAD_EXE EQUIV

SYNTH_THREADS ?= 4

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# $(call synthesize,LEVEL,OUT,SDC,WORDS) runs tools/synth.tcl for one level.
# WORDS are further key and value pairs of the script (blackboxes, resets,
# macro_libs). The run fails when the SDC holds a command that synthesis
# could not run (SDC-002), since its constraints would then be incomplete.
define synthesize
	mkdir -p $(2)
	$(SYNTH) $(SYNTH_SCRIPT) level $(1) out $(2) kit $(KIT) sdc $(3) \
	    threads $(SYNTH_THREADS) rtl "$(RTL_FILES)" $(4) > $(2)/synth.log 2>&1 \
	    || { tail -n 20 $(2)/synth.log; exit 1; }
	! grep -n "SDC-002" $(2)/synth.log
	grep -h "FLOW-040" $(2)/synth.log
endef

# $(call synthesize_files,LEVEL,OUT,SDC,FILES,WORDS) synthesizes sources
# other than rtl/, with their own folder for includes.
define synthesize_files
	mkdir -p $(2)
	$(SYNTH) $(SYNTH_SCRIPT) level $(1) out $(2) kit $(KIT) sdc $(3) \
	    threads $(SYNTH_THREADS) rtl "$(4)" include $(dir $(firstword $(4))) $(5) > $(2)/synth.log 2>&1 \
	    || { tail -n 20 $(2)/synth.log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Equivalence checking
# ----------------------------------------------------------------------------
# $(call forward_cone,OUT,FILES,SIGNALS,WORDS) writes OUT/cone.txt, the
# register inputs, box pins and outputs that the nets SIGNALS of the top
# reach within one cycle, from the design as read. WORDS may name another
# level (level NAME) and add registers "NAMES", whose next states start the
# cone too. A signal or register that matches nothing, or a cone with no
# endpoint, fails.
define forward_cone
	mkdir -p $(1)
	$(SYNTH) tools/forward_cone.tcl level tacna_cie out $(1) kit $(KIT) rtl "$(2)" \
	    include $(dir $(firstword $(2))) $(if $(strip $(3)),signals "$(3)") $(4) > $(1)/cone.log 2>&1 \
	    || { tail -n 20 $(1)/cone.log; exit 1; }
	grep -h "^forward_cone:" $(1)/cone.log
endef

# $(call equivalence,LEVEL,SYNTH_DIR,NETLIST,CLOCKS) proves NETLIST against
# the RTL reference and stages that synthesis wrote into SYNTH_DIR.
define equivalence
	tools/equiv.sh $(1) $(2) $(3) $(KIT) $(4) > $(2)/equiv.txt 2>&1 \
	    || { cat $(2)/equiv.txt; exit 1; }
	cat $(2)/equiv.txt
endef

# $(call equivalence_netlists,LEVEL,SYNTH_DIR,NETLIST,CLOCKS,GOLDEN_DIR,WORK,OUT)
# proves NETLIST against the netlist that synthesis wrote into GOLDEN_DIR,
# with registers paired one to one and the same black boxes in both. Exit 1
# (a difference) and 2 (no answer) both fail.
define equivalence_netlists
	mkdir -p $(6)
	GOLDEN_NETLIST=$(strip $(5))/netlist.v GOLDEN_BOXES=$(strip $(5))/reference.v.boxes \
	EQUIV_WORK=$$(readlink -f $(6)) \
	    tools/equiv.sh $(1) $(2) $(3) $(KIT) $(4) > $(7) 2>&1 \
	    || { cat $(7); exit 1; }
	cat $(7)
endef

# $(call equivalence_cone,LEVEL,SYNTH_DIR,GOLDEN,NETLIST,CLOCKS,WORK,CONES,RENAMES)
# compares NETLIST with the GOLDEN netlist point by point, with registers
# paired as equivalence_netlists pairs them, and judges the report into
# WORK.txt. The default search reports only the first differences that it
# finds (one of two in metal revision 1's top), so the job sweeps every
# point and ends in points-left (exit 2). It passes only where the two
# differ, no point stays open and every differing point lies in one of the
# CONES. RENAMES (RTL=NETLIST) name spare cells that stand for registers of
# the RTL.
define equivalence_cone
	mkdir -p $(6)
	rm -f $(6)/report.json
	GOLDEN_NETLIST=$(3) GOLDEN_BOXES=$(2)/reference.v.boxes EQUIV_SEARCH=points \
	EQUIV_WORK=$$(readlink -f $(6)) tools/equiv.sh $(1) $(2) $(4) $(KIT) $(5) > $(6).log 2>&1 || true
	python3 tools/cone_verdict.py --strict --report $(6)/report.json $(addprefix --cone ,$(7)) \
	    $(addprefix --rename ,$(8)) > $(6).txt 2>&1 || { cat $(6).log $(6).txt; exit 1; }
	cat $(6).txt
endef

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# $(call simulate,TOP,FILES,INCLUDES,PLUSARGS,LOG) runs one bench run. The
# SRAM models need FUNCTIONAL. The run passes when the bench's last line is
# BENCH PASS.
SIM_THREADS ?= 3

define simulate
	$(SIM) sim $(2) $(addprefix -I,$(3)) -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps \
	    --top $(1) --seed 1 --threads $(SIM_THREADS) $(4) > $(5) 2>&1 \
	    || { tail -n 20 $(5); exit 1; }
	test "$$(tail -n 1 $(5))" = "BENCH PASS" || { tail -n 20 $(5); exit 1; }
endef

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
# The project's own check scripts run their testbenches through SIM_CHECK,
# from a file list, with cell timing off so that netlists run from X.
SIM_CHECK := tools/sim_check.sh
SIM_BENCH := tools/sim_bench.sh
