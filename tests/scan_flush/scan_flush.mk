# Scan shift simulation of both levels

SCAN_FLUSH_BUILD := build/scan_flush
SCAN_FLUSH_PART_ODB ?= build/flow/pdaf_part/6_final.odb
SCAN_FLUSH_TOP_ODB ?= build/flow/pdaf_top/6_final.odb
SCAN_FLUSH_THREADS ?= 4
SCAN_FLUSH := python3 tests/scan_flush/scan_flush.py --threads $(SCAN_FLUSH_THREADS) --part-odb $(SCAN_FLUSH_PART_ODB)

# The break case ties SE of a flop of chain 1 low, which only the simulation
# can see, cuts SI of a flop of chain 2, which the trace must see, and stops
# the clock of a flop of chain 3, whose held state must show up as unknown
# bits. Those three chains must fail and chain 0 must pass.
scan_flush_expect_break = \
  test $$status -eq 1 \
  && grep -q '^chain  0 PASS' $(1)/report.txt \
  && grep -q '^chain  1 FAIL .* bits wrong' $(1)/report.txt \
  && grep -q '^chain  2 FAIL .* is open' $(1)/report.txt \
  && grep -q '^chain  3 FAIL .* unknown bits' $(1)/report.txt \
  && echo "scan_flush: the break case failed as expected" \
  || { echo "scan_flush: FAIL, the break case did not fail as expected (exit $$status)"; exit 1; }

.PHONY: scan-flush scan-flush-part scan-flush-top
.PHONY: scan-flush-part-shift scan-flush-part-break scan-flush-top-shift scan-flush-top-break

scan-flush: scan-flush-part scan-flush-top

scan-flush-part: scan-flush-part-shift scan-flush-part-break

scan-flush-top: scan-flush-top-shift scan-flush-top-break

scan-flush-part-shift:
	$(SCAN_FLUSH) --level part --out $(SCAN_FLUSH_BUILD)/part

scan-flush-part-break:
	$(SCAN_FLUSH) --level part --out $(SCAN_FLUSH_BUILD)/part_break --break-chains; \
	status=$$?; $(call scan_flush_expect_break,$(SCAN_FLUSH_BUILD)/part_break)

scan-flush-top-shift:
	$(SCAN_FLUSH) --level top --top-odb $(SCAN_FLUSH_TOP_ODB) --out $(SCAN_FLUSH_BUILD)/top

scan-flush-top-break:
	$(SCAN_FLUSH) --level top --top-odb $(SCAN_FLUSH_TOP_ODB) --out $(SCAN_FLUSH_BUILD)/top_break --break-chains; \
	status=$$?; $(call scan_flush_expect_break,$(SCAN_FLUSH_BUILD)/top_break)
