# Spare cells that release 1.5 takes, one a line: instance, then the function it serves
spare_c30_r09_nand_0  two of the store's three terms, inverted
spare_c30_r09_inv_0   third store term, inverted
spare_c30_r09_nor_0   store of OUT_CHECKSUM and OUT_FRAMES
spare_c30_r09_inv_1   store, inverted, driving the first half of the way west
spare_c21_r13_inv_0   store, driving the second half of the way west
spare_c10_r16_nor_0   store or core reset, inverted
spare_c10_r16_inv_0   STATUS write or core reset, inverted
spare_c10_r16_oai     gate enable: store, core reset, or a write of 1 to STATUS[16]
spare_c10_r16_gate    clock gate of the frame-done register
spare_c10_r16_select  next state: store and not core reset
spare_c10_r16_flop_0  frame-done register (its output is the complement)
spare_c08_r16_nand_0  STATUS read select, inverted
spare_c08_r16_nor_0   STATUS read of the frame-done bit
spare_c08_r16_select  bit 16 of the answer register's input, ORed with release 1.4's
