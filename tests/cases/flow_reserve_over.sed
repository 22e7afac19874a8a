# The reservation test of a copy of rtl/obe_trigger_fifo.sv lets an eleventh
# record be reserved, so a record is written into a full FIFO.
s/^\(  assign reserve_ok = reserved \)< \(FILL_W'(DEPTH);\)/\1<= \2/
# expect: records reserved in a trigger FIFO of 10
# expect: record written into a full trigger FIFO
