# Setup path survey of a routed run

PATH_SURVEY_DIR ?= $(BUILD)/path-survey
ROUTED ?= $(BUILD)/pnr/seed$(SEED)/routed.json
REPORT ?= $(dir $(ROUTED))report.json
CLOCK  ?= $$glbnet$$clk_dp
MARGIN ?= 0

.PHONY: path-survey path-survey-selftest

# List every endpoint of one clock below the margin, grouped by unit.
path-survey:
	@mkdir -p $(PATH_SURVEY_DIR)
	set -o pipefail; python3 tools/path_survey.py --routed $(ROUTED) --report $(REPORT) --clock '$(CLOCK)' \
	    --margin $(MARGIN) $(if $(wildcard $(dir $(ROUTED))pnr.log),--log $(dir $(ROUTED))pnr.log) \
	    | tee $(PATH_SURVEY_DIR)/survey.log

path-survey-selftest:
	bash tests/cases/path_survey/run.sh $(PATH_SURVEY_DIR)/selftest
