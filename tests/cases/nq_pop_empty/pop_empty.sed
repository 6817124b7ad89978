# Node queue pop taken from an empty queue

# Hold the empty guard of the pop at 1
s/= nq_pop & ~fill_q\[0\];/= nq_pop \& 1'b1;/
