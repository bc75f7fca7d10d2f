# Registers that the bit-slice stage places by name. Lanes that share a node
# slot hold equal operands, and merging them would leave lanes without their
# own register, so the cells are kept. The kept wires stay in the netlist and
# name each register even where its flip-flop is named after a port.
foreach register {operand_q weight_q product_q accumulator_q h_q p_q s_q} {
    setattr -set keep 1 w:$register
    setattr -set keep 1 w:$register %ci1 t:\$*dff* %i
    setattr -set keep 1 c:\$driver\$$register t:\$*dff* %i
}
