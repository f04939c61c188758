# BIST status capture

.PHONY: bist-status bist-status-bad

# Every bank word that Capture-DR loads must be a state that the bank held in
# the 6 TCK before the capture
bist-status:
	tools/bist_status.sh

# The check must fail with the status bits crossing one by one, as before the
# handshake, and every seed must still report
bist-status-bad:
	@if tools/bist_status.sh --patch tests/cases/bist_status_bit_by_bit --out build/bist_status_bad; then \
	  echo "bist-status-bad: the check passed the old synchronizer"; exit 1; \
	elif grep -qx "passed [0-9]* failed [1-9][0-9]* silent 0" build/bist_status_bad/counts.txt 2>/dev/null; then \
	  echo "bist-status-bad: the check failed as it should"; \
	else echo "bist-status-bad: runs ended without a result"; exit 1; fi
