# POWER FIGURES
# The capture duty of the register groups, from a VCD of the workload run on the RTL, and the
# power of sign-off's last whole run of an outline grouped by cell class and unit.
.PHONY: capture-duty power-groups

POWER_DIR := build/power
KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_MODELS := $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v

# The workload runs at the speed grade's period, or at the operating clock's with POWER_PERIOD=7.1286.
POWER_PERIOD ?= 6.2375
WORKLOAD_VCD := $(POWER_DIR)/workload_$(POWER_PERIOD).vcd

$(WORKLOAD_VCD): $(RTL_LIST) $(RTL_FILES) model/ctr_model.sv tb/akialoa_ctr_tb.sv
	@mkdir -p $(@D)
	$(SIM_WORKLOAD) $(SIM_MODELS) $(RTL_FILES) \
	    model/ctr_model.sv tb/akialoa_ctr_tb.sv +test=workload +period_ns=$(POWER_PERIOD) $(SIM_VCD) $@ > $(@D)/workload_$(POWER_PERIOD).log 2>&1 \
	    || { tail -5 $(@D)/workload_$(POWER_PERIOD).log; rm -f $@; exit 1; }
	@grep -q '^BENCH PASS' $(@D)/workload_$(POWER_PERIOD).log || { echo "the workload run did not pass"; rm -f $@; exit 1; }

capture-duty: $(WORKLOAD_VCD) flow/capture_duty.py
	flow/capture_duty.py $< --csv $(POWER_DIR)/capture_duty_$(POWER_PERIOD).csv

POWER_RUN := build/signoff/akialoa_ctr$(if $(filter narrow,$(OUTLINE)),_narrow)

power-groups: flow/power_groups.py
	flow/power_groups.py $(POWER_RUN)/power/instances.tsv $(POWER_RUN)/layout/final.v --csv $(POWER_DIR)/groups_$(OUTLINE).csv

# POWER AT THE OPERATING CLOCK
# Sign-off's power check alone on an outline's final layout, with the constraints and the workload
# at 7.1286 ns (signoff/akialoa_ctr_operating.toml).
.PHONY: power-operating
OPERATING_DESIGN := $(POWER_DIR)/design_7.1286.json

$(OPERATING_DESIGN): design.json
	@mkdir -p $(@D)
	sed -e 's/6\.2375/7.1286/g' $< > $@

power-operating: $(OPERATING_DESIGN)
	signoff run signoff/akialoa_ctr_operating.toml -D outline=$(OUTLINE) --only power -j $(CHECK_THREADS) \
	    --out build/signoff/operating_$(OUTLINE)

# POWER AT THE FAST CORNER
# Sign-off's power check alone on an outline's final layout at the fast corner (1.32 V), on the
# grade's workload and window (signoff/akialoa_ctr_fast.toml), and at the operating clock
# (signoff/akialoa_ctr_fast_operating.toml). Their ratio to the typical power scales the supply
# currents of the drop check (checks/current_density).
.PHONY: power-fast power-fast-operating

power-fast:
	signoff run signoff/akialoa_ctr_fast.toml -D outline=$(OUTLINE) --only power -j $(CHECK_THREADS) \
	    --out build/signoff/fast_$(OUTLINE)

power-fast-operating: $(OPERATING_DESIGN)
	signoff run signoff/akialoa_ctr_fast_operating.toml -D outline=$(OUTLINE) --only power -j $(CHECK_THREADS) \
	    --out build/signoff/fast_operating_$(OUTLINE)
