# BIST status capture

.PHONY: bist-status bist-status-bad

# Every bank word that Capture-DR loads must be a state that the bank held in
# the 6 TCK before the capture, and the copy must be steady when it is loaded
bist-status:
	tools/bist_status.sh

# The check must fail with the status bits crossing one by one, as before the
# handshake, and with a copy taken at every clk edge, and every seed must
# still report
BIST_STATUS_CASES := bist_status_bit_by_bit bist_status_copy_every_clk

bist-status-bad:
	@for case in $(BIST_STATUS_CASES); do \
	  if tools/bist_status.sh --patch tests/cases/$$case --out build/$${case}; then \
	    echo "bist-status-bad: the check passed $$case"; exit 1; \
	  elif grep -qx "passed [0-9]* failed [1-9][0-9]* silent 0" build/$${case}/counts.txt 2>/dev/null; then \
	    echo "bist-status-bad: the check failed on $$case as it should"; \
	  else echo "bist-status-bad: runs on $$case ended without a result"; exit 1; fi; \
	done
