# ==============================================================================
# changes.txt                 Rehearsal change list on release 1.3
# ==============================================================================
# Names are those of release 1.3's routed database. A net written
# {pin INSTANCE PIN} is the net on that pin, and an instance written
# {driver NET} is the cell that drives the net, both as they stand before
# the change.

# ------------------------------------------------------------------------------
# Revision byte 0x01 to 0x02
# ------------------------------------------------------------------------------
# The two cells of a pair swap nets, so the cell that leaves the bit keeps
# the open net of its partner, as the unused cells of the release have one.

# Bit 0 from u_high to u_low
connect u_apb/u_revision/bit_pair[0].u_low  L {pin u_apb/u_revision/bit_pair[0].u_high H}
connect u_apb/u_revision/bit_pair[0].u_high H {pin u_apb/u_revision/bit_pair[0].u_low L}

# Bit 1 from u_low to u_high
connect u_apb/u_revision/bit_pair[1].u_high H {pin u_apb/u_revision/bit_pair[1].u_low L}
connect u_apb/u_revision/bit_pair[1].u_low  L {pin u_apb/u_revision/bit_pair[1].u_high H}

# ------------------------------------------------------------------------------
# Last-best flag
# ------------------------------------------------------------------------------
# The flag is 1 when the next value of result bits 123:120 is 2'd2, 2'd3. The
# D pins of those four registers carry that value. Cluster 09_0 is the
# nearest to all four, and every cell of the flag comes from it; the flag
# then runs to the port buffer of res_data[126] on the east edge.
create eco_three_runs_n
create eco_index_bit0_n
create eco_index_two_n
create eco_last_best
create eco_last_best_n
create eco_result_last_best

connect spare_09_0_nand0 A {pin u_seq/res_data[120]$_DFFE_PP_ D}
connect spare_09_0_nand0 B {pin u_seq/res_data[121]$_DFFE_PP_ D}
connect spare_09_0_nand0 Y eco_three_runs_n

connect spare_09_0_inv0  A {pin u_seq/res_data[122]$_DFFE_PP_ D}
connect spare_09_0_inv0  Y eco_index_bit0_n
connect spare_09_0_nand1 A {pin u_seq/res_data[123]$_DFFE_PP_ D}
connect spare_09_0_nand1 B eco_index_bit0_n
connect spare_09_0_nand1 Y eco_index_two_n

connect spare_09_0_nor0  A eco_three_runs_n
connect spare_09_0_nor0  B eco_index_two_n
connect spare_09_0_nor0  Y eco_last_best

# The register takes the gated clock leaf of bits 122 and 123, so it loads
# whenever the word does. It stores the flag itself, as every register keeps
# the polarity of the RTL, and an inverter restores the flag from QN.
connect spare_09_0_flop0 CLK {pin u_seq/res_data[122]$_DFFE_PP_ CLK}
connect spare_09_0_flop0 D   eco_last_best
connect spare_09_0_flop0 QN  eco_last_best_n
connect spare_09_0_inv1  A   eco_last_best_n
connect spare_09_0_inv1  Y   eco_result_last_best

# The port buffer of res_data[126] leaves the old register, whose bit stays 0.
connect {driver res_data[126]} A eco_result_last_best

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
# Into the chain of bit 122, after that register: SE and SI from it, and the
# rest of its scan path, with any hold buffers on it, behind the new register.
scan spare_09_0_flop0 after u_seq/res_data[122]$_DFFE_PP_
