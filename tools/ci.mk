# TOOLS THAT CI NEEDS
# Synthesis, layout and equivalence must be on PATH before make ci starts.
TEAM_TOOLS := gatesyn laypnr eqcheck

.PHONY: check-tools
check-tools:
	@missing=0; for tool in $(TEAM_TOOLS); do \
	  command -v $$tool > /dev/null || { echo "ci: $$tool is not on PATH"; missing=1; }; \
	done; test $$missing -eq 0
