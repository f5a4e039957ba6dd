First synthesis and the lane width
==================================

The first synthesis of ``mdc_quadrant`` at the real clock, with the
scan-capable flop set and clock gates, gave 17,108 cells (2,010 flops, 6 clock
gates, 8 macros) with 32 byte lanes. The plan expected about 26,000. Sixteen
two-byte lanes would make the partition smaller still, and they cannot move
data between odd and even byte addresses, so the lane width stays at one byte.
After the load crossbar took a second pipeline stage, the count was 17,179
cells with 2,285 flops and 7 clock gates.

The top synthesized with the partitions as blocks gave 28,501 cells, of which
7,453 are flops, against a plan of 17,000 and a ceiling of 34,000. The
difference lies in the wide pipeline registers of the network port, the
response steering, the store staging and both address generators.

The scan chain counts were derived again from these flop counts. With 9
chains a partition and 28 at the top, the chains hold about 250 flops each,
within 5% of each other and under 300.
