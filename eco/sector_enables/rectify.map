# Joins of the rectification module (eco/sector_enables/rectify.v) to the
# routed 1.1 top, read by flow/eco/rectify.py. One port a line:
#   PORT KIND REGISTER...
# with one register a port bit, lowest bit first; NAME[a:b] stands for the
# bits a to b. A register is named as in the RTL; the netlist's name may
# add a suffix after "$". Kinds:
#   q       input, the 1.1 register's output Q
#   d       input, the net at the 1.1 register's D pin
#   rewire  output, moved onto the 1.1 register's D pin
#   new_q   input, the output Q of a register that the patch adds
#   new_d   output, the D pin of a register that the patch adds
# The added registers are those of the patched synthesis; they take the
# reset net of the register named under "reset".
reset u_config/sector_clear[0]

word_valid      q       u_config/word_valid
word_header     q       u_config/word_header[0:12]
word_data       q       u_config/word_data[0:5]
queue_count     q       u_config/queue_count[0:2]
read2_valid     q       u_config/read2_valid
read3_valid     q       u_config/read3_valid

sector_off      new_q   u_config/sector_off[0:5]
count_off       new_q   u_config/count_off[0:5]
sector_off_new  new_d   u_config/sector_off[0:5]
count_off_new   new_d   u_config/count_off[0:5]

clear_d         d       u_config/sector_clear[0:5]
clear_new       rewire  u_config/sector_clear[0:5]
block_d         d       u_config/sector_block[0:5]
block_new       rewire  u_config/sector_block[0:5]
error_d         d       u_config/events[2]
error_new       rewire  u_config/events[2]
drop_d          d       u_config/events[1]
drop_new        rewire  u_config/events[1]
valid_d         d       u_config/read2_valid
valid_new       rewire  u_config/read2_valid
header_d        d       u_config/read2_header[0:10]
header_new      rewire  u_config/read2_header[0:10]
local_d         d       u_config/read2_local
local_new       rewire  u_config/read2_local
quad_d          d       u_config/read2_quad[0:1]
quad_new        rewire  u_config/read2_quad[0:1]
value_d         d       u_config/read2_value[0:15]
value_new       rewire  u_config/read2_value[0:15]
sel_d           d       u_config/rd_sel
sel_new         rewire  u_config/rd_sel
addr_d          d       u_config/rd_addr[0:5]
addr_new        rewire  u_config/rd_addr[0:5]
full_d          d       u_alloc0/full_count[0:1] u_alloc1/full_count[0:1] u_alloc2/full_count[0:1] u_alloc3/full_count[0:1] u_alloc4/full_count[0:1] u_alloc5/full_count[0:1]
full_new        rewire  u_alloc0/full_count[0:1] u_alloc1/full_count[0:1] u_alloc2/full_count[0:1] u_alloc3/full_count[0:1] u_alloc4/full_count[0:1] u_alloc5/full_count[0:1]
late_d          d       u_alloc0/late_count[0:3] u_alloc1/late_count[0:3] u_alloc2/late_count[0:3] u_alloc3/late_count[0:3] u_alloc4/late_count[0:3] u_alloc5/late_count[0:3]
late_new        rewire  u_alloc0/late_count[0:3] u_alloc1/late_count[0:3] u_alloc2/late_count[0:3] u_alloc3/late_count[0:3] u_alloc4/late_count[0:3] u_alloc5/late_count[0:3]
