# Release 1.4 on the compact derivative's layout

# Each gate is {name kind {input net ...} {load pin ...}}, and each move is {pin net}. The nets are those of the
# derivative's routed netlist, which synthesis made from release 1.3's RTL.
set fix_gates {}
set fix_moves {}

# edge detectors: D takes the configuration pulse alone
# _023804_ = cfg_start, _023081_ = cfg_stop, net8083 = !cfg_clear_done, net8242 = !cfg_clear_err
lappend fix_gates {start_seen_d buf_x2 {A _023804_} {hold9298/A}}
lappend fix_gates {stop_seen_d buf_x2 {A _023081_} {hold10307/A}}
lappend fix_gates {clear_done_seen_d inv_x2 {A net8083} {u_seq.clear_done_seen$_DFF_P_/D}}
lappend fix_gates {clear_err_seen_d inv_x2 {A net8242} {u_seq.clear_err_seen$_DFF_P_/D}}

# ID: bits 1:0 read 0 and bit 2 reads 1 at word 7
# _023343_ is !(a0 a1 a2 !a3 !a4 !a5 !a6 !a7 !a8 !a9), the inverted select of word 7 that synthesis made for ID, and a
# spare inverter makes the select from it. The inverted data bits 0 and 1 come from two OA332s (_088994_, _088998_),
# whose C2 inputs (_034830_, _034834_) pass the inverted ID bit at word 7, where every other term of the gate is 1.
# Each C2 takes its net ORed with the select, so both bits read 0 there. Bit 2,
# _034838_ = !((_023332_ | _014563_) & _034837_), gets its OR at the OAI's B input, which takes _034837_ & !select.
lappend fix_gates {id_select inv_x2 {A _023343_} {}}
lappend fix_gates {id_bit0_n or2 {A _034830_ B eco_id_select} {_088994_/C2}}
lappend fix_gates {id_bit1_n or2 {A _034834_ B eco_id_select} {_088998_/C2}}
lappend fix_gates {id_bit2_b and2 {A _034837_ B _023343_} {_089001_/B}}
