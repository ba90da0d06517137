# Registers keep their RTL names and encodings, so that the comparison of the final
# netlist with the RTL pairs them by name

# State machines keep their RTL encoding
# Yosys would recode the command, APB and issue state registers to one-hot, and the
# comparison of the final netlist with the RTL then finds no partner for them.
setattr -set fsm_encoding {"none"} w:*

# The polynomial evaluators' delay lines are unpacked arrays, which Yosys reads as
# memories. Its memory passes widen such a memory into one word of all its entries,
# named c0_delay[0][0..191], so no register of it keeps the RTL's name (c0_delay[4][21]),
# and in the reciprocal table c0's bit 21 is the inverse of bit 22, which left four of
# them without a partner in run top-13. Mapped here, before those passes, each entry
# is a register of its own name.
memory_collect grk_poly_eval*
memory_map grk_poly_eval*
