# Power tables from sign-off's power runs, on their own and against the 1.3 and 1.2 rebuilds

PYTHON ?= python3
POWER_TABLE = $(PYTHON) scripts/power_table.py
POWER_LABEL = 1.4.3
POWER_13 = build/release_1_3/build
POWER_12 = build/release_1_2/build

POWER_WORKLOAD = build/signoff/ttp/power/instances.tsv --report build/signoff/ttp/report.json \
  --def build/flow/final.def --label $(POWER_LABEL)
POWER_OPERATING = build/signoff/operating/power/instances.tsv --report build/signoff/operating/report.json \
  --def build/flow/final.def --label $(POWER_LABEL)

.PHONY: power-table power-compare power-compare-1.2 operating-table operating-compare operating-compare-1.2

# Sign-off workload
power-table:
	$(POWER_TABLE) $(POWER_WORKLOAD) --out build/checks/power

power-compare:
	$(POWER_TABLE) $(POWER_WORKLOAD) \
	  --compare $(POWER_13)/signoff/power/power/instances.tsv --compare-report $(POWER_13)/signoff/power/report.json \
	  --compare-def $(POWER_13)/flow/final.def --compare-label 1.3 --out build/checks/power/compare

power-compare-1.2:
	$(POWER_TABLE) $(POWER_WORKLOAD) \
	  --compare $(POWER_12)/signoff/power/power/instances.tsv --compare-report $(POWER_12)/signoff/power/report.json \
	  --compare-def $(POWER_12)/flow/final.def --compare-label 1.2 --out build/checks/power/compare_1_2

# Operating window
operating-table:
	$(POWER_TABLE) $(POWER_OPERATING) --out build/checks/power/operating

operating-compare:
	$(POWER_TABLE) $(POWER_OPERATING) \
	  --compare $(POWER_13)/signoff/operating/power/instances.tsv --compare-report $(POWER_13)/signoff/operating/report.json \
	  --compare-def $(POWER_13)/flow/final.def --compare-label 1.3 --out build/checks/power/operating_compare

operating-compare-1.2:
	$(POWER_TABLE) $(POWER_OPERATING) \
	  --compare $(POWER_12)/signoff/operating/power/instances.tsv --compare-report $(POWER_12)/signoff/operating/report.json \
	  --compare-def $(POWER_12)/flow/final.def --compare-label 1.2 --out build/checks/power/operating_compare_1_2
