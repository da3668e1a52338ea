# ==========================================================================
# handoff.mk  Hand-off views and the whole sign-off run
# ==========================================================================

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------
# Collected from the routed databases and slice views as they stand, so
# nothing is rebuilt here: make slice-abstract and top-final build them.
HANDOFF_FROM    ?= build
HANDOFF_DIR     ?= build/handoff
HANDOFF_JOBS    ?= 2

.PHONY: handoff handoff-readback

handoff:
	scripts/handoff.sh --from $(HANDOFF_FROM) --out $(HANDOFF_DIR) --jobs $(HANDOFF_JOBS)

# The read-back alone, on a folder that make handoff wrote
handoff-readback:
	scripts/handoff_readback.sh $(HANDOFF_DIR) --jobs $(HANDOFF_JOBS)

# ------------------------------------------------------------------
# Whole sign-off from a clean checkout
# ------------------------------------------------------------------
SIGNOFF_OUT     = build/release
# The slice's sign-off runs beside the top's build, and the flat run beside
# the top's sign-off; the own targets read the top's sign-off, so they come
# last. With NUM_CORES and TOP_CORES at 8 (their defaults), at most 12
# threads run at once.
SIGNOFF_SIDE_JOBS ?= 4

# Called through a variable, so that make -n prints the steps and runs
# none of them.
SIGNOFF_MAKE    = $(MAKE) --no-print-directory

# One step with its log, exit status and time. It runs only when the step
# named second has passed, so that a failed build is not started again by
# the steps after it.
define signoff_step
if [ -z "$(2)" ] || [ "$$(cat $(SIGNOFF_OUT)/$(2).rc)" = 0 ]; then \
  echo "signoff: $(1)"; start=$$(date +%s); \
  $(3) > $(SIGNOFF_OUT)/$(1).log 2>&1; echo $$? > $(SIGNOFF_OUT)/$(1).rc; \
  echo $$(( $$(date +%s) - start )) > $(SIGNOFF_OUT)/$(1).seconds; \
else \
  echo "not run, because $(2) failed" > $(SIGNOFF_OUT)/$(1).log; echo 1 > $(SIGNOFF_OUT)/$(1).rc; \
fi
endef

.PHONY: signoff

signoff:
	@rm -rf $(SIGNOFF_OUT); mkdir -p $(SIGNOFF_OUT)
	@git rev-parse HEAD > $(SIGNOFF_OUT)/commit; git status --porcelain > $(SIGNOFF_OUT)/changes
	@date +%s > $(SIGNOFF_OUT)/start

	@$(call signoff_step,slice_build,,$(SIGNOFF_MAKE) slice-final)
	@$(call signoff_step,slice_views,slice_build,$(SIGNOFF_MAKE) slice-abstract)
	@( $(call signoff_step,top_build,slice_views,$(SIGNOFF_MAKE) top-final) ) & \
	 ( $(call signoff_step,slice_signoff,slice_build,signoff run signoff/frw_slice.toml --record -j $(SIGNOFF_SIDE_JOBS)) ) & \
	 wait

	@( $(call signoff_step,top_signoff,top_build,signoff run signoff/frw_top.toml --record -j $(TOP_CORES)) ) & \
	 ( $(call signoff_step,flat,top_build,$(SIGNOFF_MAKE) flat) ) & \
	 wait
	@$(call signoff_step,targets,top_build,$(SIGNOFF_MAKE) targets)

	@date +%s > $(SIGNOFF_OUT)/end
	@$(PYTHON) scripts/signoff_verdicts.py $(SIGNOFF_OUT)
