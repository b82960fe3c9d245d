# Revision outline comparison

LEVEL ?= part
REVISIONS_BUILD ?= $(CURDIR)/build/revisions
revision_odb = $(BUILD)/results/asap7/$(DESIGN_$(LEVEL))/$(1)/$(STAGE).odb
revisions_out = $(REVISIONS_BUILD)/$(DESIGN_$(LEVEL))/$(STAGE)
revisions_openroad = timeout 600 openroad -no_init -no_splash -threads 2 -exit $(SCRIPTS)/compare_revisions.tcl
revisions_level = test -n "$(DESIGN_$(LEVEL))" || { echo "LEVEL must be part or top, not $(LEVEL)"; exit 2; }

# The databases are not prerequisites, so that a comparison never starts a
# flow step. The script fails on a database that is missing.
.PHONY: compare-revisions compare-revisions-bad
compare-revisions:
	@$(revisions_level)
	@mkdir -p $(revisions_out)
	@echo "== compare-revisions: $(DESIGN_$(LEVEL)) $(STAGE)"
	@{ BASE_ODB=$(call revision_odb,base) FINAL_ODB=$(call revision_odb,final) \
	  DIGEST_DIR=$(revisions_out)/digests $(revisions_openroad) 2>&1; echo $$? > $(revisions_out)/compare.status; } \
	  | tee $(revisions_out)/compare.log
	@exit $$(cat $(revisions_out)/compare.status)

# Compare the final database with a copy of it, and pass only when the check
# fails for the expected reason.
# $(1) case, $(2) copy, $(3) exit code, $(4) last line, $(5) the one
# difference's category, or none
define revisions_expect
	@echo "== compare-revisions-bad: $(1)"
	@BASE_ODB=$(call revision_odb,final) FINAL_ODB=$(2) $(revisions_openroad) > $(revisions_out)/$(1).log 2>&1; \
	status=$$?; cat $(revisions_out)/$(1).log; \
	caught=yes; \
	test $$status -eq $(3) || caught=no; \
	test "$$(tail -n 1 $(revisions_out)/$(1).log)" = "$(4)" || caught=no; \
	test $$(grep -c '^DIFF' $(revisions_out)/$(1).log) -eq $(if $(5),1,0) || caught=no; \
	$(if $(5),grep -q '^DIFF $(5) ' $(revisions_out)/$(1).log || caught=no;) \
	test $$caught = yes || { echo "compare-revisions-bad: $(1) not caught (exit $$status)"; exit 1; }; \
	echo "compare-revisions-bad: $(1) caught"
endef

# Write the copies with one pin, one macro and one power shape moved by a site
revisions_move = MOVE_OBJECT=$(1) FINAL_ODB=$(call revision_odb,final) MOVED_ODB=$(revisions_out)/moved_$(1).odb \
  $(revisions_openroad)

compare-revisions-bad:
	@$(revisions_level)
	@mkdir -p $(revisions_out)
	@rm -f $(revisions_out)/missing.odb
	$(call revisions_move,pin)
	$(call revisions_move,macro)
	$(call revisions_move,strap)
	$(call revisions_expect,moved_pin,$(revisions_out)/moved_pin.odb,1,compare revisions: FAIL (1 differences),pins)
	$(call revisions_expect,moved_macro,$(revisions_out)/moved_macro.odb,1,compare revisions: FAIL (1 differences),macros)
	$(call revisions_expect,moved_strap,$(revisions_out)/moved_strap.odb,1,compare revisions: FAIL (1 differences),power)
	$(call revisions_expect,missing,$(revisions_out)/missing.odb,2,compare revisions: FAIL (could not compare),)
	@rm -f $(addprefix $(revisions_out)/moved_,pin.odb macro.odb strap.odb)
	@echo "compare-revisions-bad: every bad input failed"
