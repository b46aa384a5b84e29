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
	    resets "rst_core_n rst_reg_n" keep "cie_channels cie_revision" \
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
# Equivalence with the frozen RTL
# ----------------------------------------------------------------------------
# The RTL of FROZEN_COMMIT, the release 1.6 RTL freeze taken from the
# repository's history, is synthesized and proven against its own netlist.
# The top's netlist is then proven against the frozen netlist, with every
# register paired one to one. A release keeps the frozen function and moves
# REVISION alone, so the frozen package gets the current REVISION before
# synthesis and the proof covers everything else.
FROZEN_COMMIT   := 2ee25a6
FROZEN_REVISION := $(shell sed -n -E "s/.*localparam logic \[23:0\] REVISION = 24'h([0-9a-fA-F_]+);.*/\1/p" rtl/cie_pkg.sv | tr -d _)
FROZEN          := $(INFRA)/frozen_$(FROZEN_COMMIT)_$(FROZEN_REVISION)
FROZEN_RTL     = $(filter %_pkg.sv,$(wildcard $(FROZEN)/rtl/*.sv)) \
                 $(filter-out %_pkg.sv,$(wildcard $(FROZEN)/rtl/*.sv))
FROZEN_WORDS  := resets "rst_core_n rst_reg_n" blackboxes cie_partition

.PHONY: equiv-frozen test-equiv-frozen equiv-frozen-plant

$(FROZEN)/rtl/cie_pkg.sv:
	rm -rf $(FROZEN) && mkdir -p $(FROZEN)
	git archive $(FROZEN_COMMIT) rtl | tar -x -C $(FROZEN)
	python3 scripts/equiv/set_revision.py $@ $(FROZEN_REVISION)

$(FROZEN)/synth/netlist.v: $(FROZEN)/rtl/cie_pkg.sv $(SYNTH_SCRIPT) tools/tools.mk $(KIT)/kit.key
	$(call synthesize_files,tacna_cie,$(FROZEN)/synth,constraints/tacna_cie.func.sdc,$(FROZEN_RTL),$(FROZEN_WORDS))

$(FROZEN)/synth/equiv.txt: $(FROZEN)/synth/netlist.v tools/equiv.sh
	$(call equivalence,tacna_cie,$(FROZEN)/synth,$<,clk_core clk_reg)

equiv-frozen: $(INFRA)/tacna_cie/equiv_frozen.txt

$(INFRA)/tacna_cie/equiv_frozen.txt: $(INFRA)/tacna_cie/netlist.v $(FROZEN)/synth/equiv.txt tools/equiv.sh
	$(call equivalence_netlists,tacna_cie,$(INFRA)/tacna_cie,$<,clk_core clk_reg,$(FROZEN)/synth,\
	    $(INFRA)/tacna_cie/equiv_frozen,$@.tmp)
	mv $@.tmp $@

# A top whose refill grant follows group order, synthesized as the top is,
# must fail the proof against the frozen netlist, with every differing point in the forward cone of the
# changed selection. refill_channel carries the selection's group and local
# index, the two values that the plant changes.
PLANT         := $(INFRA)/tests/equiv_frozen
PLANT_WORDS   := resets "rst_core_n rst_reg_n" keep "cie_channels cie_revision" blackboxes cie_partition
PLANT_SIGNALS := u_navbits/refill_channel*

test-equiv-frozen: $(FROZEN)/synth/equiv.txt tests/equiv/plant_group_order.py tests/equiv/expect_difference.sh \
                   tools/forward_cone.tcl
	rm -rf $(PLANT) && mkdir -p $(PLANT)/rtl
	cp rtl/* $(PLANT)/rtl/
	python3 tests/equiv/plant_group_order.py $(PLANT)/rtl/cie_navbits.sv
	$(call synthesize_files,tacna_cie,$(PLANT)/synth,constraints/tacna_cie.func.sdc,\
	    $(patsubst rtl/%,$(PLANT)/rtl/%,$(RTL_FILES)),$(PLANT_WORDS))
	$(call forward_cone,$(PLANT)/cone,$(patsubst rtl/%,$(PLANT)/rtl/%,$(RTL_FILES)),$(PLANT_SIGNALS),blackboxes cie_partition)
	tests/equiv/expect_difference.sh $(PLANT)/verdict.txt $(PLANT)/equiv/report.json $(PLANT)/cone/cone.txt \
	    $(MAKE) --no-print-directory equiv-frozen-plant

equiv-frozen-plant:
	$(call equivalence_netlists,tacna_cie,$(PLANT)/synth,$(PLANT)/synth/netlist.v,clk_core clk_reg,\
	    $(FROZEN)/synth,$(PLANT)/equiv,$(PLANT)/equiv.txt)

# ----------------------------------------------------------------------------
# Equivalence across the clock gates
# ----------------------------------------------------------------------------
# The RTL of GATES_BASE_COMMIT, the last before the clock gates, is taken from
# the repository's history, synthesized at both levels and proven against its
# own netlists. Each level's netlist is then proven against it with every
# clock gate read as the enable of its flip-flops. The groups named in
# tests/equiv/gates_changed_LEVEL.txt load in fewer cycles than before and
# must differ, and no other register may (scripts/equiv/check_gates.py).
# Both netlists gain a port on every listed register, because the checker
# confirms a difference only where a port shows it.
# Run it without -j, since each proof takes four threads.
GATES_BASE_COMMIT := 28174a0
GATES_BASE        := $(INFRA)/gates_base_$(GATES_BASE_COMMIT)_$(FROZEN_REVISION)

# Files that the RTL freeze changed after the clock gates, outside the gated
# registers: the held fields' load in the register-port reset and the abort
# mark in CLEAR. The base takes the freeze's change of them, applied without
# fuzz, so the proof compares the gates alone.
GATES_BASE_FIXED  := rtl/cie_regport_reg.sv rtl/cie_sequencer.sv
GATES_FIX_FROM    := 447c9b1
GATES_BASE_RTL     = $(filter %_pkg.sv,$(wildcard $(GATES_BASE)/rtl/*.sv)) \
                     $(filter-out %_pkg.sv,$(wildcard $(GATES_BASE)/rtl/*.sv))

GATES_WORDS_cie_partition  := resets rst_core_n
GATES_WORDS_tacna_cie      := resets "rst_core_n rst_reg_n" keep "cie_channels cie_revision" blackboxes cie_partition
GATES_CLOCKS_cie_partition := clk_core
GATES_CLOCKS_tacna_cie     := clk_core clk_reg

# The rotator's product_valid is new with its increment gate. Like the RTL,
# its copy in the golden loads the last track stage's valid.
GATES_NEW_cie_partition    := u_rotator/product_valid=track_valid[2]
GATES_NEW_tacna_cie        :=

.PHONY: equiv-gates test-equiv-gates test-equiv-gates-undecided
.PRECIOUS: $(GATES_BASE)/%/netlist.v $(GATES_BASE)/%/equiv.txt

$(GATES_BASE)/rtl/cie_pkg.sv:
	rm -rf $(GATES_BASE) && mkdir -p $(GATES_BASE)
	git archive $(GATES_BASE_COMMIT) rtl | tar -x -C $(GATES_BASE)
	git diff $(GATES_FIX_FROM) $(FROZEN_COMMIT) -- $(GATES_BASE_FIXED) > $(GATES_BASE)/fixes.patch
	test -s $(GATES_BASE)/fixes.patch
	patch -p1 -s --fuzz=0 -d $(GATES_BASE) < $(GATES_BASE)/fixes.patch
	python3 scripts/equiv/set_revision.py $@ $(FROZEN_REVISION)

$(GATES_BASE)/%/netlist.v: $(GATES_BASE)/rtl/cie_pkg.sv $(SYNTH_SCRIPT) tools/tools.mk $(KIT)/kit.key
	$(call synthesize_files,$*,$(@D),constraints/$*.func.sdc,$(GATES_BASE_RTL),$(GATES_WORDS_$*))

$(GATES_BASE)/%/equiv.txt: $(GATES_BASE)/%/netlist.v tools/equiv.sh
	$(call equivalence,$*,$(@D),$<,$(GATES_CLOCKS_$*))

# $(call check_gates,LEVEL,NETLIST,SYNTH_DIR,WORK)
check_gates = python3 scripts/equiv/check_gates.py --level $(1) --netlist $(2) --synth $(3) \
    --golden $(GATES_BASE)/$(1) --changed tests/equiv/gates_changed_$(1).txt --work $(4) --kit $(KIT) \
    --clock $(GATES_CLOCKS_$(1)) $(foreach pair,$(GATES_NEW_$(1)),--new '$(pair)')

equiv-gates: $(foreach level,$(LEVELS),$(INFRA)/$(level)/equiv_gates.txt)

$(INFRA)/%/equiv_gates.txt: $(INFRA)/%/netlist.v $(GATES_BASE)/%/netlist.v $(GATES_BASE)/%/equiv.txt \
                            tests/equiv/gates_changed_%.txt scripts/equiv/check_gates.py tools/equiv.sh
	rm -rf $(INFRA)/$*/equiv_gates && mkdir -p $(INFRA)/$*/equiv_gates
	$(call check_gates,$*,$<,$(INFRA)/$*,$(INFRA)/$*/equiv_gates) > $@.tmp 2>&1 || { cat $@.tmp; exit 1; }
	mv $@.tmp $@
	cat $@

# A top whose input register loads at every epoch strobe as well, where the
# gate kept the RTL's condition, must fail the check with every difference
# in the input register.
GATES_PLANT := $(INFRA)/tests/equiv_gates

test-equiv-gates: $(GATES_BASE)/tacna_cie/netlist.v $(GATES_BASE)/tacna_cie/equiv.txt tests/equiv/plant_input_enable.py \
                  tests/equiv/expect_gates_failure.sh scripts/equiv/check_gates.py tools/equiv.sh
	rm -rf $(GATES_PLANT) && mkdir -p $(GATES_PLANT)/rtl $(GATES_PLANT)/equiv_gates
	cp rtl/* $(GATES_PLANT)/rtl/
	python3 tests/equiv/plant_input_enable.py $(GATES_PLANT)/rtl/cie_ingress.sv
	$(call synthesize_files,tacna_cie,$(GATES_PLANT)/synth,constraints/tacna_cie.func.sdc,\
	    $(patsubst rtl/%,$(GATES_PLANT)/rtl/%,$(RTL_FILES)),$(GATES_WORDS_tacna_cie))
	tests/equiv/expect_gates_failure.sh $(GATES_PLANT)/verdict.txt 'u_ingress/input_*' \
	    $(call check_gates,tacna_cie,$(GATES_PLANT)/synth/netlist.v,$(GATES_PLANT)/synth,$(GATES_PLANT)/equiv_gates)

# A group run that ends without an answer must fail the check. The test
# gives the check a netlist of two gated registers and, in place of the
# proof, the result of a group whose difference no port shows.
GATES_UNDECIDED := $(INFRA)/tests/equiv_gates_undecided

test-equiv-gates-undecided: scripts/equiv/check_gates.py tests/equiv/test_gates_undecided.py
	rm -rf $(GATES_UNDECIDED) && mkdir -p $(GATES_UNDECIDED)
	python3 tests/equiv/test_gates_undecided.py scripts/equiv/check_gates.py $(GATES_UNDECIDED)

ci: test-equiv-gates-undecided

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
BENCH_OUT   := $(BUILD)/verif/bench
TIE_MODELS  := $(BENCH_OUT)/tie_cells.v
BENCH_FILES := $(RTL_FILES) $(SRAM_MODELS) $(TIE_MODELS) tb/sg13g2_slgcp_1.v tb/tacna_cie_tb.sv

.PHONY: cases check-cases bench

cases:
	python3 model/make_cases.py --out tests/cases

check-cases:
	python3 model/make_cases.py --out tests/cases --check

check: check-cases

bench: $(foreach run,$(BENCH_RUNS),$(BENCH_OUT)/$(run).pass)

# The revision ties are kit cells. Their two models are cut from the kit's
# cell library, whose clock gate the bench models itself.
$(TIE_MODELS): $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
	mkdir -p $(@D)
	awk '/^module sg13g2_tie(hi|lo) /,/^endmodule/' $< > $@
	test "$$(grep -c '^module sg13g2_tie' $@)" = 2

$(BENCH_OUT)/%.pass: FORCE $(TIE_MODELS)
	mkdir -p $(@D)
	$(call simulate,tacna_cie_tb,$(BENCH_FILES),rtl,+test=$* +period_ns=7.69,$(BENCH_OUT)/$*.log)
	touch $@

# ----------------------------------------------------------------------------
# Revision register against a planted tie
# ----------------------------------------------------------------------------
# The registers run on rtl/ and on copies with one revision bit moved to its
# other tie, the package left as it is. The copies must fail.
.PHONY: test-revision-bit

test-revision-bit: $(filter $(BUILD)/%,$(BENCH_FILES))
	SIM_BENCH=$(SIM_BENCH) SIM_THREADS=$(SIM_THREADS) \
	    tests/revision/test_revision_bit.sh $(BUILD)/verif/revision_bit $(BENCH_FILES)

check: test-revision-bit

# ----------------------------------------------------------------------------
# LOAD length against the reference model
# ----------------------------------------------------------------------------
# Every LOAD of the finish run, on rtl/ and on copies with the model or the
# RTL planted one cycle short. The copies must fail.
.PHONY: test-load-length

test-load-length: $(filter $(BUILD)/%,$(BENCH_FILES))
	SIM_BENCH=$(SIM_BENCH) SIM_THREADS=$(SIM_THREADS) \
	    tests/load/test_load_length.sh $(BUILD)/verif/load_length $(BENCH_FILES)

check: test-load-length

# ----------------------------------------------------------------------------
# Parameter writes around LOAD in the reference model
# ----------------------------------------------------------------------------
# Every parameter written right after START and between START and ABORT
# must be refused and flagged, and written in IDLE, in ARMED or after ABORT
# stored. A write that may land on either side of LOAD's end gets no outcome.
.PHONY: test-model

test-model:
	python3 tests/model/test_parameter_in_load.py

check: test-model

# ----------------------------------------------------------------------------
# Core reset bench
# ----------------------------------------------------------------------------
# Sign-off runs it as an extra bench. CORE_RESET_RTL points the run at
# another copy of the RTL, such as one with a fault planted by hand.
CORE_RESET_RTL    ?= rtl
CORE_RESET_PERIOD ?= 8.51
CORE_RESET_LOG    ?= $(BUILD)/verif/core_reset/rtl_$(CORE_RESET_PERIOD).log
CORE_RESET_FILES  := $(CORE_RESET_RTL)/cie_pkg.sv \
                     $(filter-out %/cie_pkg.sv,$(sort $(wildcard $(CORE_RESET_RTL)/*.sv))) \
                     $(SRAM_MODELS) $(TIE_MODELS) tb/sg13g2_slgcp_1.v \
                     tests/reset/strip_write_watch.sv tests/reset/nav_write_watch.sv \
                     tests/reset/core_reset_tb.sv

.PHONY: core-reset-bench

core-reset-bench: FORCE $(TIE_MODELS)
	mkdir -p $(dir $(CORE_RESET_LOG))
	$(call simulate,core_reset_tb,$(CORE_RESET_FILES),$(CORE_RESET_RTL),+period_ns=$(CORE_RESET_PERIOD),$(CORE_RESET_LOG))

# ============================================================================
# Layout through global placement
# ============================================================================
# Each level runs the ORFS flow in its own folder, on the synthesized netlist
# and the functional constraints. A level is rerun from its netlist when the
# netlist, its constraints or its layout scripts through placement change.
# The partition runs on to GDS in build/cie_partition and the top in
# build/tacna_cie.

include tools/layout.mk

FLOOR          := $(BUILD)/floor
LAYOUT_THREADS ?= 4
LAYOUT_NETLIST_cie_partition ?= $(INFRA)/cie_partition/netlist.v
LAYOUT_NETLIST_tacna_cie     ?= $(INFRA)/tacna_cie/netlist.v
LAYOUT_HOME_cie_partition    := $(BUILD)/cie_partition
LAYOUT_HOME_tacna_cie        := $(BUILD)/tacna_cie

# Hooks of the stages after placement, by ORFS stage number. A change of
# one reruns the flow from its stage, and never from the netlist.
STAGE_FILES_cie_partition_4 := flow/cie_partition/pre_cts.tcl flow/common/clock_gates.tcl flow/common/scan_enable.tcl \
                               flow/cie_partition/strip_clocks.tcl flow/common/repair_after_tree.tcl flow/common/spare_flops.tcl
STAGE_FILES_cie_partition_5 := flow/cie_partition/global_route.tcl flow/common/global_route.tcl flow/common/antennas.tcl

# Scripts that only read a level's databases, such as its views.
READ_FILES_cie_partition    := flow/cie_partition/abstract.tcl
READ_FILES_tacna_cie        := flow/tacna_cie/abstract.tcl

layout_home    = $(LAYOUT_HOME_$(1))
layout_results = $(call layout_home,$(1))/results/ihp-sg13g2/$(1)/base
late_files     = $(foreach stage,4 5 6,$(STAGE_FILES_$(1)_$(stage))) $(READ_FILES_$(1))
layout_files   = constraints/$(1).sdc $(filter-out $(call late_files,$(1)),$(wildcard flow/$(1)/*) $(wildcard flow/common/*)) \
                 flow/layout_inputs.sh

# $(call layout_flow,LEVEL,ORFS_TARGET)
define layout_flow
	flow/layout_inputs.sh $(call layout_results,$(1)) $(LAYOUT_NETLIST_$(1)) constraints/$(1).func.sdc \
	    $(call layout_files,$(1)) $(LAYOUT_EXTRA_$(1))
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	    WORK_HOME=$(CURDIR)/$(call layout_home,$(1)) KIT_DIR=$(CURDIR)/$(KIT) NUM_CORES=$(LAYOUT_THREADS) \
	    $(LAYOUT_FLOW_ARGS) -o $(CURDIR)/$(call layout_results,$(1))/1_2_yosys.v \
	    -o $(CURDIR)/$(call layout_results,$(1))/1_2_yosys.sdc $(2)
endef

.PHONY: floorplan-cie_partition place-cie_partition floorplan-tacna_cie place-tacna_cie

# $(call layout_def,LEVEL) writes the placed DEF from the database.
define layout_def
	ODB_FILE=$< DEF_FILE=$@ $(LAYOUT_TCL) $(FLOW_HOME)/scripts/write_def.tcl > $(call layout_home,$(1))/write_def.log
	flow/kit/check_withdrawn.sh $@
endef

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

floorplan-cie_partition: $(KIT)/kit.key $(LAYOUT_NETLIST_cie_partition)
	$(call layout_flow,cie_partition,floorplan)

place-cie_partition: $(call layout_results,cie_partition)/3_place.def

$(call layout_results,cie_partition)/3_place.odb: $(KIT)/kit.key $(LAYOUT_NETLIST_cie_partition) FORCE
	$(call layout_flow,cie_partition,place)

$(call layout_results,cie_partition)/3_place.def: $(call layout_results,cie_partition)/3_place.odb
	$(call layout_def,cie_partition)

# The partition's abstract LEF and one Liberty view per corner, written from
# its placed database, each corner in a session of its own.
PARTITION_VIEWS := $(call layout_home,cie_partition)/abstract
PARTITION_ABSTRACT := $(PARTITION_VIEWS)/cie_partition.lef \
                      $(foreach corner,slow fast typ,$(PARTITION_VIEWS)/cie_partition_$(corner).lib)

abstract_libs_slow = $(KIT)/platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(KIT)/sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
abstract_libs_fast = $(KIT)/platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(KIT)/sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib
abstract_libs_typ  = $(KIT)/platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(KIT)/sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib

$(PARTITION_VIEWS)/cie_partition_%.lib: $(call layout_results,cie_partition)/3_place.odb flow/cie_partition/abstract.tcl
	mkdir -p $(PARTITION_VIEWS)
	ABSTRACT_LIBS="$(abstract_libs_$*)" ABSTRACT_DB=$< ABSTRACT_SDC=constraints/cie_partition.func.sdc \
	    ABSTRACT_CORNER=$* PLATFORM_DIR=$(KIT)/platform LIB_OUT=$@ \
	    $(if $(filter slow,$*),LEF_OUT=$(PARTITION_VIEWS)/cie_partition.lef) \
	    $(LAYOUT_TCL) flow/cie_partition/abstract.tcl > $(PARTITION_VIEWS)/$*.log

$(PARTITION_VIEWS)/cie_partition.lef: $(PARTITION_VIEWS)/cie_partition_slow.lib

# ----------------------------------------------------------------------------
# Partition clock tree, routing and final database
# ----------------------------------------------------------------------------
# Each stage restarts when its own hooks change and, by date, when an
# earlier stage was redone. The final stage writes the GDS and a DEF of
# the final database, which sign-off reads.

PARTITION_RESULTS := $(call layout_results,cie_partition)

# $(call layout_stage,LEVEL,STAGE,ORFS_TARGET)
define layout_stage
	flow/stage_inputs.sh $(call layout_results,$(1)) $(2) $(STAGE_FILES_$(1)_$(2))
	$(call layout_flow,$(1),$(3))
endef

.PHONY: cts-cie_partition route-cie_partition final-cie_partition

cts-cie_partition: $(PARTITION_RESULTS)/4_cts.odb
route-cie_partition: $(PARTITION_RESULTS)/5_route.odb
final-cie_partition: $(PARTITION_RESULTS)/6_final.def

$(PARTITION_RESULTS)/4_cts.odb: $(PARTITION_RESULTS)/3_place.odb FORCE
	$(call layout_stage,cie_partition,4,cts)

$(PARTITION_RESULTS)/5_route.odb: $(PARTITION_RESULTS)/4_cts.odb FORCE
	$(call layout_stage,cie_partition,5,route)

# The flow merges the GDS again on every call through a phony check of its
# viewer, and each merge differs in its date stamp, so the check counts as
# done.
$(PARTITION_RESULTS)/6_final.def: $(PARTITION_RESULTS)/5_route.odb FORCE
	$(call layout_flow,cie_partition,-o check-klayout finish)
	flow/kit/check_withdrawn.sh $(PARTITION_RESULTS)/6_final.v
	flow/kit/check_withdrawn.sh $@

# ----------------------------------------------------------------------------
# Partition hand-off views
# ----------------------------------------------------------------------------
# The routed partition's LEF abstract, Liberty and SPEF at each corner, the
# netlist, the GDS and the constraints, which the top's layout reads. Each
# corner's SPEF is extracted from the final DEF with the flow's rules, and
# the extractor scales resistance and capacitance for the slow and fast
# corners (flow/common/extract_corner.tcl). Each Liberty view is written in
# a session of its own, from constraints without the port driver.

HANDOFF       := $(call layout_home,cie_partition)/views
HANDOFF_FILES := cie_partition.lef cie_partition.v cie_partition.phys.v cie_partition.gds \
                 $(foreach corner,slow typ fast,cie_partition_$(corner).lib cie_partition_$(corner).spef) \
                 $(foreach mode,func shift,cie_partition.$(mode).sdc)

.PHONY: views-cie_partition

views-cie_partition: $(addprefix $(HANDOFF)/,$(HANDOFF_FILES))

$(HANDOFF)/cie_partition_%.spef: $(PARTITION_RESULTS)/6_final.def flow/common/extract_corner.tcl
	mkdir -p $(@D)
	LEF_FILES="$(LAYOUT_LEFS_cie_partition)" DEF_FILE=$< RULES_FILE=$(KIT)/platform/rcx_patterns.rules CORNER=$* \
	    SPEF_FILE=$@ $(EXTRACT_TCL) flow/common/extract_corner.tcl > $(HANDOFF)/extract_$*.log 2>&1 \
	    || { tail -n 20 $(HANDOFF)/extract_$*.log; exit 1; }

$(HANDOFF)/cie_partition_%.lib: $(HANDOFF)/cie_partition_%.spef flow/cie_partition/abstract.tcl
	ABSTRACT_LIBS="$(abstract_libs_$*)" ABSTRACT_DB=$(PARTITION_RESULTS)/6_final.odb ABSTRACT_SPEF=$< \
	    ABSTRACT_SDC=constraints/cie_partition.func.sdc ABSTRACT_CORNER=$* PLATFORM_DIR=$(KIT)/platform LIB_OUT=$@ \
	    $(if $(filter slow,$*),LEF_OUT=$(HANDOFF)/cie_partition.lef) \
	    $(LAYOUT_TCL) flow/cie_partition/abstract.tcl > $(HANDOFF)/$*.log 2>&1 || { tail -n 20 $(HANDOFF)/$*.log; exit 1; }

$(HANDOFF)/cie_partition.lef: $(HANDOFF)/cie_partition_slow.lib

$(HANDOFF)/cie_partition.v: $(PARTITION_RESULTS)/6_final.def
	mkdir -p $(@D)
	cp $(PARTITION_RESULTS)/6_final.v $@

$(HANDOFF)/cie_partition.gds: $(PARTITION_RESULTS)/6_final.def
	cp $(PARTITION_RESULTS)/6_final.gds $@

# The flow's netlist leaves out every physical-only cell, the antenna
# diodes among them, and the timing, gate simulation and read-back steps
# read it so. The physical netlist beside it holds every cell with a
# signal pin, diodes included, as the layout does, and leaves out fill and
# decap cells and the supply pins.
# $(call physical_netlist,RESULTS)
define physical_netlist
	mkdir -p $(@D)
	ODB_FILE=$(1)/6_final.odb NETLIST_FILE=$@.tmp $(LAYOUT_TCL) scripts/handoff/physical_netlist.tcl \
	    > $(@D)/physical_netlist.log 2>&1 || { tail -n 20 $(@D)/physical_netlist.log; exit 1; }
	mv $@.tmp $@
endef

$(HANDOFF)/cie_partition.phys.v: $(PARTITION_RESULTS)/6_final.def scripts/handoff/physical_netlist.tcl
	$(call physical_netlist,$(PARTITION_RESULTS))

# The level's constraints source the port-budget helper of the sign-off
# installation, which chip integration does not have. Each mode's file is
# therefore written from the final database with the port budgets resolved
# against their reference registers, and then read without the helper. It
# must read without a message and give the slack of the level's own
# constraints at the slow and fast corners.
handoff_sdc_env = LIB_FILES="$(4)" NETLIST_FILES="$(3)" TOP=$(1) SPEF_FILE=$(6)/$(1)_$(5).spef

# $(call check_handoff_sdc,LEVEL,MODE,NETLISTS,LIBS,CORNER,VIEWS) checks
# VIEWS/LEVEL.MODE.sdc.tmp at one corner.
define check_handoff_sdc
	$(handoff_sdc_env) SDC_FILE=constraints/$(1).$(2).sdc FIGURES_FILE=$(6)/sdc_$(2)_$(5).figures \
	    $(TIMING_TCL) scripts/check_handoff_sdc.tcl > $(6)/sdc_$(2)_$(5)_own.log 2>&1 \
	    || { tail -n 20 $(6)/sdc_$(2)_$(5)_own.log; exit 1; }
	$(handoff_sdc_env) SDC_FILE=$(6)/$(1).$(2).sdc.tmp REFERENCE_FILE=$(6)/sdc_$(2)_$(5).figures \
	    $(TIMING_TCL) scripts/check_handoff_sdc.tcl > $(6)/sdc_$(2)_$(5).log 2>&1 \
	    || { grep -E 'FAIL|rror' $(6)/sdc_$(2)_$(5).log; exit 1; }
	tail -n 1 $(6)/sdc_$(2)_$(5).log
endef

$(HANDOFF)/cie_partition.%.sdc: constraints/cie_partition.%.sdc constraints/cie_partition.sdc \
                                $(addprefix $(HANDOFF)/,cie_partition.v cie_partition_slow.spef cie_partition_fast.spef) \
                                flow/common/handoff_sdc.tcl scripts/check_handoff_sdc.tcl
	LIB_FILES="$(abstract_libs_slow)" DB_FILE=$(PARTITION_RESULTS)/6_final.odb SPEF_FILE=$(HANDOFF)/cie_partition_slow.spef \
	    SDC_FILE=$< SDC_OUT=$@.tmp $(LAYOUT_TCL) flow/common/handoff_sdc.tcl > $(HANDOFF)/sdc_$*.log 2>&1 \
	    || { tail -n 20 $(HANDOFF)/sdc_$*.log; exit 1; }
	$(call check_handoff_sdc,cie_partition,$*,$(HANDOFF)/cie_partition.v,$(abstract_libs_slow),slow,$(HANDOFF))
	$(call check_handoff_sdc,cie_partition,$*,$(HANDOFF)/cie_partition.v,$(abstract_libs_fast),fast,$(HANDOFF))
	mv $@.tmp $@

.PHONY: test-check-handoff-sdc

test-check-handoff-sdc: $(HANDOFF)/cie_partition.func.sdc
	$(call handoff_sdc_env,cie_partition,func,$(HANDOFF)/cie_partition.v,$(abstract_libs_slow),slow,$(HANDOFF)) \
	    tests/handoff/test_check_handoff_sdc.sh "$(TIMING_TCL) scripts/check_handoff_sdc.tcl" $< \
	    $(HANDOFF)/sdc_func_slow.figures $(call layout_home,cie_partition)/tests/handoff_sdc

# Clock insertion, register skew and each strip's lead over its capture
# flops, on the final database with the hand-off SPEF of each corner.
.PHONY: check-clock-tree-cie_partition test-check-clock-tree

check-clock-tree-cie_partition: $(foreach corner,slow fast,$(call layout_home,cie_partition)/clock_tree_$(corner).txt)

$(call layout_home,cie_partition)/clock_tree_%.txt: $(HANDOFF)/cie_partition_%.spef scripts/check_clock_tree.tcl \
                                                  flow/cie_partition/strips.tcl
	CORNER=$* LIB_FILES="$(abstract_libs_$*)" DB_FILE=$(PARTITION_RESULTS)/6_final.odb SPEF_FILE=$< \
	    SDC_FILE=constraints/cie_partition.func.sdc $(LAYOUT_TCL) scripts/check_clock_tree.tcl > $@.log 2>&1 \
	    || { grep -E 'FAIL|rror' $@.log; exit 1; }
	mv $@.log $@
	grep -E '^(PASS|FAIL)' $@

# ----------------------------------------------------------------------------
# Partition sign-off
# ----------------------------------------------------------------------------
# The whole sign-off of the routed partition takes tens of minutes. Its
# report goes where the top's sign-off looks for the partition's verdict.

SIGNOFF_THREADS             ?= 8
# A whole run writes its figures to runs/signoff.csv, which is committed.
SIGNOFF_RECORD              ?= --record
SIGNOFF_OUT_cie_partition   ?= $(BUILD)/signoff/cie_partition

.PHONY: signoff-cie_partition

signoff-cie_partition: $(PARTITION_RESULTS)/6_final.def
	$(SIGNOFF) run signoff/cie_partition.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT_cie_partition)

# The routed partition's picture, with its wires. The TopMetal1 straps
# would hide them, and it stays under 300 kB.
doc/images/cie_partition_routed.png: $(PARTITION_RESULTS)/6_final.def scripts/layout_image.tcl
	mkdir -p $(@D)
	LEF_FILES="$(LAYOUT_LEFS_cie_partition)" DEF_FILE=$< IMAGE_FILE=$@ IMAGE_WIDTH=$(IMAGE_WIDTH_cie_partition) \
	    IMAGE_BIN=$(IMAGE_BIN_cie_partition) IMAGE_HIDDEN="TopMetal1 TopMetal2" IMAGE_ROUTES=1 \
	    $(VIEWER_TCL) scripts/layout_image.tcl > $(call layout_home,cie_partition)/image_routed.log 2>&1

test-check-clock-tree: $(HANDOFF)/cie_partition_slow.spef
	CORNER=slow LIB_FILES="$(abstract_libs_slow)" SPEF_FILE=$< SDC_FILE=constraints/cie_partition.func.sdc \
	    tests/clock_tree/test_check_clock_tree.sh "$(LAYOUT_TCL) scripts/check_clock_tree.tcl" "$(LAYOUT_TCL)" \
	    $(PARTITION_RESULTS)/6_final.odb $(call layout_home,cie_partition)/tests/clock_tree

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

# The top reads the routed partition's views once its layout has written
# them, else the placed partition's abstract. Every top figure then rests
# on that abstract and is an estimate. The views are no prerequisite,
# since their rules rerun the partition's flow: they enter the top's
# restart stamp, and the stamp fails where one is missing.
PARTITION_FINAL     := $(call layout_home,cie_partition)/views
TOP_PARTITION       := $(if $(wildcard $(PARTITION_FINAL)/cie_partition.lef),$(PARTITION_FINAL),$(PARTITION_VIEWS))
TOP_PARTITION_VIEWS := $(TOP_PARTITION)/cie_partition.lef \
                       $(foreach corner,slow fast typ,$(TOP_PARTITION)/cie_partition_$(corner).lib) \
                       $(wildcard $(TOP_PARTITION)/cie_partition.gds)

LAYOUT_EXTRA_tacna_cie = $(TOP_PARTITION_VIEWS)
TOP_VIEWS = PARTITION_VIEWS=$(CURDIR)/$(TOP_PARTITION)
TOP_RESULTS := $(call layout_results,tacna_cie)

floorplan-tacna_cie: $(KIT)/kit.key $(LAYOUT_NETLIST_tacna_cie)
	$(call layout_flow,tacna_cie,floorplan) $(TOP_VIEWS)

place-tacna_cie: $(TOP_RESULTS)/3_place.def

$(TOP_RESULTS)/3_place.odb: $(KIT)/kit.key $(LAYOUT_NETLIST_tacna_cie) FORCE
	$(call layout_flow,tacna_cie,place) $(TOP_VIEWS)

$(TOP_RESULTS)/3_place.def: $(TOP_RESULTS)/3_place.odb
	$(call layout_def,tacna_cie)

# ----------------------------------------------------------------------------
# Top clock tree, routing and final database
# ----------------------------------------------------------------------------
# As for the partition, each stage restarts when its own hooks change. The
# final stage merges the partition's GDS where one exists.

STAGE_FILES_tacna_cie_4 := flow/common/clock_gates.tcl flow/common/scan_enable.tcl flow/tacna_cie/post_cts.tcl \
                           flow/common/repair_after_tree.tcl flow/common/spare_flops.tcl
STAGE_FILES_tacna_cie_5 := flow/tacna_cie/global_route.tcl flow/tacna_cie/post_global_route.tcl flow/common/global_route.tcl \
                           flow/common/antennas.tcl

.PHONY: cts-tacna_cie route-tacna_cie final-tacna_cie

cts-tacna_cie: $(TOP_RESULTS)/4_cts.odb
route-tacna_cie: $(TOP_RESULTS)/5_route.odb
final-tacna_cie: $(TOP_RESULTS)/6_final.def

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb FORCE
	$(call layout_stage,tacna_cie,4,cts) $(TOP_VIEWS)

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/4_cts.odb FORCE
	$(call layout_stage,tacna_cie,5,route) $(TOP_VIEWS)

$(TOP_RESULTS)/6_final.def: $(TOP_RESULTS)/5_route.odb FORCE
	$(call layout_flow,tacna_cie,finish) $(TOP_VIEWS)
	flow/kit/check_withdrawn.sh $(TOP_RESULTS)/6_final.v
	flow/kit/check_withdrawn.sh $@

# ----------------------------------------------------------------------------
# Top views, sign-off and hand-off
# ----------------------------------------------------------------------------
# The top's LEF abstract, Liberty and SPEF at each corner, the netlist, the
# GDS and the constraints, made as for the partition. The Liberty views
# read the partition's view of their corner.

TOP_HANDOFF       := $(call layout_home,tacna_cie)/views
TOP_HANDOFF_FILES := tacna_cie.lef tacna_cie.v tacna_cie.phys.v tacna_cie.gds \
                     $(foreach corner,slow typ fast,tacna_cie_$(corner).lib tacna_cie_$(corner).spef) \
                     $(foreach mode,func shift,tacna_cie.$(mode).sdc)

top_libs_slow = $(KIT)/platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                $(KIT)/sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib $(TOP_PARTITION)/cie_partition_slow.lib
top_libs_fast = $(KIT)/platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                $(KIT)/sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib $(TOP_PARTITION)/cie_partition_fast.lib
top_libs_typ  = $(KIT)/platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                $(KIT)/sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib $(TOP_PARTITION)/cie_partition_typ.lib

.PHONY: views-tacna_cie signoff-tacna_cie handoff

views-tacna_cie: $(addprefix $(TOP_HANDOFF)/,$(TOP_HANDOFF_FILES))

$(TOP_HANDOFF)/tacna_cie_%.spef: $(TOP_RESULTS)/6_final.def flow/common/extract_corner.tcl
	mkdir -p $(@D)
	LEF_FILES="$(LAYOUT_LEFS_tacna_cie)" DEF_FILE=$< RULES_FILE=$(KIT)/platform/rcx_patterns.rules CORNER=$* \
	    SPEF_FILE=$@ $(EXTRACT_TCL) flow/common/extract_corner.tcl > $(TOP_HANDOFF)/extract_$*.log 2>&1 \
	    || { tail -n 20 $(TOP_HANDOFF)/extract_$*.log; exit 1; }

$(TOP_HANDOFF)/tacna_cie_%.lib: $(TOP_HANDOFF)/tacna_cie_%.spef flow/tacna_cie/abstract.tcl
	ABSTRACT_LIBS="$(top_libs_$*)" ABSTRACT_DB=$(TOP_RESULTS)/6_final.odb ABSTRACT_SPEF=$< \
	    ABSTRACT_SDC=constraints/tacna_cie.func.sdc ABSTRACT_CORNER=$* LIB_OUT=$@ \
	    $(if $(filter slow,$*),LEF_OUT=$(TOP_HANDOFF)/tacna_cie.lef) \
	    $(LAYOUT_TCL) flow/tacna_cie/abstract.tcl > $(TOP_HANDOFF)/$*.log 2>&1 || { tail -n 20 $(TOP_HANDOFF)/$*.log; exit 1; }

$(TOP_HANDOFF)/tacna_cie.lef: $(TOP_HANDOFF)/tacna_cie_slow.lib

$(TOP_HANDOFF)/tacna_cie.v: $(TOP_RESULTS)/6_final.def
	mkdir -p $(@D)
	cp $(TOP_RESULTS)/6_final.v $@

$(TOP_HANDOFF)/tacna_cie.gds: $(TOP_RESULTS)/6_final.def
	mkdir -p $(@D)
	cp $(TOP_RESULTS)/6_final.gds $@

$(TOP_HANDOFF)/tacna_cie.phys.v: $(TOP_RESULTS)/6_final.def scripts/handoff/physical_netlist.tcl
	$(call physical_netlist,$(TOP_RESULTS))

$(TOP_HANDOFF)/tacna_cie.%.sdc: constraints/tacna_cie.%.sdc constraints/tacna_cie.sdc \
                                $(addprefix $(TOP_HANDOFF)/,tacna_cie.v tacna_cie_slow.spef tacna_cie_fast.spef) \
                                flow/common/handoff_sdc.tcl scripts/check_handoff_sdc.tcl
	LIB_FILES="$(top_libs_slow)" DB_FILE=$(TOP_RESULTS)/6_final.odb SPEF_FILE=$(TOP_HANDOFF)/tacna_cie_slow.spef \
	    SDC_FILE=$< SDC_OUT=$@.tmp $(LAYOUT_TCL) flow/common/handoff_sdc.tcl > $(TOP_HANDOFF)/sdc_$*.log 2>&1 \
	    || { tail -n 20 $(TOP_HANDOFF)/sdc_$*.log; exit 1; }
	$(call check_handoff_sdc,tacna_cie,$*,$(TOP_HANDOFF)/tacna_cie.v,$(top_libs_slow),slow,$(TOP_HANDOFF))
	$(call check_handoff_sdc,tacna_cie,$*,$(TOP_HANDOFF)/tacna_cie.v,$(top_libs_fast),fast,$(TOP_HANDOFF))
	mv $@.tmp $@

# The top's sign-off finds the partition's verdict in its report folder,
# so the partition's run goes first (make signoff).
SIGNOFF_OUT_tacna_cie ?= $(BUILD)/signoff/tacna_cie

signoff-tacna_cie: $(TOP_RESULTS)/6_final.def
	$(SIGNOFF) run signoff/tacna_cie.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT_tacna_cie)

# Both levels' views in one folder for chip integration. The partition's
# are taken as its layout left them, since their rules rerun its flow:
# make views-cie_partition comes first. The read-back records in
# $(HANDOFF_OUT)/read stay, so that read-handoff and derive-read-bounds,
# which each write the folder again, keep each other's records.
HANDOFF_OUT := $(BUILD)/handoff

handoff: views-tacna_cie
	rm -rf $(HANDOFF_OUT)/cie_partition $(HANDOFF_OUT)/tacna_cie
	mkdir -p $(HANDOFF_OUT)/cie_partition $(HANDOFF_OUT)/tacna_cie
	cp $(addprefix $(HANDOFF)/,$(HANDOFF_FILES)) $(HANDOFF_OUT)/cie_partition/
	cp $(addprefix $(TOP_HANDOFF)/,$(TOP_HANDOFF_FILES)) $(HANDOFF_OUT)/tacna_cie/
	flow/kit/check_withdrawn.sh $(HANDOFF_OUT)
	ls $(HANDOFF_OUT)/*

# The hand-off folder as it stands, without writing it again; a missing
# folder fails.
.PHONY: check-withdrawn-handoff

check-withdrawn-handoff:
	flow/kit/check_withdrawn.sh $(HANDOFF_OUT)

# ----------------------------------------------------------------------------
# Antenna diodes of the hand-off netlists
# ----------------------------------------------------------------------------
# Each level's physical netlist must hold every antenna diode of its final
# DEF, by instance and net. The test runs the check on each level's flow
# netlist, which has none, and on copies of each physical netlist with one
# diode taken out and one moved to another net.
DIODE_CHECK := python3 scripts/handoff/check_diodes.py

.PHONY: check-diodes test-check-diodes $(foreach level,$(LEVELS),check-diodes-$(level))

check-diodes: $(foreach level,$(LEVELS),check-diodes-$(level))

$(foreach level,$(LEVELS),check-diodes-$(level)): check-diodes-%: scripts/handoff/check_diodes.py
	$(DIODE_CHECK) --def $(call layout_results,$*)/6_final.def --netlist $(call layout_home,$*)/views/$*.phys.v \
	    > $(call layout_home,$*)/views/diodes.txt 2>&1 || { cat $(call layout_home,$*)/views/diodes.txt; exit 1; }
	cat $(call layout_home,$*)/views/diodes.txt

test-check-diodes: scripts/handoff/check_diodes.py tests/handoff/test_check_diodes.sh
	tests/handoff/test_check_diodes.sh "$(DIODE_CHECK)" $(PARTITION_RESULTS)/6_final.def $(HANDOFF)/cie_partition.phys.v \
	    $(HANDOFF)/cie_partition.v $(call layout_home,cie_partition)/tests/diodes
	tests/handoff/test_check_diodes.sh "$(DIODE_CHECK)" $(TOP_RESULTS)/6_final.def $(TOP_HANDOFF)/tacna_cie.phys.v \
	    $(TOP_HANDOFF)/tacna_cie.v $(call layout_home,tacna_cie)/tests/diodes

# ----------------------------------------------------------------------------
# Flat gate simulation
# ----------------------------------------------------------------------------
# The top's testbench on the final netlists of both levels together, one
# run for each of BENCH_RUNS. Sign-off's gate runs of the top take the
# partition's RTL.
GATESIM_NETLISTS := $(TOP_HANDOFF)/tacna_cie.v $(HANDOFF)/cie_partition.v

.PHONY: gatesim-flat test-gatesim-flat

gatesim-flat: $(GATESIM_NETLISTS)
	$(CHECK_ENV) scripts/gatesim/gatesim_flat.sh $(CHECKS)/gatesim_flat $^ -- $(addprefix +test=,$(BENCH_RUNS))

test-gatesim-flat: $(GATESIM_NETLISTS)
	$(CHECK_ENV) tests/gatesim/test_gatesim_flat.sh $(CHECKS)/tests/gatesim_flat $^

# ----------------------------------------------------------------------------
# Hand-off read back
# ----------------------------------------------------------------------------
# Each level's views as chip integration reads them. The LEF and Liberty
# view of a corner go under a one-instance wrapper with the hand-off
# constraints of a mode, and each data port's setup and hold slack is
# compared with the level's netlist on its parasitics at the same boundary.
# The view may read at most READ_OPTIMISTIC_NS above the netlist and
# READ_PESSIMISTIC_NS below it, the sums of its timer, port drive and table
# terms (Hand-off views read back, section 4), as make derive-read-bounds
# gives them on release 1.4's views. Each level's GDS must hold
# its LEF's outline and every pin, with its label.

READ_OUT            := $(HANDOFF_OUT)/read
READ_OPTIMISTIC_NS  := 0.055
READ_PESSIMISTIC_NS := 0.060
READ_CORNERS        := slow typ fast
READ_MODES          := func shift
READ_CASES          := $(foreach level,$(LEVELS),$(foreach mode,$(READ_MODES),\
                           $(foreach corner,$(READ_CORNERS),$(level).$(mode).$(corner))))
read_lefs            = $(KIT)/platform/lef/sg13g2_tech.lef $(KIT)/platform/lef/sg13g2_stdcell.lef
read_compare         = scripts/handoff/compare_slacks.py --optimistic $(READ_OPTIMISTIC_NS) \
                       --pessimistic $(READ_PESSIMISTIC_NS) --label $*

# Level, mode and corner of the case in a rule's stem (LEVEL.MODE.CORNER)
read_level  = $(word 1,$(subst ., ,$*))
read_mode   = $(word 2,$(subst ., ,$*))
read_corner = $(word 3,$(subst ., ,$*))
read_views  = $(HANDOFF_OUT)/$(read_level)/$(read_level)

# Liberty of the netlist's cells and macros, and of the wrapper's driver
read_libs_tacna_cie     = $(top_libs_$(read_corner))
read_libs_cie_partition = $(abstract_libs_$(read_corner))
read_cell_lib           = $(word 1,$(abstract_libs_$(read_corner)))

# Files of a view read
read_model_env = LEF_FILES="$(read_lefs) $(read_views).lef" NETLIST_FILE=$(read_views).v \
                 SDC_FILE=$(read_views).$(read_mode).sdc

.PHONY: read-handoff test-read-handoff
.SECONDARY: $(foreach case,$(READ_CASES),$(foreach view,model netlist,$(READ_OUT)/$(view).$(case).slacks) $(READ_OUT)/$(case).compare)

read-handoff: $(foreach case,$(READ_CASES),$(READ_OUT)/$(case).compare) \
              $(foreach level,$(LEVELS),$(READ_OUT)/gds_lef_$(level).txt)
	grep -h -v "^not judged" $(filter %.compare,$^)
	tail -q -n 1 $(filter %.txt,$^)

$(READ_OUT)/%.compare: $(READ_OUT)/model.%.slacks $(READ_OUT)/netlist.%.slacks scripts/handoff/compare_slacks.py
	$(read_compare) $(filter %.slacks,$^) > $@.tmp || { cat $@.tmp; exit 1; }
	mv $@.tmp $@

$(READ_OUT)/model.%.slacks: handoff scripts/handoff/read_timing.tcl
	mkdir -p $(@D)
	$(read_model_env) LIB_FILES="$(read_cell_lib) $(read_views)_$(read_corner).lib" \
	    BOUNDARY_SDC=$(READ_OUT)/model.$*.sdc SLACKS_FILE=$@.tmp \
	    $(EXTRACT_TCL) scripts/handoff/read_timing.tcl > $(READ_OUT)/model.$*.log 2>&1 \
	    || { tail -n 20 $(READ_OUT)/model.$*.log; exit 1; }
	mv $@.tmp $@

$(READ_OUT)/netlist.%.slacks: handoff scripts/handoff/read_timing.tcl
	mkdir -p $(@D)
	LIB_FILES="$(read_libs_$(read_level))" NETLIST_FILES=$(read_views).v TOP=$(read_level) \
	    SPEF_FILE=$(read_views)_$(read_corner).spef SDC_FILE=$(read_views).$(read_mode).sdc \
	    BOUNDARY_SDC=$(READ_OUT)/netlist.$*.sdc SLACKS_FILE=$@.tmp \
	    $(TIMING_TCL) scripts/handoff/read_timing.tcl > $(READ_OUT)/netlist.$*.log 2>&1 \
	    || { tail -n 20 $(READ_OUT)/netlist.$*.log; exit 1; }
	mv $@.tmp $@

$(READ_OUT)/gds_lef_%.txt: handoff scripts/handoff/check_gds_lef.py
	mkdir -p $(@D)
	$(PYTHON_EXE) scripts/handoff/check_gds_lef.py --map $(KIT)/platform/sg13g2.map --top $* \
	    --lef $(HANDOFF_OUT)/$*/$*.lef --gds $(HANDOFF_OUT)/$*/$*.gds --out $@.tmp \
	    > $(READ_OUT)/gds_lef_$*.log 2>&1 || { tail -n 20 $(READ_OUT)/gds_lef_$*.log; exit 1; }
	mv $@.tmp $@

# The views also follow the view writer's settings.
$(foreach corner,slow typ fast,$(PARTITION_VIEWS)/cie_partition_$(corner).lib $(HANDOFF)/cie_partition_$(corner).lib \
    $(TOP_HANDOFF)/tacna_cie_$(corner).lib): $(VIEW_SETTINGS)

# Faults planted in copies of the partition's LEF, slacks moved beyond each
# bound, and in every case a copy of the view with one input's check moved
# by READ_FAULT_NS: hold up in func mode, so that the view reads
# pessimistic, and setup down in shift mode, so that it reads optimistic.
READ_FAULT_NS                 := 0.1
read_fault_port_tacna_cie     := corr_valid
read_fault_port_cie_partition := in_valid
read_fault_func               := hold $(READ_FAULT_NS)
read_fault_shift              := setup -$(READ_FAULT_NS)

test-read-handoff: views-cie_partition scripts/handoff/check_gds_lef.py scripts/handoff/compare_slacks.py \
                   $(foreach case,$(READ_CASES),$(READ_OUT)/tests/$(case).fault)
	tests/handoff/test_gds_lef.sh $(HANDOFF)/cie_partition.lef $(HANDOFF)/cie_partition.gds cie_partition \
	    $(KIT)/platform/sg13g2.map $(READ_OUT)/tests
	tests/handoff/test_compare_slacks.sh $(READ_OUT)/tests $(READ_OPTIMISTIC_NS) $(READ_PESSIMISTIC_NS)
	cat $(filter %.fault,$^)

$(READ_OUT)/tests/%.fault: $(READ_OUT)/netlist.%.slacks scripts/handoff/read_timing.tcl scripts/handoff/compare_slacks.py \
                           tests/handoff/test_view_fault.sh tests/handoff/plant_view_fault.py
	mkdir -p $(@D)
	$(read_model_env) CELL_LIB=$(read_cell_lib) tests/handoff/test_view_fault.sh \
	    "$(EXTRACT_TCL) scripts/handoff/read_timing.tcl" "$(read_compare)" $(read_views)_$(read_corner).lib \
	    $(read_fault_port_$(read_level)) $(read_fault_$(read_mode)) $< $(READ_OUT)/tests/$* > $@.tmp \
	    || { cat $@.tmp; exit 1; }
	mv $@.tmp $@

# The routed top's picture with its wires, without the TopMetal2 straps
doc/images/tacna_cie_routed.png: $(TOP_RESULTS)/6_final.def scripts/layout_image.tcl
	mkdir -p $(@D)
	LEF_FILES="$(LAYOUT_LEFS_tacna_cie)" DEF_FILE=$< IMAGE_FILE=$@ IMAGE_WIDTH=$(IMAGE_WIDTH_tacna_cie) \
	    IMAGE_BIN=$(IMAGE_BIN_tacna_cie) IMAGE_HIDDEN="TopMetal2" IMAGE_ROUTES=1 \
	    $(VIEWER_TCL) scripts/layout_image.tcl > $(call layout_home,tacna_cie)/image_routed.log 2>&1

# ----------------------------------------------------------------------------
# Hand-off read-back bounds
# ----------------------------------------------------------------------------
# Each case's view slack less netlist slack is split into three terms at
# every data port (Hand-off views read back, section 4). The view writer's
# timer reads the comparison's netlist and parasitics with the wrapper's
# driving cells, and again with ideal ramps of the wrapper's slews and its
# driver delays in the input delays and the clock's source latency. A
# wrapper session writes those delays and slews. The terms must add up to
# the comparison's difference, and each bound is the sum of the largest
# term of each kind on its side. The derivation fails where a bound so
# derived exceeds the comparison's own (READ_OPTIMISTIC_NS,
# READ_PESSIMISTIC_NS).
#
# The sessions read the netlist and not the final database, because the
# netlist leaves out the antenna diodes beside the top's partition pins,
# whose load the database holds. Read from the database, the timer term
# would take up what the view and the netlist differ in there.

BOUNDS_OUT := $(READ_OUT)/bounds
bound_env   = LIB_FILES="$(read_libs_$(read_level))" NETLIST_LEF_FILES="$(LAYOUT_LEFS_$(read_level))" \
              NETLIST_FILES=$(read_views).v TOP=$(read_level) SPEF_FILE=$(read_views)_$(read_corner).spef \
              SDC_FILE=$(read_views).$(read_mode).sdc

.PHONY: derive-read-bounds test-derive-read-bounds
.SECONDARY: $(foreach case,$(READ_CASES),$(BOUNDS_OUT)/$(case).terms \
                $(foreach session,timer ideal,$(BOUNDS_OUT)/$(session).$(case).slacks) $(BOUNDS_OUT)/drive.$(case).txt)

derive-read-bounds: $(READ_OUT)/read_bounds.txt
	cat $<

$(READ_OUT)/read_bounds.txt: $(foreach case,$(READ_CASES),$(BOUNDS_OUT)/$(case).terms) scripts/handoff/read_bounds.py
	scripts/handoff/read_bounds.py derive --folder $(READ_OUT) --optimistic $(READ_OPTIMISTIC_NS) \
	    --pessimistic $(READ_PESSIMISTIC_NS) $(READ_CASES) > $@.tmp || { cat $@.tmp; exit 1; }
	mv $@.tmp $@

$(BOUNDS_OUT)/%.terms: $(READ_OUT)/netlist.%.slacks $(BOUNDS_OUT)/timer.%.slacks $(BOUNDS_OUT)/ideal.%.slacks \
                       $(READ_OUT)/model.%.slacks scripts/handoff/read_bounds.py
	scripts/handoff/read_bounds.py terms --label $* --constraints $(READ_OUT)/netlist.$*.sdc --out $@.tmp \
	    $(filter %.slacks,$^) > $(BOUNDS_OUT)/$*.log 2>&1 || { cat $(BOUNDS_OUT)/$*.log; exit 1; }
	mv $@.tmp $@

$(BOUNDS_OUT)/drive.%.txt: handoff scripts/handoff/read_timing.tcl
	mkdir -p $(@D)
	$(read_model_env) LIB_FILES="$(read_cell_lib) $(read_views)_$(read_corner).lib" \
	    BOUNDARY_SDC=$(BOUNDS_OUT)/view.$*.sdc SLACKS_FILE=$(BOUNDS_OUT)/view.$*.slacks DRIVE_OUT=$@.tmp \
	    $(EXTRACT_TCL) scripts/handoff/read_timing.tcl > $(BOUNDS_OUT)/drive.$*.log 2>&1 \
	    || { tail -n 20 $(BOUNDS_OUT)/drive.$*.log; exit 1; }
	mv $@.tmp $@

$(BOUNDS_OUT)/timer.%.slacks: handoff scripts/handoff/read_timing.tcl $(VIEW_SETTINGS)
	mkdir -p $(@D)
	$(bound_env) BOUNDARY_SDC=$(BOUNDS_OUT)/timer.$*.sdc SLACKS_FILE=$@.tmp \
	    $(LAYOUT_TCL) scripts/handoff/read_timing.tcl > $(BOUNDS_OUT)/timer.$*.log 2>&1 \
	    || { tail -n 20 $(BOUNDS_OUT)/timer.$*.log; exit 1; }
	mv $@.tmp $@

$(BOUNDS_OUT)/ideal.%.slacks: $(BOUNDS_OUT)/drive.%.txt scripts/handoff/read_timing.tcl $(VIEW_SETTINGS)
	$(bound_env) BOUNDARY_SDC=$(BOUNDS_OUT)/ideal.$*.sdc SLACKS_FILE=$@.tmp DRIVE_FILE=$< \
	    $(LAYOUT_TCL) scripts/handoff/read_timing.tcl > $(BOUNDS_OUT)/ideal.$*.log 2>&1 \
	    || { tail -n 20 $(BOUNDS_OUT)/ideal.$*.log; exit 1; }
	mv $@.tmp $@

# Faults planted in copies of one case's terms, sessions and driver file
READ_BOUNDS_TEST := cie_partition.func.slow

test-derive-read-bounds: $(BOUNDS_OUT)/tests/$(READ_BOUNDS_TEST).result
	cat $<

$(BOUNDS_OUT)/tests/%.result: $(BOUNDS_OUT)/%.terms tests/handoff/test_read_bounds.sh
	mkdir -p $(@D)
	$(bound_env) tests/handoff/test_read_bounds.sh "$(LAYOUT_TCL) scripts/handoff/read_timing.tcl" \
	    $(READ_OUT) $* $(BOUNDS_OUT)/tests/$* > $@.tmp || { cat $@.tmp; exit 1; }
	mv $@.tmp $@

# ----------------------------------------------------------------------------
# Floorplan check, placement report and pictures
# ----------------------------------------------------------------------------
# The check reads the placed database, so that it sees the core box; its
# test plants faults into the partition's DEF, which has none.

LAYOUT_LEFS_cie_partition = $(KIT)/platform/lef/sg13g2_tech.lef $(KIT)/platform/lef/sg13g2_stdcell.lef \
                            $(KIT)/sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
LAYOUT_LEFS_tacna_cie     = $(KIT)/platform/lef/sg13g2_tech.lef $(KIT)/platform/lef/sg13g2_stdcell.lef \
                            $(KIT)/sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef $(TOP_PARTITION)/cie_partition.lef

# Liberty for the placement report, by corner: cells and the level's macros.
report_libs_slow_cie_partition = $(abstract_libs_slow)
report_libs_fast_cie_partition = $(abstract_libs_fast)
report_libs_slow_tacna_cie     = $(KIT)/platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                                 $(KIT)/sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
                                 $(TOP_PARTITION)/cie_partition_slow.lib
report_libs_fast_tacna_cie     = $(KIT)/platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                                 $(KIT)/sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib \
                                 $(TOP_PARTITION)/cie_partition_fast.lib

# Nets across the top's side columns by height, from the placed database
# (Tacna-CIE layout, section 3.1).
.PHONY: report-crossings
report-crossings: $(call layout_home,tacna_cie)/crossings.tsv
	grep '^# \(peak\|west\| \)' $<

$(call layout_home,tacna_cie)/crossings.tsv: $(TOP_RESULTS)/3_place.odb scripts/report_crossings.tcl
	DB_FILE=$< OUT_FILE=$@.tmp $(LAYOUT_TCL) scripts/report_crossings.tcl > $@.log 2>&1 \
	    || { tail -n 20 $@.log; exit 1; }
	mv $@.tmp $@

# The channel groups' paths that span the west column, in the placed
# timing (Tacna-CIE specification, section 7.2). Fails when one is not
# found.
.PHONY: report-long-paths
report-long-paths: $(call layout_home,tacna_cie)/long_paths.txt
	cat $<

$(call layout_home,tacna_cie)/long_paths.txt: $(TOP_RESULTS)/3_place.odb scripts/report_long_paths.tcl
	SLOW_LIBS="$(report_libs_slow_tacna_cie)" DB_FILE=$< SDC_FILE=$(TOP_RESULTS)/3_place.sdc \
	    PLATFORM_DIR=$(KIT)/platform OUT_FILE=$@.tmp $(LAYOUT_TCL) scripts/report_long_paths.tcl > $@.log 2>&1 \
	    || { tail -n 20 $@.log; exit 1; }
	mv $@.tmp $@

# Top signal layer of each level's route trial, as its config.mk sets it.
ROUTE_TOP_cie_partition = Metal5
ROUTE_TOP_tacna_cie     = TopMetal1

# Each picture stays under 300 kB. The top's TopMetal2 straps would hide
# its columns, and its density map takes coarser bins.
IMAGE_WIDTH_cie_partition  = 480
IMAGE_WIDTH_tacna_cie      = 320
IMAGE_BIN_cie_partition    = 20
IMAGE_BIN_tacna_cie        = 40
IMAGE_HIDDEN_cie_partition =
IMAGE_HIDDEN_tacna_cie     = TopMetal2

.PHONY: check-floorplan check-floorplan-cie_partition check-floorplan-tacna_cie test-check-floorplan test-check-floorplan-top layout-images \
        report-place-cie_partition report-place-tacna_cie route-trial-cie_partition route-trial-tacna_cie

check-floorplan: check-floorplan-cie_partition check-floorplan-tacna_cie

# $(call layout_checks,LEVEL) gives a level its check and picture rules.
define layout_checks
check-floorplan-$(1): $(call layout_home,$(1))/check_floorplan.txt
	@tail -n 1 $$<

$(call layout_home,$(1))/check_floorplan.txt: $(call layout_results,$(1))/3_place.def scripts/check_floorplan.tcl \
                                   scripts/check_floorplan_$(1).tcl scripts/check_scan.tcl flow/$(1)/config.mk
	LEVEL=$(1) DB_FILE=$(call layout_results,$(1))/3_place.odb CONFIG=flow/$(1)/config.mk CHAINS=stitched \
	    $(LAYOUT_TCL) scripts/check_floorplan.tcl > $$@.log 2>&1 || { grep FAIL $$@.log; exit 1; }
	mv $$@.log $$@

report-place-$(1): $(call layout_home,$(1))/place_report.txt
	@grep -E '^(area|setup|hold)' $$<

$(call layout_home,$(1))/place_report.txt: $(call layout_results,$(1))/3_place.def scripts/report_placed.tcl
	SLOW_LIBS="$(report_libs_slow_$(1))" FAST_LIBS="$(report_libs_fast_$(1))" \
	    DB_FILE=$(call layout_results,$(1))/3_place.odb SDC_FILE=$(call layout_results,$(1))/3_place.sdc \
	    PLATFORM_DIR=$(KIT)/platform $(LAYOUT_TCL) scripts/report_placed.tcl > $$@.log 2>&1
	mv $$@.log $$@

# A global route of the placed database, for its congestion; it fails
# where the router cannot finish.
route-trial-$(1): $(call layout_home,$(1))/route_trial.txt
	@grep -E 'GRT-(9010|0116|1285)' $$< || echo "route-trial $(1): no edge over its adjusted capacity"

$(call layout_home,$(1))/route_trial.txt: $(call layout_results,$(1))/3_place.def flow/common/route_trial.tcl
	DB_FILE=$(call layout_results,$(1))/3_place.odb CONGESTION_FILE=$(call layout_home,$(1))/congestion.rpt \
	    MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=$(ROUTE_TOP_$(1)) \
	    $(LAYOUT_TCL_THREADED) flow/common/route_trial.tcl > $$@.log 2>&1 || { grep GRT $$@.log; exit 1; }
	mv $$@.log $$@

doc/images/$(1)_placed.png: $(call layout_results,$(1))/3_place.def scripts/layout_image.tcl
	mkdir -p $$(@D)
	LEF_FILES="$(LAYOUT_LEFS_$(1))" DEF_FILE=$$< IMAGE_FILE=$$@ IMAGE_WIDTH=$(IMAGE_WIDTH_$(1)) \
	    IMAGE_BIN=$(IMAGE_BIN_$(1)) IMAGE_HIDDEN="$(IMAGE_HIDDEN_$(1))" \
	    $(VIEWER_TCL) scripts/layout_image.tcl > $(call layout_home,$(1))/image.log 2>&1
endef

$(foreach level,$(LEVELS),$(eval $(call layout_checks,$(level))))

test-check-floorplan: $(call layout_results,cie_partition)/3_place.def
	LEVEL=cie_partition LEF_FILES="$(LAYOUT_LEFS_cie_partition)" CHAINS=stitched \
	    tests/floorplan/test_check_floorplan.sh "$(LAYOUT_TCL) scripts/check_floorplan.tcl" \
	    $< flow/cie_partition/config.mk $(FLOOR)/tests

# A port register of partition 0 moved beside partition 3 in a copy of the
# placed top.
test-check-floorplan-top: $(TOP_RESULTS)/3_place.odb scripts/check_floorplan.tcl scripts/check_floorplan_tacna_cie.tcl
	tests/floorplan/test_slices.sh "$(LAYOUT_TCL)" $(CURDIR)/$< flow/tacna_cie/config.mk $(CURDIR)/$(FLOOR)/tests_top

check: check-floorplan-cie_partition test-check-floorplan

layout-images: doc/images/cie_partition_placed.png doc/images/tacna_cie_placed.png

# ============================================================================
# Own checks: four-state reset and scan shift
# ============================================================================
# Sign-off runs neither. Both simulate with the kit's cell models and the
# SRAM models through SIM_CHECK and write into build/checks.

CHECKS        := $(BUILD)/checks
CHECK_THREADS ?= 3
CELL_MODELS   := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/,sg13g2_udp.v sg13g2_stdcell.v)
CHECK_ENV     := SIM_CHECK=$(SIM_CHECK) SIM_BENCH=$(SIM_BENCH) SIM_THREADS=$(CHECK_THREADS) \
                 CHECK_MODELS="$(CELL_MODELS) $(SRAM_MODELS)"

.PHONY: xcheck scan-shift scan-shift-cie_partition scan-shift-tacna_cie test-xcheck test-scan-shift

# ----------------------------------------------------------------------------
# Four-state reset check
# ----------------------------------------------------------------------------
# Each level on its RTL, on its synthesized netlist and on its final
# netlist, which an ECO's copy writes from its edited layout. The top's
# netlist takes the partition's netlist beside it.
xcheck_rtl_cie_partition     = $(RTL_FILES) $(RTL_HEADERS)
xcheck_rtl_tacna_cie         = $(RTL_FILES) $(RTL_HEADERS)
xcheck_netlist_cie_partition = $(INFRA)/cie_partition/netlist.v
xcheck_netlist_tacna_cie     = $(INFRA)/tacna_cie/netlist.v $(INFRA)/cie_partition/netlist.v
xcheck_final_cie_partition   = $(PARTITION_RESULTS)/6_final.v
xcheck_final_tacna_cie       = $(TOP_RESULTS)/6_final.v $(PARTITION_RESULTS)/6_final.v

# $(call xcheck_run,LEVEL,VIEW)
define xcheck_run
.PHONY: xcheck-$(1)-$(2)
xcheck-$(1)-$(2): $$(filter %.v,$$(xcheck_$(2)_$(1)))
	$$(CHECK_ENV) scripts/xcheck/xcheck.sh $(1) $$(CHECKS)/xcheck/$(1)/$(2) $$(xcheck_$(2)_$(1))
endef

$(foreach level,$(LEVELS),$(foreach view,rtl netlist final,$(eval $(call xcheck_run,$(level),$(view)))))

.PHONY: xcheck-final

xcheck: $(foreach level,$(LEVELS),xcheck-$(level)-rtl xcheck-$(level)-netlist)

xcheck-final: $(foreach level,$(LEVELS),xcheck-$(level)-final)

test-xcheck:
	$(CHECK_ENV) tests/xcheck/test_xcheck.sh $(CHECKS)/tests/xcheck $(RTL_FILES) $(RTL_HEADERS)

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
# Chains exist from the first global placement on, so a level's netlist is
# written from its latest placed database. Until the top has one, its
# synthesized netlist stands in. Its chains then pass through the partitions
# alone, and the check fails on the top's own flops.
SCAN_STAGES   := 6_final 5_route 4_cts 3_place
scan_database  = $(firstword $(wildcard $(foreach stage,$(SCAN_STAGES),$(call layout_results,$(1))/$(stage).odb)))

SCAN_NETLIST_cie_partition := $(CHECKS)/scan_shift/cie_partition/netlist.v
SCAN_NETLIST_tacna_cie     := $(if $(call scan_database,tacna_cie),$(CHECKS)/scan_shift/tacna_cie/netlist.v,$(INFRA)/tacna_cie/netlist.v)

$(CHECKS)/scan_shift/%/netlist.v: FORCE
	@test -n "$(call scan_database,$*)" || { echo "scan-shift $*: FAIL, no placed database"; exit 1; }
	mkdir -p $(@D)
	ODB_FILE=$(call scan_database,$*) NETLIST_FILE=$@ $(LAYOUT_TCL) -threads 1 \
	    scripts/scan_shift/write_netlist.tcl > $(@D)/write_netlist.log 2>&1

scan-shift: scan-shift-cie_partition scan-shift-tacna_cie

scan-shift-cie_partition: $(SCAN_NETLIST_cie_partition)
	$(CHECK_ENV) scripts/scan_shift/scan_shift.sh cie_partition $(CHECKS)/scan_shift/cie_partition/run $^

scan-shift-tacna_cie: $(SCAN_NETLIST_tacna_cie) $(SCAN_NETLIST_cie_partition)
	$(CHECK_ENV) scripts/scan_shift/scan_shift.sh tacna_cie $(CHECKS)/scan_shift/tacna_cie/run $^

test-scan-shift: $(SCAN_NETLIST_cie_partition)
	$(CHECK_ENV) tests/scan_shift/test_scan_shift.sh $< $(CHECKS)/tests/scan_shift

# ----------------------------------------------------------------------------
# Scan chain ends
# ----------------------------------------------------------------------------
# The stitcher's first-stage and reset tests on a small block that the test
# builds in the layout tool, with repair cells before every planted stage.
# It needs no layout of the design, so CI runs it.
.PHONY: test-scan-stitch

ci: test-scan-stitch

test-scan-stitch: $(KIT)/kit.key flow/common/scan.tcl tests/scan_stitch/first_stages.tcl \
                  tests/scan_stitch/test_first_stage.sh
	tests/scan_stitch/test_first_stage.sh "$(LAYOUT_TCL) -threads 1" flow/common/scan.tcl $(KIT)/platform/lef \
	    $(CI)/tests/scan_stitch

# ============================================================================
# Spare cells
# ============================================================================
# Each level's spare clusters in its final DEF, as its layout left it
# (make final-LEVEL comes first), by place and cell type against the
# level's plan, with the reach of the clusters over every row site. An
# ECO's copy names the spares that it put to use in SPARES_USED, which are
# then checked as used and left out of the reach. The test takes one
# cluster out of a copy of the partition's DEF, and puts one spare buffer
# to use in another copy.

SPARE_LEF    := $(KIT)/platform/lef/sg13g2_stdcell.lef
SPARE_REPORT  = scripts/report_spares.py --lef $(SPARE_LEF) --settings flow/common/settings.mk
SPARES_USED  ?=

.PHONY: report-spares report-spares-cie_partition report-spares-tacna_cie test-report-spares

report-spares: $(foreach level,$(LEVELS),report-spares-$(level))

$(foreach level,$(LEVELS),report-spares-$(level)): report-spares-%: scripts/report_spares.py $(SPARES_USED)
	python3 $(SPARE_REPORT) --level $* --def $(call layout_results,$*)/6_final.def --config flow/$*/config.mk \
	    $(if $(SPARES_USED),--used $(SPARES_USED)) > $(call layout_home,$*)/spares.txt \
	    || { grep -E 'FAIL' $(call layout_home,$*)/spares.txt; exit 1; }
	grep -E '^(used|reach|sg13g2_\w+ +[0-9]+ +[0-9.]+  \()' $(call layout_home,$*)/spares.txt || true
	tail -n 1 $(call layout_home,$*)/spares.txt

test-report-spares: scripts/report_spares.py tests/spares/test_report_spares.sh tests/spares/plant_missing_cluster.py \
                    tests/spares/plant_spare_use.py tests/cases/spares/used_buffer.txt
	tests/spares/test_report_spares.sh "python3 $(SPARE_REPORT) --level cie_partition --config flow/cie_partition/config.mk" \
	    $(PARTITION_RESULTS)/6_final.def spare_band_c2_r01 spare_band_c2_r01_buf_0 tests/cases/spares/used_buffer.txt \
	    $(call layout_home,cie_partition)/tests/spares

# ============================================================================
# Continuous integration
# ============================================================================
# The function checks of both levels, the reference model's own tests, the
# partition through global placement with its constraint, floorplan and
# equivalence checks, and the early sign-off of both levels (the partition
# on its placed DEF, the top on its synthesized netlist). Each sign-off run
# has a folder of its own.

CI       := $(BUILD)/ci
PLACED   := $(call layout_results,cie_partition)
SIGNOFF  := signoff

.PHONY: ci ci-function ci-early check-constraints-cie_partition test-check-constraints equiv-place-cie_partition

ci: ci-function check-kit check-cases test-model test-load-length test-check-base-layers check-floorplan-cie_partition \
    test-check-floorplan check-constraints-cie_partition test-check-constraints equiv-place-cie_partition ci-early

ci-function:
	$(SIGNOFF) run signoff/tacna_cie.toml --only lock,design,bench,coverage,mutants --out $(CI)/function_tacna_cie
	$(SIGNOFF) run signoff/cie_partition.toml --only lock,design,bench,coverage --out $(CI)/function_cie_partition

# The top reads the partition through the abstract and timing views of the
# placed partition, since CI does not route it.
ci-early: $(PLACED)/3_place.def $(INFRA)/tacna_cie/netlist.v $(PARTITION_ABSTRACT)
	$(SIGNOFF) run signoff/cie_partition.toml --early $(PLACED)/3_place.def --out $(CI)/early_cie_partition
	$(SIGNOFF) run signoff/tacna_cie.toml --early $(INFRA)/tacna_cie/netlist.v -D partition=$(PARTITION_VIEWS) \
	    --out $(CI)/early_tacna_cie

# ----------------------------------------------------------------------------
# Constraints on the placed partition
# ----------------------------------------------------------------------------
CONSTRAINT_ENV := DB_FILE=$(PLACED)/3_place.odb LIB_FILES="$(abstract_libs_slow)"

check-constraints-cie_partition: $(PLACED)/3_place.def scripts/check_constraints.tcl
	mkdir -p $(CI)
	for mode in func shift; do \
	    $(CONSTRAINT_ENV) MODE=$$mode SDC_FILE=constraints/cie_partition.sdc \
	        $(LAYOUT_TCL) scripts/check_constraints.tcl > $(CI)/constraints_$$mode.log 2>&1 \
	        || { cat $(CI)/constraints_$$mode.log; exit 1; }; \
	    tail -n 1 $(CI)/constraints_$$mode.log; \
	done

test-check-constraints: $(PLACED)/3_place.def scripts/check_constraints.tcl
	$(CONSTRAINT_ENV) MODE=func tests/constraints/test_check_constraints.sh \
	    "$(LAYOUT_TCL) scripts/check_constraints.tcl" constraints/cie_partition.sdc $(CI)/tests/constraints

# ----------------------------------------------------------------------------
# Equivalence of the placed partition with its RTL
# ----------------------------------------------------------------------------
# The placed netlist holds the stitched chains, so scan_out is taken off
# both sides and the proof holds scan_en and scan_mode at 0.
$(PLACED)/3_place.v: $(PLACED)/3_place.def scripts/scan_shift/write_netlist.tcl
	ODB_FILE=$(PLACED)/3_place.odb NETLIST_FILE=$@ $(LAYOUT_TCL) -threads 1 \
	    scripts/scan_shift/write_netlist.tcl > $(PLACED)/write_netlist.log 2>&1

equiv-place-cie_partition: $(PLACED)/3_place.v
	mkdir -p $(CI)/equiv_place
	cp -r $(INFRA)/cie_partition/stages $(INFRA)/cie_partition/reference.v \
	    $(INFRA)/cie_partition/reference.v.boxes $(INFRA)/cie_partition/reference.findings $(CI)/equiv_place/
	REMOVE_PORTS=scan_out RTL_FILES="$(RTL_FILES)" \
	    $(call equivalence,cie_partition,$(CI)/equiv_place,$<,clk_core)

# ============================================================================
# Flat checks across the levels and sign-off
# ============================================================================
# Sign-off times the top with the partition as its Liberty view. These
# checks read both levels' hand-off views: the top's netlist with four
# copies of the partition's netlist, each with its own parasitics, in both
# modes at the slow and fast corners. They write into build/tacna_cie/flat.

FLAT := $(call layout_home,tacna_cie)/flat

# The specification's limits
FLAT_INSERTION_NS := 5.1
PARTITION_PIN_NS  := 2.0
FLAT_SKEW_NS      := 0.7
STRIP_OFFSET_NS   := 0 0.2
# The lead that the strip read needs, at the corner where the read binds
STRIP_OFFSET_SLOW_NS := 0.1 0.2
CHANNEL_UM        := 50
IR_TOTAL_PCT      := 3.0
IR_PCT_tacna_cie     := 1.0
IR_PCT_cie_partition := 2.0

flat_libs_slow = $(KIT)/platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(addprefix $(KIT)/sram/lib/,RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
                 RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib)
flat_libs_fast = $(KIT)/platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                 $(addprefix $(KIT)/sram/lib/,RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib \
                 RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib)
flat_libs_typ  = $(KIT)/platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                 $(addprefix $(KIT)/sram/lib/,RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
                 RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib)

# Both modes at the slow and fast corners, and the functional mode at the
# typical corner too, for the clock insertion that the integration notes
# give at each corner.
FLAT_RUNS := $(foreach mode,func shift,$(foreach corner,slow fast,$(mode)_$(corner))) func_typ

FLAT_JUDGE    := scripts/flat/judge_flat.py --insertion $(FLAT_INSERTION_NS) --pin $(PARTITION_PIN_NS) --skew $(FLAT_SKEW_NS) \
                 --offset $(STRIP_OFFSET_NS) --offset-slow $(STRIP_OFFSET_SLOW_NS)
FLAT_CHANNELS := scripts/flat/check_channels.py --limit $(CHANNEL_UM)
FLAT_IR       := scripts/flat/check_ir.py --total $(IR_TOTAL_PCT)

.PHONY: flat-checks flat-timing flat-channels flat-ir test-flat signoff

flat-checks: flat-timing flat-channels flat-ir

# ----------------------------------------------------------------------------
# Flat timing, clock insertion and skew, strip offsets
# ----------------------------------------------------------------------------

flat-timing: $(FLAT)/flat_timing.txt
	@tail -n 1 $<

$(FLAT)/flat_timing.txt: $(foreach run,$(FLAT_RUNS),$(FLAT)/$(run).figures) scripts/flat/judge_flat.py
	$(FLAT_JUDGE) $(filter %.figures,$^) > $@.log 2>&1 || { cat $@.log; exit 1; }
	mv $@.log $@

# $(FLAT)/MODE_CORNER.figures
$(FLAT)/%.figures: $(addprefix $(TOP_HANDOFF)/,tacna_cie.v tacna_cie_slow.spef tacna_cie_typ.spef tacna_cie_fast.spef) \
                   scripts/flat/flat_timing.tcl
	mkdir -p $(@D)
	LIBS="$(flat_libs_$(lastword $(subst _, ,$*)))" MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) \
	    TOP_NETLIST=$(TOP_HANDOFF)/tacna_cie.v TOP_SPEF=$(TOP_HANDOFF)/tacna_cie_$(lastword $(subst _, ,$*)).spef \
	    PARTITION_NETLIST=$(HANDOFF)/cie_partition.v \
	    PARTITION_SPEF=$(HANDOFF)/cie_partition_$(lastword $(subst _, ,$*)).spef \
	    SDC=constraints/tacna_cie.$(firstword $(subst _, ,$*)).sdc FIGURES=$@.tmp ARRIVALS=$(FLAT)/$*.arrivals \
	    $(LAYOUT_TCL_THREADED) scripts/flat/flat_timing.tcl > $(FLAT)/$*.log 2>&1 \
	    || { tail -n 20 $(FLAT)/$*.log; exit 1; }
	mv $@.tmp $@

# ----------------------------------------------------------------------------
# Channels and static drop
# ----------------------------------------------------------------------------

flat-channels: $(TOP_RESULTS)/6_final.def scripts/flat/check_channels.py
	mkdir -p $(FLAT)
	$(FLAT_CHANNELS) $< $(TOP_PARTITION)/cie_partition.lef > $(FLAT)/channels.txt 2>&1 \
	    || { cat $(FLAT)/channels.txt; exit 1; }
	tail -n 1 $(FLAT)/channels.txt

# The drops come from each level's sign-off report.
flat-ir: scripts/flat/check_ir.py
	mkdir -p $(FLAT)
	$(FLAT_IR) $(foreach level,tacna_cie cie_partition,--level $(level) $(SIGNOFF_OUT_$(level))/report.json \
	    $(IR_PCT_$(level))) > $(FLAT)/ir_split.txt 2>&1 || { cat $(FLAT)/ir_split.txt; exit 1; }
	tail -n 1 $(FLAT)/ir_split.txt

test-flat:
	FLAT_JUDGE="$(FLAT_JUDGE)" FLAT_CHANNELS="$(FLAT_CHANNELS)" FLAT_IR="$(FLAT_IR)" \
	    IR_PCT_TOP=$(IR_PCT_tacna_cie) IR_PCT_PARTITION=$(IR_PCT_cie_partition) tests/flat/test_flat.sh $(FLAT)/tests

# ----------------------------------------------------------------------------
# Stricter antenna check
# ----------------------------------------------------------------------------
# Sign-off's antenna check stops at the partition's edge, and the kit's deck
# lets a driver that only a higher metal joins protect the layers below it.
# The stricter copy of the deck counts each layer until a diffusion joins.
# It reads the hand-off GDS, the merged file with the partitions and SRAMs
# that chip integration receives. A ratio up to 220 against Ant.b's 200
# may stand, so the margin is 10% of each limit. The whole top took 12 to
# 14 minutes and 2.8 GB, on three threads as on four.
ANTENNA              := $(call layout_home,tacna_cie)/antenna
ANTENNA_LIMIT_MARGIN := 10
ANTENNA_THREADS      ?= 4
ANTENNA_TIMEOUT      ?= 3600
ANTENNA_ENV          := ANTENNA_LIMIT_MARGIN=$(ANTENNA_LIMIT_MARGIN) ANTENNA_THREADS=$(ANTENNA_THREADS) \
                        ANTENNA_TIMEOUT=$(ANTENNA_TIMEOUT)

# The test removes every partition pin diode from a copy of the whole top,
# and reads the record of antenna-strict as the clean case. A single pin's
# net passed the bar without its diode in one layout and not in the next
# (u_partition_1/scan_in[0]: 377.50 in release 1.1, under the bar in the
# first layout of release 1.2), so the test no longer rests on one net.
ANTENNA_TEST_PIN     ?= all

.PHONY: antenna-strict test-antenna-strict

antenna-strict: $(TOP_HANDOFF)/tacna_cie.gds
	$(ANTENNA_ENV) scripts/antenna/strict_antenna.sh $< tacna_cie $(ANTENNA)

test-antenna-strict: $(TOP_HANDOFF)/tacna_cie.gds
	$(ANTENNA_ENV) tests/antenna/test_strict_antenna.sh $< $(TOP_RESULTS)/6_final.def $(PARTITION_RESULTS)/6_final.def \
	    '$(ANTENNA_TEST_PIN)' $(ANTENNA)/antenna_strict.txt $(ANTENNA)/tests

# ----------------------------------------------------------------------------
# Whole sign-off
# ----------------------------------------------------------------------------
# The equivalence with the frozen RTL and its test, every level to GDS, its
# views, the hand-off folder and its sign-off run, then the top's crossing
# and long-path reports, the flat and own checks. Each step runs even when
# an earlier one failed, and the target fails if any did.
SIGNOFF_STEPS := equiv-frozen test-equiv-frozen test-revision-bit signoff-cie_partition views-cie_partition \
                 check-clock-tree-cie_partition test-check-clock-tree final-tacna_cie \
                 views-tacna_cie handoff signoff-tacna_cie report-crossings report-long-paths \
                 check-revision test-check-revision report-spares test-report-spares \
                 check-floorplan-tacna_cie test-check-floorplan-top flat-checks test-flat xcheck xcheck-final scan-shift \
                 gatesim-flat test-gatesim-flat derive-read-bounds test-derive-read-bounds \
                 read-handoff test-read-handoff antenna-strict test-antenna-strict check-diodes test-check-diodes

signoff:
	status=0; for step in $(SIGNOFF_STEPS); do $(MAKE) -k $$step || status=1; done; exit $$status

# ----------------------------------------------------------------------------
# REVISION ties
# ----------------------------------------------------------------------------
# The 48 ties of the REVISION register, their bit nets into the read mux and
# the value that they give, in the top's synthesized netlist and in its
# final netlist and DEF, where the two ties of a bit stand within
# REVISION_DISTANCE um of each other. The test plants its faults in the
# synthesized netlist and the placed DEF.
REVISION_DISTANCE := 10
REVISION_CHECK    := python3 scripts/check_revision.py --package rtl/cie_pkg.sv \
                     --lef $(KIT)/platform/lef/sg13g2_stdcell.lef --distance $(REVISION_DISTANCE)
REVISION_OUT      := $(call layout_home,tacna_cie)/revision

.PHONY: check-revision check-revision-synth check-revision-final test-check-revision

check-revision: check-revision-synth check-revision-final

check-revision-synth: $(INFRA)/tacna_cie/netlist.v scripts/check_revision.py rtl/cie_pkg.sv
	$(REVISION_CHECK) --netlist $< > $(INFRA)/tacna_cie/revision.txt 2>&1 \
	    || { grep FAIL $(INFRA)/tacna_cie/revision.txt; exit 1; }
	tail -n 1 $(INFRA)/tacna_cie/revision.txt

check-revision-final: $(TOP_RESULTS)/6_final.def scripts/check_revision.py rtl/cie_pkg.sv
	mkdir -p $(REVISION_OUT)
	$(REVISION_CHECK) --netlist $(TOP_RESULTS)/6_final.v --def $< > $(REVISION_OUT)/final.txt 2>&1 \
	    || { grep FAIL $(REVISION_OUT)/final.txt; exit 1; }
	tail -n 1 $(REVISION_OUT)/final.txt

# An ECO's copy holds the release's final top in build/base. Its ties give
# the revision before the change, so against the copy's package it must
# fail on the value of the netlist and of the DEF, and on nothing else.
REVISION_BASE := $(BUILD)/base/tacna_cie

.PHONY: check-revision-base-fails

check-revision-base-fails: scripts/check_revision.py rtl/cie_pkg.sv
	mkdir -p $(REVISION_OUT)
	test -f $(REVISION_BASE)/6_final.v && test -f $(REVISION_BASE)/6_final.def \
	    || { echo "check-revision-base-fails: FAIL, no release top in $(REVISION_BASE)"; exit 1; }
	! $(REVISION_CHECK) --netlist $(REVISION_BASE)/6_final.v --def $(REVISION_BASE)/6_final.def \
	    > $(REVISION_OUT)/base.txt 2>&1 || { echo "check-revision-base-fails: FAIL, the release top passes"; exit 1; }
	grep -qx 'check_revision: FAIL, 2 of [0-9]* checks: netlist value, def value' $(REVISION_OUT)/base.txt \
	    || { grep FAIL $(REVISION_OUT)/base.txt; echo "check-revision-base-fails: FAIL, not on the value alone"; exit 1; }
	grep '^FAIL' $(REVISION_OUT)/base.txt
	echo "check-revision-base-fails: PASS, the release top fails on its value alone"

test-check-revision: $(INFRA)/tacna_cie/netlist.v $(TOP_RESULTS)/3_place.def scripts/check_revision.py \
                     tests/revision/plant_revision.py tests/revision/test_check_revision.sh
	tests/revision/test_check_revision.sh "$(REVISION_CHECK)" $(INFRA)/tacna_cie/netlist.v \
	    $(TOP_RESULTS)/3_place.def $(REVISION_OUT)/tests

check: check-revision-synth

# ============================================================================
# ECO stage
# ============================================================================
# An ECO changes the routed database of one level and leaves the release's
# RTL and scripts as they are. eco/NAME holds its patch for the project's
# files (RTL, cases), its edit of the database and its sign-off
# configuration. make applies the patch to a clean copy of the committed
# files, synthesizes the copy where the patch changed its RTL, edits a copy
# of the level's final database, routes the changed nets, fills, writes
# DEF, GDS and netlist, and signs the copy off in full.
#
# Sign-off compares the locked files from the folder beside the one that it
# runs in, so the copy stands beside the project, and its build folder is
# build/eco/NAME of the project.
ECO_HOME      := $(BUILD)/eco
ECO_COPY_HOME ?= $(abspath $(CURDIR)/..)
ECO_SOURCE    ?= HEAD
ECO_SIGNOFF_ARGS ?=

eco_copy  = $(ECO_COPY_HOME)/$(notdir $(CURDIR)).eco_$(1)
eco_build = $(abspath $(ECO_HOME)/$(1))

# Base files of each level that a copy takes: the final layout, the
# synthesized netlist and, for the top, the partition's views.
ECO_LEVELS_cie_partition := cie_partition
ECO_LEVELS_tacna_cie     := cie_partition tacna_cie
ECO_FINAL_FILES          := 6_final.odb 6_final.def 6_final.sdc 6_final.v 6_final.gds 6_final.spef
ECO_BASE_cie_partition   := $(PARTITION_RESULTS)/6_final.def
ECO_BASE_tacna_cie       := $(TOP_RESULTS)/6_final.def $(addprefix $(HANDOFF)/,$(HANDOFF_FILES))

# Level runs ahead of the ECO's own sign-off: the top's needs the
# partition's run on the copy's RTL.
ECO_SIGNOFF_cie_partition :=
ECO_SIGNOFF_tacna_cie     := cie_partition
ECO_VIEWS_tacna_cie        = PARTITION_VIEWS=$(call eco_copy,$(1))/build/cie_partition/views

# $(call eco_take,NAME,LEVEL) copies a level's netlist and final layout.
eco_take = mkdir -p $(call eco_build,$(1))/infra $(call eco_build,$(1))/$(2)/results/ihp-sg13g2/$(2)/base && \
           cp -a $(INFRA)/$(2) $(call eco_build,$(1))/infra/ && \
           cp -a $(addprefix $(call layout_results,$(2))/,$(ECO_FINAL_FILES)) \
               $(call eco_build,$(1))/$(2)/results/ihp-sg13g2/$(2)/base/

# $(call eco_flow,NAME,LEVEL,TARGETS) runs the ORFS flow on the copy.
define eco_flow
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(call eco_copy,$(1))/flow/$(2)/config.mk \
	    WORK_HOME=$(call eco_build,$(1))/$(2) KIT_DIR=$(call eco_build,$(1))/kit NUM_CORES=$(LAYOUT_THREADS) \
	    $(call ECO_VIEWS_$(2),$(1)) $(3)
endef

# $(call eco_signoff,NAME,CONFIG,RUN) signs off the copy with CONFIG.
eco_signoff = flow/eco/signoff_copy.sh $(SIGNOFF) $(call eco_copy,$(1)) $(2) $(call eco_build,$(1))/signoff_$(3).log \
                  -j $(SIGNOFF_THREADS) --record $(ECO_SIGNOFF_ARGS)

# $(call eco_level_layout,NAME,LEVEL,EDIT) edits one level of the copy with
# the script EDIT, routes and writes its final files, then lists the nets
# that the router moved beyond the edited ones.
define eco_level_layout
	$(call eco_flow,$(1),$(2),run RUN_SCRIPT=$(call eco_copy,$(1))/flow/eco/eco.tcl RUN_LOG_NAME_STEM=6_eco \
	    ECO_BASE=$(call eco_build,$(1))/base/$(2) ECO_EDIT=$(call eco_copy,$(1))/$(3))
	test -f $(call eco_build,$(1))/$(2)/results/ihp-sg13g2/$(2)/base/6_1_fill.odb
	rm -f $(addprefix $(call eco_build,$(1))/$(2)/results/ihp-sg13g2/$(2)/base/,6_final.odb 6_final.def 6_final.v 6_final.gds 6_final.spef)
	$(call eco_flow,$(1),$(2),do-6_report do-gds)
	flow/kit/check_withdrawn.sh $(call eco_build,$(1))/$(2)/results/ihp-sg13g2/$(2)/base/6_final.def
	python3 scripts/eco/routed_nets.py $(call eco_build,$(1))/base/$(2)/6_final.def \
	    $(call eco_build,$(1))/$(2)/results/ihp-sg13g2/$(2)/base/6_final.def > $(call eco_build,$(1))/routed_nets_$(2).txt
	grep -v '^moved' $(call eco_build,$(1))/routed_nets_$(2).txt
endef

# The copy's make must not rebuild a level's layout from its patched RTL.
eco_keep_layouts = $(foreach level,$(LEVELS),-o $(call layout_results,$(level))/6_final.def)

# $(call eco_check_settings,NAME,LEVELS): the copy's checks read the ECO's
# name, the levels that it edits, its list of spares in use, the revision
# that it sets, and the top's sign-off report under the name of its run.
eco_check_settings = ECO_NAME=$(1) ECO_EDITED="$(2)" SIGNOFF_OUT_tacna_cie=build/signoff/eco_$(1) \
                     $(if $(wildcard eco/$(1)/spares_used.txt),SPARES_USED=eco/$(1)/spares_used.txt) \
                     $(if $(ECO_REVISION_$(1)),REVISION_EXPECTED=$(ECO_REVISION_$(1)))

# A level whose edit did not run still holds the release's layout, which
# the copy step put there. The checks would then judge the release, so
# they do not start, nor where a final DEF is missing.
# $(call eco_edited,NAME,LEVELS)
define eco_edited
	$(foreach level,$(2),{ cmp -s $(call eco_build,$(1))/base/$(level)/6_final.def \
	    $(call eco_build,$(1))/$(level)/results/ihp-sg13g2/$(level)/base/6_final.def; test $$$$? -eq 1; } \
	    || { echo "eco-checks-$(1): FAIL, $(level) holds the release's layout or none"; exit 1; };)
endef

# $(call eco_checks,NAME,LEVELS) runs the copy's own checks on the edited
# layouts, each even where one before it failed.
define eco_checks
	$(call eco_edited,$(1),$(2))
	status=0; \
	    $(foreach check,$(ECO_CHECKS_$(1)),$(MAKE) -C $(call eco_copy,$(1)) $(eco_keep_layouts) \
	        $(call eco_check_settings,$(1),$(2)) $(check) || status=1; ) \
	    exit $$$$status
endef

# $(call eco_patch_check,NAME) applies the ECO's patch without fuzz to a
# clean copy of the committed files, where the model must write the
# patched cases.
define eco_patch_check
	test -s eco/$(1)/patch || { echo "eco-patch-$(1): FAIL, no patch in eco/$(1)"; exit 1; }
	rm -rf $(ECO_HOME)/patch_$(1) && mkdir -p $(ECO_HOME)/patch_$(1)
	git archive $(ECO_SOURCE) | tar -x -C $(ECO_HOME)/patch_$(1)
	patch -p1 -s --fuzz=0 -d $(ECO_HOME)/patch_$(1) < eco/$(1)/patch
	$(MAKE) -C $(ECO_HOME)/patch_$(1) --no-print-directory check-cases
endef

# $(call eco_layers,NAME,LEVELS) lists the layers and vias on which the
# ECO's wires differ from the release's, at each level.
define eco_layers
	$(foreach level,$(2),python3 scripts/eco/changed_layers.py $(call eco_build,$(1))/base/$(level)/6_final.def \
	    $(call eco_build,$(1))/$(level)/results/ihp-sg13g2/$(level)/base/6_final.def \
	    > $(call eco_build,$(1))/layers_$(level).txt && echo "$(level)" && cat $(call eco_build,$(1))/layers_$(level).txt &&) true
endef

# ----------------------------------------------------------------------------
# ECO of one level
# ----------------------------------------------------------------------------
# eco/NAME holds edit.tcl and signoff.toml, and a patch where the ECO
# changes the project's files.

# $(call eco_rules,NAME,LEVEL)
define eco_rules
.PHONY: eco-$(subst _,-,$(1)) eco-copy-$(1) eco-layout-$(1) eco-signoff-$(1) eco-checks-$(1) eco-patch-$(1) \
        eco-layers-$(1)

# The cases and the ECO's own checks run even when sign-off failed, and
# the target fails if any did.
eco-$(subst _,-,$(1)): $(ECO_BASE_$(2))
	$(MAKE) eco-copy-$(1)
	status=0; \
	    $(MAKE) -C $(call eco_copy,$(1)) check-cases || status=1; \
	    $(MAKE) eco-layout-$(1) && { $(MAKE) eco-signoff-$(1) || status=1; } || status=1; \
	    $(MAKE) eco-checks-$(1) || status=1; \
	    exit $$$$status

# The copy and its build folder, with the base files of its levels
eco-copy-$(1):
	test -f eco/$(1)/edit.tcl && test -f eco/$(1)/signoff.toml
	rm -rf $(call eco_copy,$(1)) $(call eco_build,$(1))
	mkdir -p $(call eco_copy,$(1)) $(call eco_build,$(1))/base/$(2)
	git archive $(ECO_SOURCE) | tar -x -C $(call eco_copy,$(1))
	if [ -s eco/$(1)/patch ]; then patch -p1 --fuzz=0 -d $(call eco_copy,$(1)) < eco/$(1)/patch; fi
	ln -sfn $(call eco_build,$(1)) $(call eco_copy,$(1))/build
	ln -sfn $(abspath $(KIT)) $(call eco_build,$(1))/kit
	$(foreach level,$(ECO_LEVELS_$(2)),$(call eco_take,$(1),$(level)) &&) true
	$(if $(filter tacna_cie,$(2)),cp -a $(HANDOFF) $(call eco_build,$(1))/cie_partition/)
	cp -a $(addprefix $(call layout_results,$(2))/,$(ECO_FINAL_FILES)) $(call eco_build,$(1))/base/$(2)/
	$(MAKE) -C $(call eco_copy,$(1)) $(foreach level,$(ECO_LEVELS_$(2)),build/infra/$(level)/netlist.v)

eco-layout-$(1):
	$(call eco_level_layout,$(1),$(2),eco/$(1)/edit.tcl)

# Sign-off of the copy, from its own folder, where it must find the lock.
# The ECO's run goes on after a failed partition run, whose verdict it
# then fails in levels alone.
eco-signoff-$(1):
	status=0; \
	    $(foreach level,$(ECO_SIGNOFF_$(2)),$(call eco_signoff,$(1),signoff/$(level).toml,$(level)) || status=1; ) \
	    $(call eco_signoff,$(1),eco/$(1)/signoff.toml,eco_$(1)) || status=1; \
	    exit $$$$status

eco-checks-$(1):
	$(call eco_checks,$(1),$(2))

eco-patch-$(1):
	$(call eco_patch_check,$(1))

eco-layers-$(1):
	$(call eco_layers,$(1),$(2))
endef

# ----------------------------------------------------------------------------
# ECO over both levels
# ----------------------------------------------------------------------------
# eco/NAME holds a patch, an edit and a sign-off configuration for each
# level (LEVEL.tcl, LEVEL.toml) and the checksums of the release's final
# files (base.md5). The partition is edited first, and its views are
# written again from the edited layout, each Liberty corner in a session of
# its own. The top is then edited and merged on those views, and its levels
# check reads the edited partition's run. The copy's own checks follow on
# the edited layouts of both levels. Where eco/NAME/fixed_cases.txt lists
# the cases that show a fix, eco-base-fails-NAME runs them on the release,
# where each must fail.
ECO_BASE_REF      ?= HEAD
ECO_BASE_NETLISTS ?= $(GATESIM_NETLISTS)

# $(call signoff_excerpt,LOG,EXCERPT,RUN) writes a sign-off excerpt with
# its paths under the build folder given as build/.
signoff_excerpt = python3 scripts/signoff_excerpt.py $(1) $(abspath $(BUILD)) "$(strip $(3))" > $(2).tmp && mv $(2).tmp $(2)
ECO_COMMIT      = $(shell git rev-parse --short $(ECO_SOURCE))

# $(call eco_chain_rules,NAME)
define eco_chain_rules
.PHONY: eco-$(subst _,-,$(1)) eco-copy-$(1) eco-partition-$(1) eco-top-$(1) eco-checks-$(1) eco-release-$(1) \
        eco-patch-$(1) eco-layers-$(1) eco-base-fails-$(1)

eco-$(subst _,-,$(1)): $(ECO_BASE_tacna_cie)
	$(MAKE) eco-copy-$(1)
	status=0; \
	    $(MAKE) -C $(call eco_copy,$(1)) check-cases || status=1; \
	    $(MAKE) eco-partition-$(1) || status=1; \
	    $(MAKE) eco-top-$(1) || status=1; \
	    $(MAKE) eco-checks-$(1) || status=1; \
	    exit $$$$status

eco-copy-$(1):
	test -f eco/$(1)/cie_partition.tcl && test -f eco/$(1)/tacna_cie.tcl
	rm -rf $(call eco_copy,$(1)) $(call eco_build,$(1))
	mkdir -p $(call eco_copy,$(1)) $(call eco_build,$(1))/base/cie_partition $(call eco_build,$(1))/base/tacna_cie
	git archive $(ECO_SOURCE) | tar -x -C $(call eco_copy,$(1))
	patch -p1 --fuzz=0 -d $(call eco_copy,$(1)) < eco/$(1)/patch
	ln -sfn $(call eco_build,$(1)) $(call eco_copy,$(1))/build
	ln -sfn $(abspath $(KIT)) $(call eco_build,$(1))/kit
	$(foreach level,$(LEVELS),$(call eco_take,$(1),$(level)) && \
	    cp -a $(addprefix $(call layout_results,$(level))/,$(ECO_FINAL_FILES)) $(call eco_build,$(1))/base/$(level)/ &&) true
	grep -v '^#' eco/$(1)/base.md5 | (cd $(call eco_build,$(1))/base && md5sum --check --strict) \
	    || { echo "eco-copy-$(1): FAIL, the rebuilt base differs from the release"; exit 1; }
	$(MAKE) -C $(call eco_copy,$(1)) $(foreach level,$(LEVELS),build/infra/$(level)/netlist.v)

# The partition's edit, views and sign-off
eco-partition-$(1):
	$(call eco_level_layout,$(1),cie_partition,eco/$(1)/cie_partition.tcl)
	$(MAKE) -C $(call eco_copy,$(1)) $(eco_keep_layouts) views-cie_partition
	$(call eco_signoff,$(1),eco/$(1)/cie_partition.toml,cie_partition)

# The top's edit on the partition's new views, its views and sign-off
eco-top-$(1):
	test -f $(call eco_build,$(1))/cie_partition/views/cie_partition.lef
	$(call eco_level_layout,$(1),tacna_cie,eco/$(1)/tacna_cie.tcl)
	$(MAKE) -C $(call eco_copy,$(1)) $(eco_keep_layouts) handoff
	$(call eco_signoff,$(1),eco/$(1)/tacna_cie.toml,tacna_cie)

# The release bars on both levels of the copy, the partition first, since
# the top's levels check reads its run, and an excerpt of each run for
# runs/signoff_NAME_LEVEL.txt
eco-release-$(1):
	$(foreach level,$(LEVELS),flow/eco/signoff_copy.sh $(SIGNOFF) $(call eco_copy,$(1)) eco/$(1)/$(level).toml \
	    $(call eco_build,$(1))/release_$(level).log -j $(SIGNOFF_THREADS) --release && \
	    $(call signoff_excerpt,$(call eco_build,$(1))/release_$(level).log,$(call eco_build,$(1))/excerpt_$(level).txt,\
	        signoff run eco/$(1)/$(level).toml --release in the $(1) copy (make eco-release-$(1) at commit $(ECO_COMMIT))) &&) true

eco-checks-$(1):
	$(call eco_checks,$(1),$(LEVELS))

eco-patch-$(1):
	$(call eco_patch_check,$(1))

eco-layers-$(1):
	$(call eco_layers,$(1),$(LEVELS))

eco-base-fails-$(1): $(TIE_MODELS)
	test -f eco/$(1)/fixed_cases.txt || { echo "eco-base-fails-$(1): FAIL, no eco/$(1)/fixed_cases.txt"; exit 1; }
	rm -rf $(ECO_HOME)/base_fails_$(1)_rtl && mkdir -p $(ECO_HOME)/base_fails_$(1)_rtl
	git archive $(ECO_BASE_REF) rtl | tar -x -C $(ECO_HOME)/base_fails_$(1)_rtl
	$(CHECK_ENV) SIM_THREADS=4 scripts/eco/base_fails.sh $(ECO_HOME)/base_fails_$(1) eco/$(1)/patch \
	    eco/$(1)/fixed_cases.txt $(ECO_HOME)/base_fails_$(1)_rtl/rtl $(ECO_BASE_NETLISTS)
endef

# ----------------------------------------------------------------------------
# ECO list
# ----------------------------------------------------------------------------
# ECOs of the release, which make signoff builds over both levels, and the
# dry runs of one level each, which it leaves out. The release ships no
# ECO.
ECOS      :=
ECO_DRY   := dry_revision dry_spare_buffer
ECO_LEVEL_dry_revision     := tacna_cie
ECO_LEVEL_dry_spare_buffer := cie_partition

# Revision that an ECO sets, as the revision check prints it
ECO_REVISION_dry_revision := 010601

# Checks of the copy's own Makefile on the ECO's final layouts
ECO_CHECKS_dry_revision     := check-revision-value check-revision-base-fails check-base-layers
ECO_CHECKS_dry_spare_buffer := check-base-layers

$(foreach eco,$(ECO_DRY),$(eval $(call eco_rules,$(eco),$(ECO_LEVEL_$(eco)))))
$(foreach eco,$(ECOS),$(eval $(call eco_chain_rules,$(eco))))

# ----------------------------------------------------------------------------
# Revision that an ECO sets
# ----------------------------------------------------------------------------
# The revision check on the copy's final top passes against the copy's
# package whether or not the patch moved it, so the printed value must also
# equal the ECO's own (REVISION_EXPECTED, six hex digits).
REVISION_EXPECTED ?=

.PHONY: check-revision-value

check-revision-value: check-revision-final
	test -n "$(REVISION_EXPECTED)" || { echo "check-revision-value: FAIL, no REVISION_EXPECTED given"; exit 1; }
	grep -qx 'check_revision: PASS, [0-9]* checks, REVISION $(REVISION_EXPECTED)' $(REVISION_OUT)/final.txt \
	    || { tail -n 1 $(REVISION_OUT)/final.txt; echo "check-revision-value: FAIL, not REVISION $(REVISION_EXPECTED)"; exit 1; }
	echo "check-revision-value: PASS, REVISION $(REVISION_EXPECTED)"

# ----------------------------------------------------------------------------
# Base layers of an ECO
# ----------------------------------------------------------------------------
# In an ECO's copy, each edited level's final GDS against the release's
# (build/base/LEVEL) by XOR on every layer but the signal metals and vias
# that the level's ECO configuration lets change. The test plants faults
# in a small GDS of kit cells.
BASE_LAYERS_OUT     := $(BUILD)/base_layers
BASE_LAYERS_THREADS ?= 4
ECO_NAME            ?=
ECO_EDITED          ?=
eco_config           = $(firstword $(wildcard eco/$(ECO_NAME)/$(1).toml) eco/$(ECO_NAME)/signoff.toml)

.PHONY: check-base-layers test-check-base-layers

check-base-layers: scripts/eco/xor_base_layers.py
	test -n "$(ECO_NAME)" && test -n "$(ECO_EDITED)" \
	    || { echo "check-base-layers: FAIL, no ECO_NAME or ECO_EDITED given"; exit 1; }
	mkdir -p $(BASE_LAYERS_OUT)
	status=0; \
	    $(foreach level,$(ECO_EDITED),$(PYTHON_EXE) scripts/eco/xor_base_layers.py --config $(call eco_config,$(level)) \
	        --base $(BUILD)/base/$(level)/6_final.gds --edited $(call layout_results,$(level))/6_final.gds \
	        --threads $(BASE_LAYERS_THREADS) > $(BASE_LAYERS_OUT)/$(level).txt 2>&1 || status=1; \
	        cat $(BASE_LAYERS_OUT)/$(level).txt; ) \
	    exit $$status

test-check-base-layers: scripts/eco/xor_base_layers.py tests/eco/plant_gds.py tests/eco/test_xor_base_layers.sh
	tests/eco/test_xor_base_layers.sh $(PYTHON_EXE) eco/dry_spare_buffer/signoff.toml $(ECO_HOME)/tests/base_layers

# ----------------------------------------------------------------------------
# Edited register pins
# ----------------------------------------------------------------------------
# Setup and hold at the register pins that an ECO joined (eco/NAME/LEVEL.pins),
# on each level's hand-off views, in both modes at the slow and fast
# corners. The test asks for a pin that the netlist lacks.
EDIT_PINS_DIR ?= eco/$(ECO_NAME)
EDIT_OUT      := $(CHECKS)/edit_paths
edit_libs_cie_partition = $(abstract_libs_$(1))
edit_libs_tacna_cie     = $(top_libs_$(1))
edit_views_cie_partition := $(HANDOFF)/cie_partition
edit_views_tacna_cie     := $(TOP_HANDOFF)/tacna_cie
edit_pins                = $(shell grep -v '^\#' $(EDIT_PINS_DIR)/$(1).pins)

# $(call edit_paths,LEVEL,MODE,CORNER,PINS,REPORT)
define edit_paths
	LIB_FILES="$(call edit_libs_$(1),$(3))" NETLIST_FILE=$(edit_views_$(1)).v TOP=$(1) \
	    SPEF_FILE=$(edit_views_$(1))_$(3).spef SDC_FILE=$(edit_views_$(1)).$(2).sdc REPORT_FILE=$(5) \
	    PINS='$(4)' $(TIMING_TCL) scripts/eco/report_edit_paths.tcl > $(5).log 2>&1
endef

.PHONY: report-edit-paths test-report-edit-paths

report-edit-paths: scripts/eco/report_edit_paths.tcl
	mkdir -p $(EDIT_OUT)
	status=0; \
	    $(foreach level,$(LEVELS),$(foreach mode,func shift,$(foreach corner,slow fast,\
	    $(call edit_paths,$(level),$(mode),$(corner),$(call edit_pins,$(level)),$(EDIT_OUT)/$(level).$(mode).$(corner).txt) \
	        || status=1; echo "$(level) $(mode) $(corner)"; cat $(EDIT_OUT)/$(level).$(mode).$(corner).txt; ))) \
	    exit $$status

test-report-edit-paths: scripts/eco/report_edit_paths.tcl
	mkdir -p $(EDIT_OUT)/tests
	! $(call edit_paths,cie_partition,shift,fast,u_slot\/no_such_register/D,$(EDIT_OUT)/tests/missing.txt)
	grep -q 'FAIL: no such pin' $(EDIT_OUT)/tests/missing.txt
	echo "test-report-edit-paths: PASS, a missing pin fails"

# ----------------------------------------------------------------------------
# Cone check of an ECO
# ----------------------------------------------------------------------------
# Runs in the copy, on its build. Each level's final netlist is proven
# against release's final netlist (build/base/LEVEL/6_final.v) with the
# registers paired and scan held off, and every differing point must lie in
# the forward cone of the ECO's fixed signals. The cone is read from the
# copy's RTL: the registers whose next state the ECO changes and the nets
# whose fan-out it changes. A spare flop that takes the place of a new RTL
# register is named for it (RTL=NETLIST). A point left undecided, a proof
# without a difference and a netlist that is missing all fail.
#
# The test holds the next state of one register outside the cones in a copy
# of the final netlist, and the check must then fail at that register.
ECO_CONE                      = $(BUILD)/cone
ECO_CONE_CLOCKS_cie_partition := clk_core
ECO_CONE_CLOCKS_tacna_cie     := clk_core clk_reg
ECO_CONE_WORDS_tacna_cie      := blackboxes cie_partition

# $(call eco_cone_equivalence,NAME,LEVEL,NETLIST,WORK)
eco_cone_equivalence = $(call equivalence_cone,$(2),$(INFRA)/$(2),$(BUILD)/base/$(2)/6_final.v,$(3),\
                           $(ECO_CONE_CLOCKS_$(2)),$(4),$(ECO_CONE)/$(1)/$(2)/cone/cone.txt,$(ECO_CONE_SPARES_$(1)_$(2)))

.PHONY: eco-cone-run

# One proof and its verdict, for the test's plant
eco-cone-run:
	$(call eco_cone_equivalence,$(ECO_CONE_RUN_NAME),$(ECO_CONE_RUN_LEVEL),$(ECO_CONE_RUN_NETLIST),$(ECO_CONE_RUN_WORK))

# $(call eco_cone_rules,NAME)
define eco_cone_rules
.PHONY: check-eco-cone-$(subst _,-,$(1)) test-eco-cone-$(subst _,-,$(1))
.SECONDARY: $(foreach level,$(LEVELS),$(ECO_CONE)/$(1)/$(level)/cone/cone.txt)

check-eco-cone-$(subst _,-,$(1)): $(foreach level,$(LEVELS),$(ECO_CONE)/$(1)/$(level)/check.txt)

test-eco-cone-$(subst _,-,$(1)): $(foreach level,$(LEVELS),$(ECO_CONE)/$(1)/$(level)/test.txt)

$(ECO_CONE)/$(1)/%/cone/cone.txt: $(RTL_FILES) tools/forward_cone.tcl FORCE
	$$(call forward_cone,$$(@D),$(RTL_FILES),$$(ECO_CONE_SIGNALS_$(1)_$$*),\
	    level $$* registers "$$(ECO_CONE_REGISTERS_$(1)_$$*)" $$(ECO_CONE_WORDS_$$*))

$(ECO_CONE)/$(1)/%/check.txt: $(ECO_CONE)/$(1)/%/cone/cone.txt tools/cone_verdict.py FORCE
	$$(call eco_cone_equivalence,$(1),$$*,$$(call layout_results,$$*)/6_final.v,$$(@D)/equiv)
	cp $$(@D)/equiv.txt $$@

$(ECO_CONE)/$(1)/%/test.txt: $(ECO_CONE)/$(1)/%/cone/cone.txt tests/eco/plant_next_state.py tests/eco/test_eco_cone.sh FORCE
	mkdir -p $$(@D)/plant
	python3 tests/eco/plant_next_state.py $$(call layout_results,$$*)/6_final.v $$(ECO_CONE_PLANT_$(1)_$$*) \
	    $$(@D)/plant/netlist.v
	tests/eco/test_eco_cone.sh $$(ECO_CONE_PLANT_$(1)_$$*) $$(@D)/plant/verdict.txt \
	    $$(MAKE) --no-print-directory eco-cone-run ECO_CONE_RUN_NAME=$(1) ECO_CONE_RUN_LEVEL=$$* \
	    ECO_CONE_RUN_NETLIST=$$(@D)/plant/netlist.v ECO_CONE_RUN_WORK=$$(@D)/plant/equiv > $$@.tmp \
	    || { cat $$@.tmp; exit 1; }
	mv $$@.tmp $$@
	cat $$@
endef

$(foreach eco,$(ECOS),$(eval $(call eco_cone_rules,$(eco))))

# ----------------------------------------------------------------------------
# Tests of the ECO stage
# ----------------------------------------------------------------------------
# The routed-nets report on planted faults in a copy of the partition's
# DEF, the lock guard on a copy inside the build folder, where sign-off
# finds no lock, and the chain's rules made for a name that no ECO has,
# since the release lists no ECO over both levels.
ECO_CHAIN_PROBE := chain_probe

.PHONY: test-eco test-eco-chain

test-eco: $(PARTITION_RESULTS)/6_final.def test-eco-chain
	tests/eco/test_routed_nets.sh $< $(ECO_HOME)/tests/routed_nets
	tests/eco/test_lock_guard.sh $(SIGNOFF) $(ECO_HOME)/tests/lock

# ============================================================================
# Power breakdown and the workload's stimulus
# ============================================================================
# Sign-off's instance power of a level summed by unit and by cell class and
# held to the run's power_mw, with its flip-flops by register group and
# those clocked in every cycle. The top adds each partition's own run, as
# sign-off does. POWER_RUN_LEVEL names the sign-off folder that is read.
POWER        := $(BUILD)/power
POWER_SCRIPT := scripts/power/power_by_unit.py

POWER_RUN_cie_partition    ?= $(SIGNOFF_OUT_cie_partition)
POWER_RUN_tacna_cie        ?= $(SIGNOFF_OUT_tacna_cie)
POWER_CLOCKS_cie_partition := clk_core
POWER_CLOCKS_tacna_cie     := clk_core clk_reg
POWER_BLOCKS_tacna_cie      = cie_partition=$(POWER_RUN_cie_partition)/report.json

.PHONY: power-breakdown-cie_partition power-breakdown-tacna_cie test-power-breakdown

$(foreach level,$(LEVELS),power-breakdown-$(level)): power-breakdown-%: $(POWER_SCRIPT)
	mkdir -p $(POWER)
	python3 $(POWER_SCRIPT) $(POWER_RUN_$*)/power/instances.tsv $(POWER_RUN_$*)/report.json \
	    $(foreach block,$(POWER_BLOCKS_$*),--block $(block)) --activity $(POWER_RUN_$*)/activity/activity.tcl \
	    $(foreach clock,$(POWER_CLOCKS_$*),--clock $(clock)) --spare-prefix spare_ > $(POWER)/$*.txt \
	    || { tail -n 1 $(POWER)/$*.txt; exit 1; }
	tail -n 2 $(POWER)/$*.txt

test-power-breakdown: $(POWER_SCRIPT) tests/power/test_power_by_unit.sh
	tests/power/test_power_by_unit.sh "python3 $(POWER_SCRIPT)" $(POWER)/tests

ci: test-power-breakdown

# The workload's stimulus must stay byte-equal to release 1.3.1's, which the
# power figures of later releases are compared with.
WORKLOAD_SUMS  := tests/workload/workload.sha256
WORKLOAD_FILES := $(foreach file,stream setup actions ready,tests/cases/workload_1/$(file).hex)

.PHONY: check-workload test-check-workload

check-workload: scripts/power/check_workload.sh $(WORKLOAD_SUMS)
	scripts/power/check_workload.sh $(WORKLOAD_SUMS) . $(WORKLOAD_FILES)

test-check-workload: scripts/power/check_workload.sh tests/workload/test_check_workload.sh $(WORKLOAD_SUMS)
	tests/workload/test_check_workload.sh scripts/power/check_workload.sh $(WORKLOAD_SUMS) $(POWER)/tests/workload \
	    $(WORKLOAD_FILES)

ci: check-workload test-check-workload

SIGNOFF_STEPS += check-workload test-check-workload
SIGNOFF_STEPS += equiv-gates test-equiv-gates test-equiv-gates-undecided

test-eco-chain:
	mkdir -p $(ECO_HOME)/tests
	$(MAKE) --no-print-directory -pq ECOS=$(ECO_CHAIN_PROBE) FORCE > $(ECO_HOME)/tests/chain_rules.txt 2>&1 || true
	for target in eco-copy eco-partition eco-top eco-checks eco-release eco-patch eco-layers eco-base-fails; do \
	    grep -q "^$$target-$(ECO_CHAIN_PROBE):" $(ECO_HOME)/tests/chain_rules.txt \
	        || { echo "test-eco-chain: FAIL, no rule $$target-$(ECO_CHAIN_PROBE)"; exit 1; }; \
	done
	grep -q '^eco-chain-probe: ' $(ECO_HOME)/tests/chain_rules.txt || { echo "test-eco-chain: FAIL, no rule eco-chain-probe"; exit 1; }
	grep -q '^check-eco-cone-chain-probe: ' $(ECO_HOME)/tests/chain_rules.txt \
	    || { echo "test-eco-chain: FAIL, no cone rule for $(ECO_CHAIN_PROBE)"; exit 1; }
	echo "test-eco-chain: PASS, the chain's rules are made for $(ECO_CHAIN_PROBE)"

SIGNOFF_STEPS += $(foreach eco,$(ECOS),$(if $(wildcard eco/$(eco)/fixed_cases.txt),eco-base-fails-$(eco)) \
                     eco-$(subst _,-,$(eco))) \
                 test-eco test-check-base-layers
