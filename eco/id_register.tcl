# Identification register on spare cells

# Each gate is {name kind {input net ...} {load pin ...}}. An input is an existing net, the output of an earlier
# gate (eco_<name>), or the spare group's own tie (lo, hi). Each load pin leaves its net for the gate's output.
# The nets are those of release 1.2's routed netlist. a0 to a9 are the registered AXI4-Lite address bits of a read
# (ar) or a write (aw), and each address term below was found by scripts/net_functions.py with the QN pins of
# u_cfg.u_ar_skid.out_data[0..9] or u_cfg.u_aw_skid.out_data[0..9] as inverted leaves. The data and error bits are
# the nets at the response buffers' inputs, traced back from their skid registers through any hold buffer.
set fix_gates {}

# read select: ar word 7
# _020575_ = !a6 !a7 !a8 !a9, _020582_ = !a3 !a4, _020579_ = a0 a1, net1915 = !a2, net1918 = !a5
lappend fix_gates {read_high_zero and2 {A _020575_ B _020582_} {}}
lappend fix_gates {read_word_n nand2 {A _020579_ B eco_read_high_zero} {}}
lappend fix_gates {read_word_a2 nor2 {A eco_read_word_n B net1915} {}}
lappend fix_gates {read_select and2 {A eco_read_word_a2 B net1918} {}}

# read response error bit: not listed and not ID
# _037976_ = the read address is listed; net3440 = its inverse, which also gates the read data
lappend fix_gates {read_error nor2 {A _037976_ B eco_read_select} {
  _092891_/B2 u_cfg.u_r_skid.skid_data\[33\]$_DFF_P_/D
}}

# read data: the value's ones, each ORed into the data at the response buffer's input
# Each net below is one data bit of the buffer's input word, read as zero for word 7 before the fix. Where the
# nearest OR and AND-OR cells are taken, an AOI or OAI with one input tied and an inverter make the OR.
lappend fix_gates {id_bit0 or2 {A _038747_ B eco_read_select} {_092618_/B2 hold9971/A}}
lappend fix_gates {id_bit1 or2 {A _038752_ B eco_read_select} {_092622_/B2 hold9997/A}}
lappend fix_gates {id_bit8 or2 {A _038821_ B eco_read_select} {_092691_/B2 u_cfg.u_r_skid.skid_data\[8\]$_DFF_P_/D}}
lappend fix_gates {id_bit17 ao22 {A1 _038906_ A2 hi B1 eco_read_select B2 hi} {
  _092776_/B2 u_cfg.u_r_skid.skid_data\[17\]$_DFF_P_/D
}}
lappend fix_gates {id_bit18 ao22 {A1 _038914_ A2 hi B1 eco_read_select B2 hi} {
  _092784_/B2 u_cfg.u_r_skid.skid_data\[18\]$_DFF_P_/D
}}
lappend fix_gates {id_bit19_n aoi21 {A1 _038922_ A2 hi B eco_read_select} {}}
lappend fix_gates {id_bit19 inv_x2 {A eco_id_bit19_n} {
  _092792_/B2 u_cfg.u_r_skid.skid_data\[19\]$_DFF_P_/D
}}
lappend fix_gates {id_bit20 ao22 {A1 _038932_ A2 hi B1 eco_read_select B2 hi} {
  _092802_/B2 u_cfg.u_r_skid.skid_data\[20\]$_DFF_P_/D
}}
lappend fix_gates {id_bit21_n oai21 {A1 _038942_ A2 eco_read_select B hi} {}}
lappend fix_gates {id_bit21 inv_x4 {A eco_id_bit21_n} {
  _092812_/B2 u_cfg.u_r_skid.skid_data\[21\]$_DFF_P_/D
}}
lappend fix_gates {id_bit22_n aoi21 {A1 _038952_ A2 hi B eco_read_select} {}}
lappend fix_gates {id_bit22 inv_x2 {A eco_id_bit22_n} {
  _092822_/B2 u_cfg.u_r_skid.skid_data\[22\]$_DFF_P_/D
}}
lappend fix_gates {id_bit23_n oai21 {A1 _038962_ A2 eco_read_select B hi} {}}
lappend fix_gates {id_bit23 inv_x4 {A eco_id_bit23_n} {
  _092832_/B2 u_cfg.u_r_skid.skid_data\[23\]$_DFF_P_/D
}}

# write response error bit: not listed and not ID
# The error bit is an OAI22 of the write address, ~((A1 | A2) & (B1 | B2)), whose A side is already true for word 7
# and whose B2 input is _018238_ = ~(a0 a1). B2 takes _018238_ | (a2 !a3 !a8 !a9 & !a4 !a5 !a6 !a7), which is 1
# for word 7 and equals _018238_ elsewhere, so word 7 answers OKAY.
lappend fix_gates {write_listed ao22 {A1 _018234_ A2 _018228_ B1 _018238_ B2 hi} {_109302_/B2}}
