# request_valid resets to 1, so a request is seen in the first cycle after the chip reset.
s/^      request_valid <= 1'b0;$/      request_valid <= 1'b1;/
