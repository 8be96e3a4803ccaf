SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck

BUILD ?= $(CURDIR)/build
RTL_FILES = rtl/qpe_pkg.sv $(filter-out rtl/qpe_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SYNTH_SCRIPT = tools/synth.tcl
SW_SYNTH_DIR = $(BUILD)/naiad_sw/synth
QPE_SYNTH_DIR = $(BUILD)/naiad_qpe/synth

.PHONY: synth synth-sw synth-top

synth: synth-sw synth-top
synth-sw: $(SW_SYNTH_DIR)/naiad_sw.synth.v
synth-top: $(QPE_SYNTH_DIR)/naiad_qpe.synth.v

# synthesis, one level at a time
$(SW_SYNTH_DIR)/naiad_sw.synth.v: $(RTL_FILES) $(SYNTH_SCRIPT) $(wildcard constraints/naiad_sw.*.sdc)
	@mkdir -p $(@D)
	$(SYNTH) $(SYNTH_SCRIPT) naiad_sw $(@D) $(RTL_FILES) > $(@D)/naiad_sw.synth.log 2>&1 \
		|| { tail -20 $(@D)/naiad_sw.synth.log; exit 1; }
	@grep "FLOW-040" $(@D)/naiad_sw.synth.log

# the partition stays a black box in the top
$(QPE_SYNTH_DIR)/naiad_qpe.synth.v: $(RTL_FILES) $(SYNTH_SCRIPT) $(wildcard constraints/naiad_qpe.*.sdc)
	@mkdir -p $(@D)
	$(SYNTH) $(SYNTH_SCRIPT) naiad_qpe $(@D) $(RTL_FILES) > $(@D)/naiad_qpe.synth.log 2>&1 \
		|| { tail -20 $(@D)/naiad_qpe.synth.log; exit 1; }
	@grep "FLOW-040" $(@D)/naiad_qpe.synth.log
