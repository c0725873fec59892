# Poppy runs of the reset-timing testbench on a routed netlist with its slow-corner SDF

# The kit's cell models round delays to 10 ps, so every module runs at 1 ps.
# Timing checks only report, so a violation leaves the flop's own choice of
# value rather than an unknown. Wires to the block's ports take their delay too.
RESET_TIMING_SIM_OPTIONS = -DFUNCTIONAL --top reset_timing_tb --threads 1 --timescale-override 1ns/1ps -sdf_port_wires
RESET_TIMING_TIMEOUT ?= 3600

# Probe: $(1) folder. Writes probe.trials and probe.annotation.
define reset_timing_probe
	timeout $(RESET_TIMING_TIMEOUT) $(SIM) sim $(RESET_TIMING_SIM_OPTIONS) -sdf typ:reset_timing_tb.dut=$(1)/slow.sdf \
		+incdir+$(1) -f $(1)/files.f -tchk_report $(1)/probe.tchk +window=probe $(2) > $(1)/probe.log 2>&1; \
		echo "exit $$?" >> $(1)/probe.log
	python3 tools/reset_timing_log.py --log $(1)/probe.log --sdf $(1)/slow.sdf --trials $(1)/probe.trials \
		--annotation $(1)/probe.annotation
endef

# Chunks of plan.txt, RESET_TIMING_JOBS simulators at a time: $(1) folder,
# with the chunks' plusargs in $(1)/chunks
define reset_timing_chunks
	rm -f $(1)/chunks/*.log $(1)/chunks/*.trials $(1)/chunks/*.annotation $(1)/chunks/*.time $(1)/chunks/*.tchk
	cut -f1 $(1)/plan.txt | xargs -P $(RESET_TIMING_JOBS) -I{} sh -c 'start=$$(date +%s.%N); \
		timeout $(RESET_TIMING_TIMEOUT) $(SIM) sim $(RESET_TIMING_SIM_OPTIONS) -sdf typ:reset_timing_tb.dut=$(1)/slow.sdf \
		+incdir+$(1) -f $(1)/files.f -tchk_report $(1)/chunks/{}.tchk -f $(1)/chunks/{}.args > $(1)/chunks/{}.log 2>&1; \
		echo "exit $$?" >> $(1)/chunks/{}.log; echo "$$start $$(date +%s.%N)" > $(1)/chunks/{}.time'
	status=0; for chunk in $$(cut -f1 $(1)/plan.txt); do \
		python3 tools/reset_timing_log.py --log $(1)/chunks/$$chunk.log --sdf $(1)/slow.sdf \
			--trials $(1)/chunks/$$chunk.trials --annotation $(1)/chunks/$$chunk.annotation || status=1; \
	done; exit $$status
endef
