# Proofs of the own miters with the equivalence checker

# A miter is proved equal to its quiet copy, a module with the same name and
# ports whose outputs are held low. The checker refuses a path through a link
# and inputs in its own folder, so WORK must be a real path and the inputs go
# one folder below. It exits 1 on a difference and writes the inputs that show
# it to WORK/difference.vcd. Any other status, such as no answer, fails both
# calls.
# $(call prove_miter,TOP,SOURCES,INCLUDE_DIR,QUIET,WORK) passes on equality
# $(call refute_miter,TOP,SOURCES,INCLUDE_DIR,QUIET,WORK) passes on a difference
define run_miter
	rm -rf $(5) && mkdir -p $(5)/in
	$(SYNTH_TOOL) ref --top $(1) -I $(3) -o $(5)/in/ref.v --findings $(5)/in/findings.txt $(2) \
	  > $(5)/ref.log 2>&1 || { tail -20 $(5)/ref.log; exit 1; }
	cp $(4) $(5)/in/quiet.v
	sed -e 's|@TOP@|$(1)|' -e 's|@THREADS@|$(NUM_CORES)|' tools/miter.yaml.in > $(5)/job.yaml
	cd $(5) && { $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1; echo $$? > status; }
	grep -E 'Found difference|Verdict' $(5)/equiv.log || tail -5 $(5)/equiv.log
endef

define prove_miter
	$(call run_miter,$(1),$(2),$(3),$(4),$(5))
	test "$$(cat $(5)/status)" -eq 0
endef

define refute_miter
	$(call run_miter,$(1),$(2),$(3),$(4),$(5))
	test "$$(cat $(5)/status)" -eq 1
endef
