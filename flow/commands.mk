# Router scripts held to OpenROAD's own commands and options
.PHONY: router-commands

router-commands:
	$(PYTHON) scripts/check_router_commands.py
