# Power estimate

# Estimate the power of a placed, tree or routed database on the workload
POWER_DB ?= $(PNR_DIR)/4_cts.odb
POWER_DIR ?= build/power/$(basename $(notdir $(POWER_DB)))

.PHONY: power-estimate power-tables
power-estimate:
	POWER_DB=$(POWER_DB) scripts/power_estimate.sh $(POWER_DB) $(POWER_DIR)

# Tables of sign-off's power by cell class and unit
power-tables:
	python3 scripts/power_tables.py build/signoff/full/power/instances.tsv
