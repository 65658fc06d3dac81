# The builders' beat arrays come from the reader as memories whose eight words are all
# written in one cycle, and memory sharing folded them into two wide rows. Their flops
# were then named by row and bit, so netlist beat_lanes[1][10] held RTL beat_lanes[4][10],
# and sign-off's RTL comparison paired it with the RTL register of the same name. The
# arrays become flops word by word before that can happen.
memory_collect
memory_map
