# Metal-only edit for the ID trial, with names as in the final netlist.
# gate NAME KIND PIN=NET ...  takes an unused spare of KIND (INV, BUF, NAND2, NOR2, AOI22, OAI22, XOR2, SDFH); a net that is not in the design is created
# move INST/PIN NET  reconnects an input pin of an existing cell

# read data bit 0
# The ID select enters bit 0 at one input of an OR3, so that input takes the
# net of its neighbour and no spare is needed.
move _129819_/B _060638_

# read data bit 1
# Bit 1 of the read value is low whenever the ID address is selected, so an
# XOR with the ID select gives the OR in one spare.
gate id_read_bit1 XOR2 A=_070009_ B=_060633_ Y=id_trial_read_bit1
move _137797_/A2 id_trial_read_bit1
move _137797_/A3 id_trial_read_bit1
