# Bad case of make check-done-copy: the read data loads on the front's copy of
# the done flag itself, beside acknowledge_q, so 33 reg_clk flip-flops take it.
s/^    if (request_q \&\& !acknowledge_q) begin$/    if (complete) begin/
