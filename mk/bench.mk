# TESTBENCH
BENCH := $(BUILD)/bench
BENCH_RTL = $(wildcard $(shell jq -r '.files[]' designs/staysail_top.json))
BENCH_TB = $(shell jq -r '.bench.files[]' designs/staysail_top.json)
BENCH_JOBS ?= 4

.PHONY: bench bench-part bench-local
bench:
	signoff run signoff/staysail_top.toml -D part_views=$(TOP_PARTITION_VIEWS) --only lock,design,bench

bench-part:
	signoff run signoff/staysail_part.toml --only lock,design,bench

# Sign-off brings its own models of the kit cells in the RTL, so local runs use these small behavioural ones.
$(BENCH)/kit_cells.v:
	mkdir -p $(BENCH)
	printf '%s\n' \
	  'module ICGx1_ASAP7_75t_L (output logic GCLK, input logic ENA, input logic SE, input logic CLK);' \
	  '  logic open_latch;' \
	  '  always_latch if (!CLK) open_latch = ENA | SE;' \
	  '  assign GCLK = CLK & open_latch;' \
	  'endmodule' \
	  'module AND2x2_ASAP7_75t_L (output logic Y, input logic A, input logic B);' \
	  '  assign Y = A & B;' \
	  'endmodule' \
	  'module OR2x2_ASAP7_75t_L (output logic Y, input logic A, input logic B);' \
	  '  assign Y = A | B;' \
	  'endmodule' > $@

$(BENCH)/obj/staysail_tb: $(BENCH)/kit_cells.v $(BENCH_RTL) $(BENCH_TB) designs/staysail_top.json
	verilator --binary --timing -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style --top-module staysail_tb \
	  -Mdir $(BENCH)/obj -o staysail_tb $(BENCH_RTL) $(BENCH)/kit_cells.v $(BENCH_TB) > $(BENCH)/build.log 2>&1 \
	  || { tail -40 $(BENCH)/build.log; exit 1; }

bench-local: $(BENCH)/obj/staysail_tb
	@jq -r '.bench.plusargs[]' designs/staysail_top.json > $(BENCH)/runs.txt; \
	failed=0; \
	while read -r args; do \
	  name=$$(echo $$args | tr -d '+' | tr ' ' ','); \
	  $(BENCH)/obj/staysail_tb $$args +period_ns=1.0 > $(BENCH)/$$name.log 2>&1; \
	  verdict=$$(grep -v '^- ' $(BENCH)/$$name.log | tail -n 1); \
	  echo "$$name: $$verdict"; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	done < $(BENCH)/runs.txt; \
	test $$failed -eq 0
