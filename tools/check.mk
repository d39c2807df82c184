# Presence of the team's tools

.PHONY: tools-check

tools-check:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	  command -v $$tool >/dev/null || { echo "tools: $$tool is not installed"; exit 1; }; \
	done
	@echo "tools: gatesyn, laypnr, poppy and eqcheck found"
