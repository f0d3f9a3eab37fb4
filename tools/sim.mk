# Testbench runs in Verilator, built as the sign-off builds it, and in Poppy

DESIGN_JSON ?= design.json
SIM_DIR := build/sim
SIM_PERIOD_NS ?= 1.25
SIM_THREADS ?= 4

# for example --two-state=random:3 --two-state-module lap, a random start as at gate level
SIM_POPPY_OPTIONS ?=

# design.json fields, read when used
sim_json = $(shell python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); print($(1))' $(DESIGN_JSON))
SIM_TOP = $(call sim_json,design["bench"]["top"])
SIM_RTL = $(call sim_json," ".join(design["files"]))
SIM_BENCH = $(call sim_json," ".join(design["bench"]["files"]))
SIM_INCLUDES = $(call sim_json," ".join(design["bench"].get("inc") or []))
SIM_MACROS = model/macros/fakeram_256x64.v model/macros/fakeregfile_128x64.v
SIM_MODEL = $(filter-out $(SIM_BENCH),model/lap_model.sv)
SIM_FILES = $(SIM_RTL) $(SIM_MACROS) $(SIM_MODEL) $(SIM_BENCH)
SIM_SOURCES = $(DESIGN_JSON) $(SIM_FILES) $(foreach folder,$(SIM_INCLUDES),$(wildcard $(folder)/*.sv*))

# Each line of runs.txt is one run's plusargs. A run passes when its last line,
# after Verilator's closing report, is BENCH PASS and no line reports an error.
SIM_CHECK = tail_line=$$(grep -v '^- ' $$log | tail -1); \
	if [ "$$tail_line" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|^ERROR\|error:' $$log; then \
	  verdict=pass; else verdict=FAIL; failed=$$((failed + 1)); fi

.PHONY: bench bench-verilator bench-poppy

bench: bench-verilator bench-poppy

$(SIM_DIR)/runs.txt: $(DESIGN_JSON)
	@mkdir -p $(SIM_DIR)
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $< > $@

$(SIM_DIR)/verilator/$(SIM_TOP): $(SIM_SOURCES)
	@mkdir -p $(SIM_DIR)/verilator
	verilator --binary --timing -Wno-fatal --top-module $(SIM_TOP) $(addprefix -I,$(SIM_INCLUDES)) \
	  -Mdir $(SIM_DIR)/verilator -o $(SIM_TOP) -j 8 $(SIM_FILES) > $(SIM_DIR)/verilator/build.log 2>&1 \
	  || { grep '%Error' $(SIM_DIR)/verilator/build.log | head -20; exit 1; }

bench-verilator: $(SIM_DIR)/verilator/$(SIM_TOP) $(SIM_DIR)/runs.txt
	@failed=0; total=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); log=$(SIM_DIR)/verilator/$$name.log; \
	  start=$$(date +%s.%N); \
	  $(SIM_DIR)/verilator/$(SIM_TOP) $$args +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1 < /dev/null; \
	  seconds=$$(echo "$$(date +%s.%N) $$start" | awk '{printf "%.2f", $$1 - $$2}'); \
	  total=$$(echo "$$total $$seconds" | awk '{printf "%.2f", $$1 + $$2}'); \
	  $(SIM_CHECK); \
	  printf 'verilator %-28s %-5s %6s s  %s\n' "$$name" $$verdict $$seconds "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	done < $(SIM_DIR)/runs.txt; \
	echo "verilator: $$failed failed, $$total s in all"; \
	[ $$failed -eq 0 ]

$(SIM_DIR)/poppy/files.f: $(SIM_SOURCES)
	@mkdir -p $(SIM_DIR)/poppy
	printf '%s\n' $(SIM_FILES) $(addprefix +incdir+,$(SIM_INCLUDES)) > $@

bench-poppy: $(SIM_DIR)/poppy/files.f $(SIM_DIR)/runs.txt
	@failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); log=$(SIM_DIR)/poppy/$$name.log; \
	  start=$$(date +%s.%N); \
	  poppy sim -f $(SIM_DIR)/poppy/files.f --top $(SIM_TOP) --threads $(SIM_THREADS) --seed 1 $(SIM_POPPY_OPTIONS) \
	    $$args +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1 < /dev/null || echo "poppy exit $$?" >> $$log; \
	  seconds=$$(echo "$$(date +%s.%N) $$start" | awk '{printf "%.2f", $$1 - $$2}'); \
	  $(SIM_CHECK); \
	  if grep -q '^poppy exit' $$log && [ $$verdict = pass ]; then verdict=FAIL; failed=$$((failed + 1)); fi; \
	  printf 'poppy     %-28s %-5s %6s s\n' "$$name" $$verdict $$seconds; \
	done < $(SIM_DIR)/runs.txt; \
	echo "poppy: $$failed failed"; \
	[ $$failed -eq 0 ]
