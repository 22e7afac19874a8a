# The clear of CLAMPED wins over a clamp in the same cycle, the reverse of the
# interface's rule, in a copy of the second revision's obe_slice_cfg.sv.
# expect: CLAMPED 0 after a clamp in the clear's cycle, 1 expected
s/end else if (clamp) begin/end else if (clamp \&\& !clamped_clear) begin/
