# states that a stimulus of each case holds in half of its states: case, cells and pin
# (regular expressions), lowest index, bits from the most significant
# a release head that hits the result register, whose count is at the floor
bypass u_pages\.g_bank\[[0-9]+\]\.u_bank\.head_valid QN 0 1
bypass u_pages\.g_bank\[[0-9]+\]\.u_bank\.read_pending QN 0 0
bypass u_pages\.g_bank\[[0-9]+\]\.u_bank\.result_valid QN 0 1
bypass u_pages\.g_bank\[[0-9]+\]\.u_bank\.return_valid QN 0 0
bypass u_pages\.g_bank\[[0-9]+\]\.u_bank\.head\[(?P<index>[0-9]+)\] QN 14 100000000
bypass u_pages\.g_bank\[[0-9]+\]\.u_bank\.result_row\[(?P<index>[0-9]+)\] QN 0 00000000
bypass u_pages\.g_bank\[[0-9]+\]\.u_bank\.result_word\[(?P<index>[0-9]+)\] QN 17 1000000000
# a release that reads a word at the floor from memory, as the ECC encoder writes it: closed
# with every cell carved, closed with half of them, and open with none
closed u_pages\.g_bank\[[0-9]+\]\.u_bank\.read_pending QN 0 1
closed u_pages\.g_bank\[[0-9]+\]\.u_bank\.head\[(?P<index>[0-9]+)\] QN 22 1
closed g_ps\[[0-9]+\]\.u_sram\.u_ram rd_out\[(?P<index>[0-9]+)\] 0 1101001100000000011111111111111111
half u_pages\.g_bank\[[0-9]+\]\.u_bank\.read_pending QN 0 1
half u_pages\.g_bank\[[0-9]+\]\.u_bank\.head\[(?P<index>[0-9]+)\] QN 22 1
half g_ps\[[0-9]+\]\.u_sram\.u_ram rd_out\[(?P<index>[0-9]+)\] 0 1110100100000000010000000011111111
open u_pages\.g_bank\[[0-9]+\]\.u_bank\.read_pending QN 0 1
open u_pages\.g_bank\[[0-9]+\]\.u_bank\.head\[(?P<index>[0-9]+)\] QN 22 1
open g_ps\[[0-9]+\]\.u_sram\.u_ram rd_out\[(?P<index>[0-9]+)\] 0 1100001100000000000000000000000000
# a head that hits the result register, with any count
hit u_pages\.g_bank\[[0-9]+\]\.u_bank\.head_valid QN 0 1
hit u_pages\.g_bank\[[0-9]+\]\.u_bank\.read_pending QN 0 0
hit u_pages\.g_bank\[[0-9]+\]\.u_bank\.result_valid QN 0 1
hit u_pages\.g_bank\[[0-9]+\]\.u_bank\.return_valid QN 0 0
hit u_pages\.g_bank\[[0-9]+\]\.u_bank\.head\[(?P<index>[0-9]+)\] QN 14 00000000
hit u_pages\.g_bank\[[0-9]+\]\.u_bank\.result_row\[(?P<index>[0-9]+)\] QN 0 00000000
# reads of words as the encoder writes them, and with one bit in error
valid u_pages\.g_bank\[[0-9]+\]\.u_bank\.read_pending QN 0 1
valid g_ps\[[0-9]+\]\.u_sram\.u_ram rd_out\[(?P<index>[0-9]+)\] 0 ecc:27
corrected u_pages\.g_bank\[[0-9]+\]\.u_bank\.read_pending QN 0 1
corrected g_ps\[[0-9]+\]\.u_sram\.u_ram rd_out\[(?P<index>[0-9]+)\] 0 ecc1:27
