# Hand-off views of both levels from their final databases, built and never committed

HANDOFF_OUT ?= build/handoff
HANDOFF_THREADS ?= 2
handoff_slice_results = build/rsq_slice/results/asap7/rsq_slice/base
handoff_top_results = build/rsq_top/results/asap7/rsq_top/base
handoff_views = build/rsq_slice/views
handoff_rules = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

.PHONY: handoff $(addprefix handoff-,rsq_slice rsq_top)

# The flow's stages are not made from here, so a missing database stops the
# step instead of starting a rebuild. A level that fails does not stop the
# other, and the target fails at the end.
handoff:
	status=0; \
	$(MAKE) --no-print-directory handoff-rsq_slice || status=1; \
	$(MAKE) --no-print-directory handoff-rsq_top || status=1; \
	exit $$status

handoff-rsq_slice:
	scripts/handoff rsq_slice --results $(handoff_slice_results) --views $(handoff_views) \
	  --config signoff/rsq_slice.toml --rules $(handoff_rules) --threads $(HANDOFF_THREADS) \
	  --out $(HANDOFF_OUT)/rsq_slice --logs $(HANDOFF_OUT)/logs

handoff-rsq_top:
	scripts/handoff rsq_top --results $(handoff_top_results) --views $(handoff_views) \
	  --config signoff/rsq_top.toml --rules $(handoff_rules) --threads $(HANDOFF_THREADS) \
	  --out $(HANDOFF_OUT)/rsq_top --logs $(HANDOFF_OUT)/logs
