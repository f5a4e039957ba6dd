# Revision 5: LINK_STATUS bit 0 cleared by a write of 1, on the release 1.3
# top. Nets are those of the release 1.3 netlist.

# Revision field 0x4 to 0x5
swap 0

# Fabric side, spare group 0: a LINK_STATUS write is a core access.
# _20178_ is access_addr[3:0] == 3, _20182_ & _20183_ is access_addr[3:0] == 6,
# and the gate feeds the write term of core_access, which also needs
# access_addr[5:4] == 0 and access_write.
connect spare_0_ao22x1_0/A1 _20182_
connect spare_0_ao22x1_0/A2 _20183_
connect spare_0_ao22x1_0/B1 _20178_
tie spare_0_ao22x1_0/B2 high
connect _42427_/A1 spare_0_ao22x1_0/Y

# Fabric side, spare group 0: only a DESC3 write writes DESC3 when the core
# acknowledges. _43347_/A was !access_write, and becomes
# !access_write | access_addr != 3 (_20179_ is access_addr[5:4] == 0).
connect spare_0_nand2x1_0/A _20178_
connect spare_0_nand2x1_0/B _20179_
connect spare_0_ao22x1_1/A1 _20774_
tie spare_0_ao22x1_1/A2 high
connect spare_0_ao22x1_1/B1 spare_0_nand2x1_0/Y
tie spare_0_ao22x1_1/B2 high
connect _43347_/A spare_0_ao22x1_1/Y

# Core side, spare group 1: a LINK_STATUS write pushes no descriptor.
# _42037_ makes push_valid from serve and request_write (_19795_); its second
# input becomes request_write & !(request_addr == 6) (_20946_).
connect spare_1_nor2x1_0/A _06861_
connect spare_1_nor2x1_0/B _20946_
connect _42037_/B spare_1_nor2x1_0/Y

# Core side, spare group 1: a LINK_STATUS write is acknowledged when served.
# The acknowledge's serve & !request_write term becomes
# serve & (!request_write | request_addr == 6) (_20947_ is its inverse).
connect spare_1_nand2x1_0/A _19795_
connect spare_1_nand2x1_0/B _20947_
connect _50717_/A2 spare_1_nand2x1_0/Y
connect _50717_/A3 spare_1_nand2x1_0/Y

# Core side, spare group 1: the clear, request_write & mem_stride[0] &
# request_addr == 6 & request_sync & !acknowledge. It leaves the core reset
# out, which the link error's next state applies on its own. The address
# enters last, through _20943_ (request_addr[3:0] != 6), and with it the
# request fields reach the link error within their bound of a core_clk
# period.
#   _03985_ is mem_stride[0]'s QN (request_desc[13]), _04523_ and _04524_
#   are request_addr[4] and [5]'s QN, _06863_ is request_sync's QN and
#   _28930_ is the acknowledge.
connect spare_1_ao22x1_0/A1 _06861_
tie spare_1_ao22x1_0/A2 high
connect spare_1_ao22x1_0/B1 _03985_
tie spare_1_ao22x1_0/B2 high
connect spare_1_nand2x1_1/A _04523_
connect spare_1_nand2x1_1/B _04524_
connect spare_1_nor2x1_1/A spare_1_ao22x1_0/Y
connect spare_1_nor2x1_1/B spare_1_nand2x1_1/Y
connect spare_1_aoi22x1_0/A1 _06863_
tie spare_1_aoi22x1_0/A2 high
connect spare_1_aoi22x1_0/B1 _28930_
tie spare_1_aoi22x1_0/B2 high
connect spare_1_oai22x1_0/A1 spare_1_nor2x1_1/Y
tie spare_1_oai22x1_0/A2 low
connect spare_1_oai22x1_0/B1 spare_1_aoi22x1_0/Y
tie spare_1_oai22x1_0/B2 low
connect spare_1_aoi22x1_1/A1 _20943_
tie spare_1_aoi22x1_1/A2 high
connect spare_1_aoi22x1_1/B1 spare_1_oai22x1_0/Y
tie spare_1_aoi22x1_1/B2 high

# Carry the clear up the spine to the network port, through the buffers of
# spare groups 1, 20 and 21
connect spare_1_bufx2_0/A spare_1_aoi22x1_1/Y
connect spare_20_bufx2_0/A spare_1_bufx2_0/Y
connect spare_21_bufx2_0/A spare_20_bufx2_0/Y

# Network port, spare group 2: the link error's hold term becomes
# link_error & !clear, so a set in the clear's cycle still wins.
# _06867_ is the link error's QN.
connect spare_2_nor2x1_0/A _06867_
connect spare_2_nor2x1_0/B spare_21_bufx2_0/Y
connect _50724_/A1 spare_2_nor2x1_0/Y
