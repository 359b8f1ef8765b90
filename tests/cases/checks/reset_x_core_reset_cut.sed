# Ties the partition's core reset input buffer high, so that the core side never sees its reset.
s/\.A(rst_core_n)/.A(1'b1)/
