# Scan shift and sample bus checks on flow netlists

SCAN_STAGE ?= 6_final
SCAN_BUILD ?= $(CURDIR)/build/scan
SCAN_THREADS ?= 4
SCAN_BREAK_CHAIN ?= 3
SAMPLE_BREAK_BIT ?= 77
scan_env = SCAN_BUILD=$(SCAN_BUILD) SCAN_THREADS=$(SCAN_THREADS)

# The routed netlist comes from the flow, and an earlier stage's is written
# from its database. Neither is a prerequisite, so that these checks never
# start a flow step.
scan_netlist = $(if $(filter 6_final,$(SCAN_STAGE)),$(RESULTS_$(1))/6_final.v,$(SCAN_BUILD)/netlists/$(DESIGN_$(1))_$(REV)_$(SCAN_STAGE).v)
SCAN_NETLIST_part = $(call scan_netlist,part)
SCAN_NETLIST_top = $(call scan_netlist,top)
scan_write = $(if $(filter 6_final,$(SCAN_STAGE)),, \
  mkdir -p $(SCAN_BUILD)/netlists && \
  NETLIST_DB=$(RESULTS_$(1))/$(SCAN_STAGE).odb NETLIST_OUT=$(SCAN_NETLIST_$(1)) \
  openroad -no_init -no_splash -threads 2 -exit $(CURDIR)/scripts/write_netlist.tcl \
  > $(SCAN_NETLIST_$(1)).log 2>&1 || { cat $(SCAN_NETLIST_$(1)).log; exit 2; })

.PHONY: scan-part scan-top scan-broken scan-bypass scan-en-pulse sample-stages sample-stages-top

scan-part:
	$(call scan_write,part)
	$(scan_env) scripts/scan_shift.sh foe_part $(SCAN_NETLIST_part)

scan-top:
	$(call scan_write,part)
	$(call scan_write,top)
	$(scan_env) scripts/scan_shift.sh foe_top $(SCAN_NETLIST_top) $(SCAN_NETLIST_part)

# Passes only when the check fails on a copy with one SI pin tied low
scan-broken:
	$(call scan_write,part)
	$(scan_env) scripts/scan_shift.sh --break $(SCAN_BREAK_CHAIN) foe_part $(SCAN_NETLIST_part)

# Passes only when the check fails on a copy with one flop dropped from a chain
scan-bypass:
	$(call scan_write,part)
	$(scan_env) scripts/scan_shift.sh --bypass $(SCAN_BREAK_CHAIN) foe_part $(SCAN_NETLIST_part)

# Passes only when the partition's shift run, built by scan-part, fails the
# scan_en hold check on a one-cycle pulse
scan-en-pulse:
	@test -x $(SCAN_BUILD)/foe_part/obj/Vscan_shift_tb || { echo "scan-en-pulse: run make scan-part first"; exit 2; }
	@cd $(SCAN_BUILD)/foe_part && ./obj/Vscan_shift_tb +scan_en_pulse > scan_en_pulse.log 2>&1; \
	if grep -q "^SCAN FAIL: scan_en changed after 1 stable cycles" scan_en_pulse.log; then \
	  echo "scan-en-pulse: the one-cycle pulse fails the hold check as it must"; \
	else echo "scan-en-pulse: the pulse was not caught, see $(SCAN_BUILD)/foe_part/scan_en_pulse.log"; exit 1; fi

# The bus check, then two copies cut short that it must fail
sample-stages:
	$(call scan_write,part)
	$(scan_env) scripts/sample_stages.sh foe_part $(SCAN_NETLIST_part)
	$(scan_env) scripts/sample_stages.sh --skip $(SAMPLE_BREAK_BIT) foe_part $(SCAN_NETLIST_part)
	$(scan_env) scripts/sample_stages.sh --wire $(SAMPLE_BREAK_BIT) foe_part $(SCAN_NETLIST_part)

sample-stages-top:
	$(call scan_write,part)
	$(call scan_write,top)
	$(scan_env) scripts/sample_stages.sh foe_top $(SCAN_NETLIST_top) $(SCAN_NETLIST_part)
