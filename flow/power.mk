# POWER FIGURES
# The capture duty of the register groups, from a VCD of the workload run on the RTL, and the
# power of sign-off's last whole run of an outline grouped by cell class and unit.
.PHONY: capture-duty power-groups

POWER_DIR := build/power
KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_MODELS := $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v

$(POWER_DIR)/workload.vcd: $(RTL_LIST) $(RTL_FILES) model/ctr_model.sv tb/akialoa_ctr_tb.sv
	@mkdir -p $(@D)
	$(SIM_WORKLOAD) $(SIM_MODELS) $(RTL_FILES) \
	    model/ctr_model.sv tb/akialoa_ctr_tb.sv +test=workload +period_ns=7.1286 $(SIM_VCD) $@ > $(@D)/workload.log 2>&1 \
	    || { tail -5 $(@D)/workload.log; rm -f $@; exit 1; }
	@grep -q '^BENCH PASS' $(@D)/workload.log || { echo "the workload run did not pass"; rm -f $@; exit 1; }

capture-duty: $(POWER_DIR)/workload.vcd flow/capture_duty.py
	flow/capture_duty.py $< --csv $(POWER_DIR)/capture_duty.csv

POWER_RUN := build/signoff/akialoa_ctr$(if $(filter narrow,$(OUTLINE)),_narrow)

power-groups: flow/power_groups.py
	flow/power_groups.py $(POWER_RUN)/power/instances.tsv $(POWER_RUN)/layout/final.v --csv $(POWER_DIR)/groups_$(OUTLINE).csv
