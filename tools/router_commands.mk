# Fault copies of the router command check
# The fault puts the router's own skew bound back into a copy of the tree
# stage, so it stands with the tools.
.PHONY: router-commands-fault

ROUTER_COMMANDS_DIR ?= build/router_commands

router-commands-fault:
	@rm -rf $(ROUTER_COMMANDS_DIR) && mkdir -p $(ROUTER_COMMANDS_DIR)
	sed '0,/{\*}\[clock_tree_skew_bound $$register_skew\]/s//-max_skew $$register_skew/' flow/cts.tcl \
		> $(ROUTER_COMMANDS_DIR)/cts.tcl
	@grep -q -- '-max_skew $$register_skew' $(ROUTER_COMMANDS_DIR)/cts.tcl || { echo "fault copy unchanged"; exit 1; }
	@echo "== fault: the router's own skew bound in a copy of the tree stage"
	@if $(PYTHON) scripts/check_router_commands.py --extra $(ROUTER_COMMANDS_DIR)/cts.tcl \
		> $(ROUTER_COMMANDS_DIR)/option.log 2>&1; then \
		echo "router-commands-fault: the check passed a copy with -max_skew"; exit 1; fi
	@grep -E 'cts.tcl:[0-9]+: clock_tree_synthesis -max_skew is not an option' $(ROUTER_COMMANDS_DIR)/option.log
	@grep -q 'FAIL, 1 commands or options outside OpenROAD' $(ROUTER_COMMANDS_DIR)/option.log \
		|| { tail -n 5 $(ROUTER_COMMANDS_DIR)/option.log; exit 1; }
	@echo "== fault: no timer to ask"
	@if $(PYTHON) scripts/check_router_commands.py --openroad $(ROUTER_COMMANDS_DIR)/no_openroad \
		> $(ROUTER_COMMANDS_DIR)/no_openroad.log 2>&1; then \
		echo "router-commands-fault: the check passed without OpenROAD"; exit 1; fi
	@grep 'OpenROAD could not be run' $(ROUTER_COMMANDS_DIR)/no_openroad.log
	@echo "router-commands-fault: both fault copies failed the check, as they must"
