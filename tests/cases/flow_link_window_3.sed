# The stop rule's link window cut from 4 to 3 in a copy of rtl/obe_slice.sv:
# op_ready admits one operation too many, so the queue takes a third and the
# budget of 12 places is overrun.
s/^\(  localparam int LINK_WINDOW = \)4;/\13;/
# expect: operations queued in a queue of 2
# expect: push into a full ingress queue
# expect: above the budget of 12
