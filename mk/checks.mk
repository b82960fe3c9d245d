# Floorplan check on bad inputs

CHECKS_BUILD ?= $(CURDIR)/build/checks
checks_out = $(CHECKS_BUILD)/$(DESIGN_$(1))/$(REV)/$(STAGE)
BREAK_PIN ?= clk
# A target that no routed or placed partition comes within a point of
BAD_UTILIZATION_TARGET ?= 60

# Write a copy of the stage's database with one fault, named after the stage
# so that the check judges it as that stage
# $(1) level, $(2) fault
break_copy = $(call orfs,$(1)) run RUN_SCRIPT=$(SCRIPTS)/floorplan_break.tcl RUN_LOG_NAME_STEM=floorplan_break_$(2) \
  BREAK=$(2) BREAK_PIN=$(BREAK_PIN) BREAK_SOURCE=$(RESULTS_$(1))/$(STAGE).odb \
  BREAK_TARGET=$(call checks_out,$(1))/$(2)/$(STAGE).odb > $(call checks_out,$(1))/break_$(2).log 2>&1 \
  || { cat $(call checks_out,$(1))/break_$(2).log; exit 2; }

# Run the check on a bad input, and pass only when it fails on the expected
# check alone
# $(1) level, $(2) case, $(3) the check that must fail, $(4) database, $(5) settings
define check_expect
	@echo "== check-$(1)-bad: $(2)"
	@$(call orfs,$(1)) run RUN_SCRIPT=$(SCRIPTS)/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_bad_$(2) \
	  ODB=$(4) SLVT_SHARE_MAX=$(SLVT_SHARE_MAX) PENDING_FILE=$(CURDIR)/signoff/pending $(5) \
	  > $(call checks_out,$(1))/$(2).log 2>&1; \
	status=$$?; log=$(call checks_out,$(1))/$(2).log; \
	grep -E '^FAIL|^Floorplan check' $$log; \
	caught=yes; \
	test $$status -ne 0 || caught=no; \
	grep -qE '^FAIL $(3)[ :]' $$log || caught=no; \
	test $$(grep -c '^FAIL' $$log) -eq $$(grep -cE '^FAIL $(3)[ :]' $$log) || caught=no; \
	grep -qE '^Floorplan check: [0-9]+ failed$$' $$log || caught=no; \
	test $$caught = yes || { echo "check-$(1)-bad: $(2) not caught (exit $$status), log in $$log"; exit 1; }; \
	echo "check-$(1)-bad: $(2) caught"
endef

.PHONY: check-part-bad check-top-bad
check-part-bad check-top-bad: check-%-bad:
	@test -f $(RESULTS_$*)/$(STAGE).odb || { echo "check-$*-bad: no $(STAGE).odb of $(DESIGN_$*) $(REV)"; exit 2; }
	@rm -rf $(call checks_out,$*) && mkdir -p $(call checks_out,$*)
	@echo "== check-$*-bad: writing copies of $(DESIGN_$*) $(REV) $(STAGE)"
	@$(call break_copy,$*,flip_macro)
	@$(call break_copy,$*,move_macro)
	@$(call break_copy,$*,move_pin)
	@$(call break_copy,$*,raise_pin)
	$(if $(filter 5_route 6_final,$(STAGE)),@$(call break_copy,$*,raise_wire))
	$(if $(filter part,$*), \
	  $(call check_expect,$*,utilization,utilization,$(STAGE).odb,UTILIZATION_TARGET=$(BAD_UTILIZATION_TARGET) PENDING_FILE=/dev/null))
	$(if $(filter part,$*),$(if $(filter 5_1_grt 5_route 6_final,$(STAGE)),, \
	  $(call check_expect,$*,utilization_unlisted,utilization,$(STAGE).odb,PENDING_FILE=/dev/null)))
	$(call check_expect,$*,slvt_share,slvt_share,$(STAGE).odb,SLVT_SHARE_MAX=1)
	$(call check_expect,$*,routing_layer,routing_layer,$(STAGE).odb,MAX_ROUTING_LAYER=M5)
	$(call check_expect,$*,flip_macro,macro_facing,$(call checks_out,$*)/flip_macro/$(STAGE).odb)
	$(call check_expect,$*,move_macro,keepout,$(call checks_out,$*)/move_macro/$(STAGE).odb)
	$(call check_expect,$*,move_pin,pin_sides,$(call checks_out,$*)/move_pin/$(STAGE).odb)
	$(call check_expect,$*,raise_pin,pin_layers,$(call checks_out,$*)/raise_pin/$(STAGE).odb)
	$(if $(filter 5_route 6_final,$(STAGE)), \
	  $(call check_expect,$*,raise_wire,wire_layers,$(call checks_out,$*)/raise_wire/$(STAGE).odb))
	@echo "== check-$*-bad: missing database"
	@if $(call orfs,$*) run RUN_SCRIPT=$(SCRIPTS)/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_bad_missing \
	  ODB=$(call checks_out,$*)/missing/$(STAGE).odb SLVT_SHARE_MAX=$(SLVT_SHARE_MAX) PENDING_FILE=$(CURDIR)/signoff/pending \
	  > $(call checks_out,$*)/missing.log 2>&1 \
	  || grep -q '^Floorplan check: all passed' $(call checks_out,$*)/missing.log; then \
	  echo "check-$*-bad: missing database not caught, log in $(call checks_out,$*)/missing.log"; exit 1; fi
	@echo "check-$*-bad: missing database caught"
	@rm -f $(call checks_out,$*)/*/$(STAGE).odb
	@echo "check-$*-bad: every bad input failed"
