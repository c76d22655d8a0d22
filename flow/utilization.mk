# utilization of the synthesized netlist and the routed DEF
# the files are no prerequisites, so a revision that is not built yet fails here instead of starting the flow
.PHONY: utilization
utilization:
	python3 scripts/utilization.py build/$(BUILD_NAME) --top $(TOP)
