# ============================================================================
# Makefile
# Build stages of Tacna-CIE
# ============================================================================

include tools/tools.mk

BUILD  := build
KIT    := $(BUILD)/kit
INFRA  := $(BUILD)/infra
LEVELS := cie_partition tacna_cie

RTL_PACKAGES := $(sort $(wildcard rtl/*_pkg.sv))
RTL_FILES    := $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(sort $(wildcard rtl/*.sv)))
RTL_HEADERS  := $(sort $(wildcard rtl/*.svh))

# A hardened partition view for the top's synthesis, once the layout has one
PARTITION_LIB ?=

# Every stage depends on a content stamp of its inputs (flow/stamp.sh), so it
# is redone when an input changes and never for a file date alone.
.DELETE_ON_ERROR:
.PHONY: all kit check-kit synth equiv check FORCE

all: synth equiv

# ----------------------------------------------------------------------------
# Technology set-up
# ----------------------------------------------------------------------------
# The script is keyed on the content of the installed kit and leaves the copy
# and its key untouched while they are current.
kit: $(KIT)/kit.key

$(KIT)/kit.key: FORCE
	flow/kit/setup_kit.sh $(KIT)

check-kit: $(KIT)/kit.key
	tests/kit/test_check_withdrawn.sh $(KIT) $(INFRA)/tests/kit

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synth: $(foreach level,$(LEVELS),$(INFRA)/$(level)/netlist.v) $(INFRA)/cells.txt

SYNTH_COMMON := $(RTL_FILES) $(RTL_HEADERS) $(SYNTH_SCRIPT) tools/tools.mk $(KIT)/kit.key

$(INFRA)/cie_partition/inputs.sha: FORCE $(KIT)/kit.key
	@flow/stamp.sh $@ $(SYNTH_COMMON) constraints/cie_partition.sdc constraints/cie_partition.func.sdc

$(INFRA)/cie_partition/netlist.v: $(INFRA)/cie_partition/inputs.sha
	$(call synthesize,cie_partition,$(INFRA)/cie_partition,constraints/cie_partition.func.sdc,\
	    resets rst_core_n)
	flow/kit/check_withdrawn.sh $@

$(INFRA)/tacna_cie/inputs.sha: FORCE $(KIT)/kit.key
	@flow/stamp.sh $@ $(SYNTH_COMMON) constraints/tacna_cie.sdc constraints/tacna_cie.func.sdc $(PARTITION_LIB)

$(INFRA)/tacna_cie/netlist.v: $(INFRA)/tacna_cie/inputs.sha
	$(call synthesize,tacna_cie,$(INFRA)/tacna_cie,constraints/tacna_cie.func.sdc,\
	    resets "rst_core_n rst_reg_n" \
	    $(if $(PARTITION_LIB),macro_libs $(PARTITION_LIB),blackboxes cie_partition))
	flow/kit/check_withdrawn.sh $@

$(INFRA)/cells.txt: $(foreach level,$(LEVELS),$(INFRA)/$(level)/netlist.v)
	cat $(foreach level,$(LEVELS),$(INFRA)/$(level)/cells.txt) > $@

# ----------------------------------------------------------------------------
# Equivalence of the synthesized netlists
# ----------------------------------------------------------------------------
equiv: $(foreach level,$(LEVELS),$(INFRA)/$(level)/equiv.txt)

$(INFRA)/cie_partition/equiv.txt: $(INFRA)/cie_partition/netlist.v
	$(call equivalence,cie_partition,$(INFRA)/cie_partition,$<,clk_core)

$(INFRA)/tacna_cie/equiv.txt: $(INFRA)/tacna_cie/netlist.v
	$(call equivalence,tacna_cie,$(INFRA)/tacna_cie,$<,clk_core clk_reg)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check: check-kit

FORCE:

# ----------------------------------------------------------------------------
# Reference model cases and testbench
# ----------------------------------------------------------------------------
# The cases are written by the reference model. check-cases writes them again
# into a scratch folder and fails on any difference from tests/cases.
BENCH_RUNS  := workload narrow contention saturation backpressure registers \
               abort finish reset_core reset_reg reset_both
SRAM_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_, \
               2P_512x32_c2_bm_bist.v 2P_core_behavioral_bm_bist_ideal.v \
               1P_256x32_c2_bm_bist.v 1P_core_behavioral_bm_bist.v)
BENCH_FILES := $(RTL_FILES) $(SRAM_MODELS) tb/sg13g2_slgcp_1.v tb/tacna_cie_tb.sv
BENCH_OUT   := $(BUILD)/verif/bench

.PHONY: cases check-cases bench

cases:
	python3 model/make_cases.py --out tests/cases

check-cases:
	python3 model/make_cases.py --out tests/cases --check

check: check-cases

bench: $(foreach run,$(BENCH_RUNS),$(BENCH_OUT)/$(run).pass)

$(BENCH_OUT)/%.pass: FORCE
	mkdir -p $(@D)
	$(call simulate,tacna_cie_tb,$(BENCH_FILES),rtl,+test=$* +period_ns=8.51,$(BENCH_OUT)/$*.log)
	touch $@
