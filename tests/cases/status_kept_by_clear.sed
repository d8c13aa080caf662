# Release 1.6's counters with a status bit that a clear no longer clears
/overflow status/,/assign overflow_status/ s/end else if (clear_now\[sector\]) begin/end else if (1'b0) begin/
