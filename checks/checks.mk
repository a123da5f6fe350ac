# the project's own checks of the final layouts, beside the sign-off command

CHECK_LEVELS ?= dfa_group dfa_top
CHECK_OUT := build/checks
CHECK_TIMEOUT ?= 3600
STA ?= sta
SIGNOFF_OUT ?= build/signoff
CHECK_OPENROAD = timeout $(CHECK_TIMEOUT) $(OPENROAD) -exit -no_init -no_splash -threads 1
CHECK_STA = timeout $(CHECK_TIMEOUT) $(STA) -no_init -no_splash -exit -threads 1

.PHONY: check-scan-shift check-slvt check-clock-tree check-ir-maps check-flat-timing check-sram-pin-drc
.PHONY: check-scan-shift-fault check-slvt-fault check-clock-tree-fault check-ir-maps-fault check-flat-timing-fault check-sram-pin-drc-fault

# Each recipe runs every level and every session before it judges, so that one run shows all misses.
# A session passes only on its own PASS line: a crash, a time-out or an unread report fails it.
define judge_logs
	@failed=0; for log in $(1); do \
	  if ! grep -qE '^[A-Z-]+ PASS' $$log || ! grep -qx 'exit 0' $$log; then echo "FAIL in $$log"; failed=1; fi; \
	done; exit $$failed
endef

# scan shift through every chain of the final netlists
check-scan-shift:
	@mkdir -p $(CHECK_OUT)/scan_shift
	@for level in $(CHECK_LEVELS); do \
	  checks/scan_shift.sh $$level $(CHECK_OUT)/scan_shift/$$level > $(CHECK_OUT)/scan_shift/$$level.log 2>&1; echo "exit $$?" >> $(CHECK_OUT)/scan_shift/$$level.log; \
	  grep -E '^(scan port|chain-pass|FAIL|SCAN-SHIFT)' $(CHECK_OUT)/scan_shift/$$level.log; \
	done
	$(call judge_logs,$(foreach level,$(CHECK_LEVELS),$(CHECK_OUT)/scan_shift/$(level).log))

check-scan-shift-fault:
	checks/scan_shift_fault.sh

# SLVT share of the standard cells of each level's final netlist
check-slvt:
	@mkdir -p $(CHECK_OUT)/slvt
	@for level in $(CHECK_LEVELS); do \
	  LEVEL=$$level $(CHECK_OPENROAD) checks/slvt_share.tcl > $(CHECK_OUT)/slvt/$$level.log 2>&1; echo "exit $$?" >> $(CHECK_OUT)/slvt/$$level.log; \
	  grep -E '^(standard cells|FAIL|SLVT-SHARE)' $(CHECK_OUT)/slvt/$$level.log; \
	done
	$(call judge_logs,$(foreach level,$(CHECK_LEVELS),$(CHECK_OUT)/slvt/$(level).log))

# half of the partition's standard cells turned to SLVT in a copy of its netlist
check-slvt-fault:
	@mkdir -p $(CHECK_OUT)/faults/slvt
	awk '/^[[:space:]]*[A-Za-z0-9_]+_ASAP7_75t_(R|L)[[:space:]]/ && !/^[[:space:]]*(FILLER|DECAP|TAPCELL)/ && count++ % 2 == 0 \
	  { sub(/_ASAP7_75t_(R|L)[[:space:]]/, "_ASAP7_75t_SL ") } { print }' build/dfa_group/6_final.v \
	  > $(CHECK_OUT)/faults/slvt/6_final.v
	@LEVEL=dfa_group NETLIST=$(CHECK_OUT)/faults/slvt/6_final.v $(CHECK_OPENROAD) checks/slvt_share.tcl \
	  > $(CHECK_OUT)/faults/slvt/check.log 2>&1; status=$$?; cat $(CHECK_OUT)/faults/slvt/check.log; \
	  if [ $$status -eq 0 ]; then echo "the SLVT check passed a netlist with half its cells SLVT"; exit 1; fi; \
	  grep -q '^FAIL slvt share dfa_group: SLVT share' $(CHECK_OUT)/faults/slvt/check.log

# insertion delay, skew and clock-tree slew in every mode at every corner, one session each
CLOCK_SESSIONS = $(foreach level,$(CHECK_LEVELS),$(foreach mode,func shift,$(foreach corner,slow typical fast,$(level)/$(mode)_$(corner))))

check-clock-tree:
	@mkdir -p $(addprefix $(CHECK_OUT)/clock_tree/,$(CHECK_LEVELS))
	@for session in $(CLOCK_SESSIONS); do \
	  level=$${session%%/*}; run=$${session#*/}; \
	  LEVEL=$$level MODE=$${run%_*} CORNER=$${run#*_} OUT=$(CHECK_OUT)/clock_tree/$$level \
	    $(CHECK_OPENROAD) checks/clock_tree.tcl > $(CHECK_OUT)/clock_tree/$$session.log 2>&1; \
	    echo "exit $$?" >> $(CHECK_OUT)/clock_tree/$$session.log; \
	  grep -E '^(latency|skew|slew|  |FAIL|CLOCK-TREE)' $(CHECK_OUT)/clock_tree/$$session.log; \
	done
	$(call judge_logs,$(foreach session,$(CLOCK_SESSIONS),$(CHECK_OUT)/clock_tree/$(session).log))

# the same check must fail once the functional SDC limits clock-path slew to 10 ps
check-clock-tree-fault:
	@mkdir -p $(CHECK_OUT)/faults/clock_tree
	@printf 'source %s\nset_max_transition -clock_path 10 [all_clocks]\n' $(CURDIR)/constraints/dfa_group_func.sdc \
	  > $(CHECK_OUT)/faults/clock_tree/tight_slew.sdc
	@LEVEL=dfa_group MODE=func CORNER=slow SDC=$(CHECK_OUT)/faults/clock_tree/tight_slew.sdc OUT=$(CHECK_OUT)/faults/clock_tree \
	  $(CHECK_OPENROAD) checks/clock_tree.tcl > $(CHECK_OUT)/faults/clock_tree/check.log 2>&1; status=$$?; \
	  grep -E '^(slew|  |FAIL|CLOCK-TREE)' $(CHECK_OUT)/faults/clock_tree/check.log; \
	  if [ $$status -eq 0 ]; then echo "the clock tree check passed a 10 ps clock-path limit"; exit 1; fi; \
	  grep -q 'clock pins over the SDC' $(CHECK_OUT)/faults/clock_tree/check.log

# IR maps per rail from the sign-off run of each level, with the planned bumps marked
IR_dfa_group ?= $(SIGNOFF_OUT)/dfa_group/ir
IR_dfa_top ?= $(SIGNOFF_OUT)/dfa_top/ir

check-ir-maps:
	@mkdir -p $(CHECK_OUT)/ir_maps
	@for level in $(CHECK_LEVELS); do \
	  case $$level in dfa_group) ir=$(IR_dfa_group);; dfa_top) ir=$(IR_dfa_top);; esac; \
	  timeout $(CHECK_TIMEOUT) $(PYTHON) checks/ir_maps.py --level $$level --ir $$ir --def build/$$level/6_final.def \
	    --limits signoff/$$level.limits.toml --bumps signoff/dfa_top.toml --top-def build/dfa_top/6_final.def \
	    --out $(CHECK_OUT)/ir_maps/$$level > $(CHECK_OUT)/ir_maps/$$level.log 2>&1; echo "exit $$?" >> $(CHECK_OUT)/ir_maps/$$level.log; \
	  cat $(CHECK_OUT)/ir_maps/$$level.log; \
	done
	$(call judge_logs,$(foreach level,$(CHECK_LEVELS),$(CHECK_OUT)/ir_maps/$(level).log))

# a copy of the partition's sign-off IR results with one VDD pin 20 mV low
check-ir-maps-fault:
	@rm -rf $(CHECK_OUT)/faults/ir && mkdir -p $(CHECK_OUT)/faults/ir
	cp $(IR_dfa_group)/VDD.log $(IR_dfa_group)/VSS.voltage.csv $(CHECK_OUT)/faults/ir/
	awk -F, -v OFS=, 'NR == 2 { $$NF = $$NF - 0.02 } { print }' $(IR_dfa_group)/VDD.voltage.csv \
	  > $(CHECK_OUT)/faults/ir/VDD.voltage.csv
	@$(PYTHON) checks/ir_maps.py --level dfa_group --ir $(CHECK_OUT)/faults/ir --def build/dfa_group/6_final.def \
	  --limits signoff/dfa_group.limits.toml --bumps signoff/dfa_top.toml --out $(CHECK_OUT)/faults/ir/maps \
	  > $(CHECK_OUT)/faults/ir/check.log 2>&1; status=$$?; cat $(CHECK_OUT)/faults/ir/check.log; \
	  if [ $$status -eq 0 ]; then echo "the IR check passed a pin 20 mV low"; exit 1; fi; \
	  grep -q '^FAIL ir maps dfa_group: VDD over' $(CHECK_OUT)/faults/ir/check.log

# setup and hold of each level read flat, every partition copy with its own parasitics
FLAT_SESSIONS = $(foreach level,$(CHECK_LEVELS),$(foreach mode,func shift,$(foreach corner,slow fast,$(level)/$(mode)_$(corner))))

check-flat-timing:
	@mkdir -p $(addprefix $(CHECK_OUT)/flat_timing/,$(CHECK_LEVELS))
	@for session in $(FLAT_SESSIONS); do \
	  level=$${session%%/*}; run=$${session#*/}; \
	  LEVEL=$$level MODE=$${run%_*} CORNER=$${run#*_} OUT=$(CHECK_OUT)/flat_timing/$$level \
	    $(CHECK_STA) checks/flat_timing.tcl > $(CHECK_OUT)/flat_timing/$$session.log 2>&1; \
	    echo "exit $$?" >> $(CHECK_OUT)/flat_timing/$$session.log; \
	  grep -E '^(flat|FAIL|FLAT-TIMING|.* left out$$)' $(CHECK_OUT)/flat_timing/$$session.log; \
	done
	$(call judge_logs,$(foreach session,$(FLAT_SESSIONS),$(CHECK_OUT)/flat_timing/$(session).log))

# the partition's parasitics with 100 nets left out must fail the flat run
check-flat-timing-fault:
	@mkdir -p $(CHECK_OUT)/faults/flat_timing
	awk '/^\*D_NET/ { nets++ } /^\*D_NET/ && nets <= 100 { skip = 1 } /^\*END/ && skip { skip = 0; next } !skip' \
	  build/dfa_group/6_final.spef > $(CHECK_OUT)/faults/flat_timing/6_final.spef
	@LEVEL=dfa_group MODE=func CORNER=slow GROUP_SPEF=$(CHECK_OUT)/faults/flat_timing/6_final.spef \
	  OUT=$(CHECK_OUT)/faults/flat_timing $(CHECK_STA) checks/flat_timing.tcl > $(CHECK_OUT)/faults/flat_timing/check.log 2>&1; \
	  status=$$?; grep -E '^(flat|FAIL|FLAT-TIMING|.* left out$$)' $(CHECK_OUT)/faults/flat_timing/check.log; \
	  if [ $$status -eq 0 ]; then echo "the flat timing check passed parasitics with 100 nets missing"; exit 1; fi; \
	  grep -q 'drivers lack parasitics' $(CHECK_OUT)/faults/flat_timing/check.log

# M4.W.3 of the top, where the sign-off DRC leaves the partitions' SRAM pins undrawn: sign-off's own
# markers must all lie inside the partitions' SRAM outlines, and none may stand there with the pins drawn
SRAM_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef
SRAM_PIN_DRC = timeout $(CHECK_TIMEOUT) $(PYTHON) checks/sram_pin_drc.py --gds build/dfa_top/6_final.gds --lef $(SRAM_LEFS)

check-sram-pin-drc:
	@mkdir -p $(CHECK_OUT)/sram_pin_drc
	@$(SRAM_PIN_DRC) --markers $(SIGNOFF_OUT)/dfa_top/drc/violations.txt \
	  > $(CHECK_OUT)/sram_pin_drc/dfa_top.log 2>&1; echo "exit $$?" >> $(CHECK_OUT)/sram_pin_drc/dfa_top.log; \
	  cat $(CHECK_OUT)/sram_pin_drc/dfa_top.log
	$(call judge_logs,$(CHECK_OUT)/sram_pin_drc/dfa_top.log)

# the top's GDS without the pins drawn, and sign-off's markers with one more in the spine, must each fail
check-sram-pin-drc-fault:
	@mkdir -p $(CHECK_OUT)/faults/sram_pin_drc
	@cp $(SIGNOFF_OUT)/dfa_top/drc/violations.txt $(CHECK_OUT)/faults/sram_pin_drc/violations.txt
	@echo "M4.W.3 111.400 251.600 111.424 251.700" >> $(CHECK_OUT)/faults/sram_pin_drc/violations.txt
	@$(SRAM_PIN_DRC) --no-pins --markers $(SIGNOFF_OUT)/dfa_top/drc/violations.txt \
	  > $(CHECK_OUT)/faults/sram_pin_drc/no_pins.log 2>&1; status=$$?; cat $(CHECK_OUT)/faults/sram_pin_drc/no_pins.log; \
	  if [ $$status -eq 0 ]; then echo "the SRAM pin DRC check passed a GDS without the SRAMs' pins"; exit 1; fi; \
	  grep -q '^FAIL sram pin drc: [0-9]* M4.W.3 markers inside' $(CHECK_OUT)/faults/sram_pin_drc/no_pins.log
	@$(SRAM_PIN_DRC) --markers $(CHECK_OUT)/faults/sram_pin_drc/violations.txt \
	  > $(CHECK_OUT)/faults/sram_pin_drc/spine_marker.log 2>&1; status=$$?; cat $(CHECK_OUT)/faults/sram_pin_drc/spine_marker.log; \
	  if [ $$status -eq 0 ]; then echo "the SRAM pin DRC check passed a sign-off marker in the spine"; exit 1; fi; \
	  grep -q '^FAIL sram pin drc: [0-9]* sign-off M4.W.3 markers outside' $(CHECK_OUT)/faults/sram_pin_drc/spine_marker.log
