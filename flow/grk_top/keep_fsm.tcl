# State machines keep their RTL encoding
# Yosys would recode the command, APB and issue state registers to one-hot, and the
# comparison of the final netlist with the RTL then finds no partner for them.
setattr -set fsm_encoding {"none"} w:*
