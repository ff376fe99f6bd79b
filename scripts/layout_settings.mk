include $(SETTINGS_CONFIG)

# One NAME=VALUE line for each name of SETTINGS_NAMES that the configuration defines, with
# the value as the flow sees it. Names that make leaves undefined are not printed.
.PHONY: layout-settings
layout-settings:
	@$(foreach name,$(SETTINGS_NAMES),$(if $(filter undefined,$(origin $(name))),,$(info $(name)=$($(name)))))
