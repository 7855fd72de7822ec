# Proofs behind the verdicts on the mutant survivors that bench_02 names as
# equivalent. Each mutant is a patch on a copy of the current source, after a
# patch that takes the module's own assertions out, as the mutant check reads
# the source without them; a patch that no longer applies fails the target.
#
# Draw 97 (fme_harvester_ship): a miter of the stage with and without the
# mutant, proved by PDR. The equivalence checker gave no answer on this
# comparison after 260 s, since it must mask miss_index by miss_valid, so the
# open model checker stands in for it. The case compares miss_index in every
# cycle and must fail.
# Draw 105 (fme_phase_ctrl): the equivalence checker on the controller of the
# patched source (tools/mutant_equiv.mk). The case is release 1.0's
# controller, where the mutant must differ.
# Draw 28 (fme_harvester), a survivor of release 1.4's draw, which 1.5 shares
# (1.6's draw holds no mutant of that term): the mutant's lookup_valid is
# never 1 during a BIST run or the zeroing, proved by PDR on the harvester of
# slice 1 with the phase controller, the BIST controller and the slice's banks
# of 1.4's source, whatever the release.
# The original's term then equals the mutant's in every state that the core
# reaches, so both cores run alike. The equivalence checker, given the same
# units with the original and the mutant harvester, gave no answer after
# 861 s, so the open model checker stands in for it. The case takes bist_active out of harvest_valid, so that a
# candidate can meet a BIST run, and must fail on the property.
MUTANT_DIR = build/mutants
MUTANT28_DIR = build/mutant28
MUTANT_CHECKER = sby

.PHONY: mutant-proofs mutant-proofs-case mutant-97 mutant-97-case mutant-28 mutant-28-case

mutant-proofs: mutant-97 mutant-105 mutant-28
	@echo "mutant proofs: draws 97, 105 and 28 proved equivalent"

mutant-proofs-case: mutant-97-case mutant-105-case mutant-28-case
	@echo "mutant proofs: every case failed as it should"

# $(1) folder, $(2) source file, $(3) module, $(4) draw: the copy without its
# assertions as good.sv and the mutant as mutant.sv
define mutant_copy
	rm -rf $(1) && mkdir -p $(1)/src
	cp $(2) $(1)/src/$(notdir $(2))
	patch -d $(1)/src -p1 --no-backup-if-mismatch < tests/mutants/draw$(4)_base.patch
	cp $(1)/src/$(notdir $(2)) $(1)/good.sv
	patch -d $(1)/src -p1 --no-backup-if-mismatch < tests/mutants/draw$(4).patch
	mv $(1)/src/$(notdir $(2)) $(1)/mutant.sv
	! cmp -s $(1)/good.sv $(1)/mutant.sv
endef

# $(1) folder, $(2) sed script for the miter or empty
define mutant_97
	$(call mutant_copy,$(1),rtl/fme_harvester_ship.sv,fme_harvester_ship,97)
	cp rtl/fme_pkg.sv tests/mutants/ship_miter.sby $(1)/
	cp $(1)/good.sv $(1)/ship.sv
	sed -E 's/^module fme_harvester_ship$$/module fme_harvester_ship_mutant/' $(1)/mutant.sv > $(1)/ship_mutant.sv
	test "$$(grep -c '^module fme_harvester_ship_mutant$$' $(1)/ship_mutant.sv)" -eq 1
	$(if $(2),sed -f $(2) tests/mutants/ship_miter.sv > $(1)/ship_miter.sv && \
		! cmp -s tests/mutants/ship_miter.sv $(1)/ship_miter.sv,cp tests/mutants/ship_miter.sv $(1)/)
	cd $(1) && { $(MUTANT_CHECKER) -f ship_miter.sby > checker.log 2>&1; echo $$? > status; }
	tail -3 $(1)/checker.log
endef

mutant-97:
	$(call mutant_97,$(MUTANT_DIR)/97/proof,)
	test "$$(cat $(MUTANT_DIR)/97/proof/status)" -eq 0
	test "$$(cut -d' ' -f1 $(MUTANT_DIR)/97/proof/ship_miter/status)" = PASS

mutant-97-case:
	$(call mutant_97,$(MUTANT_DIR)/97/case,tests/mutants/ship_miter_unmasked.sed)
	test "$$(cat $(MUTANT_DIR)/97/case/status)" -ne 0
	test "$$(cut -d' ' -f1 $(MUTANT_DIR)/97/case/ship_miter/status)" = FAIL
	grep -q 'failed assertion' $(MUTANT_DIR)/97/case/checker.log

MUTANT28_SOURCE = $(R14_SOURCE)/rtl
MUTANT28_UNITS = fme_pkg.sv fme_sync.sv fme_phase_ctrl.sv fme_mbist_ctrl.sv fme_bitmap_bank.sv fme_harvester_ship.sv

# $(1) folder, $(2) patch on the mutant for the case or empty
define mutant_28
	$(call mutant_copy,$(1),$(MUTANT28_SOURCE)/fme_harvester.sv,fme_harvester,28)
	cp $(addprefix $(MUTANT28_SOURCE)/,$(MUTANT28_UNITS)) $(1)/
	patch -d $(1) -p1 --no-backup-if-mismatch < tests/mutants/draw28_env.patch
	cp $(1)/mutant.sv $(1)/fme_harvester.sv
	$(if $(2),patch -d $(1) -p1 --no-backup-if-mismatch < $(2) && ! cmp -s $(1)/mutant.sv $(1)/fme_harvester.sv)
	cp tests/mutants/draw28_core.sv tests/mutants/draw28_core.sby tests/mutants/draw28_sram.sv $(1)/
	cd $(1) && { $(MUTANT_CHECKER) -f draw28_core.sby > checker.log 2>&1; echo $$? > status; }
	grep -h 'failed assertion\|returned\|DONE' $(1)/checker.log | sed 's/^SBY *[0-9:]* //'
endef

mutant-28: $(R14_DESIGN_JSON)
	$(call mutant_28,$(MUTANT28_DIR)/proof,)
	test "$$(cat $(MUTANT28_DIR)/proof/status)" -eq 0
	test "$$(cut -d' ' -f1 $(MUTANT28_DIR)/proof/draw28_core/status)" = PASS

mutant-28-case: $(R14_DESIGN_JSON)
	$(call mutant_28,$(MUTANT28_DIR)/case,tests/mutants/draw28_case.patch)
	test "$$(cat $(MUTANT28_DIR)/case/status)" -ne 0
	test "$$(cut -d' ' -f1 $(MUTANT28_DIR)/case/draw28_core/status)" = FAIL
	grep -q 'failed assertion harvest_core.no_lookup_in_bist ' $(MUTANT28_DIR)/case/checker.log
