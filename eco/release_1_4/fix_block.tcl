# Release 1.4 on release 1.3's layout

# Each gate is {name kind {input net ...} {load pin ...}}, as in release 1.3's fix, and each move is {pin net}.
# The nets are those of release 1.3's routed netlist.
set fix_gates {}
set fix_moves {}

# edge detectors: D takes the configuration pulse alone
# Each detector's D was rst | pulse, an OR or a NAND of inverted terms ahead of its hold buffers. A spare buffer or
# inverter of the pulse now drives the first hold buffer, so the chain keeps a gate's delay for hold.
# _016645_ = cfg_start, _035627_ = cfg_stop, _014672_ = !cfg_clear_done, net13689 = !cfg_clear_err
lappend fix_gates {start_seen_d buf_x2 {A _016645_} {hold11285/A}}
lappend fix_gates {stop_seen_d buf_x2 {A _035627_} {hold11293/A}}
lappend fix_gates {clear_done_seen_d inv_x2 {A _014672_} {hold11349/A}}
lappend fix_gates {clear_err_seen_d inv_x2 {A net13689} {hold11353/A}}

# ID: bits 1:0 read 0 and bit 2 reads 1 at word 7
# Release 1.3's ORs of bits 0 and 1 (spare_g001_or2 and spare_g000_or2) take the group's low tie in place of the read
# select, so each passes its data bit alone. Bit 2, _038756_, runs on M5 and M6 to both of its loads, so it changes
# one gate earlier: its driver, the inverter _092625_, takes _038755_ & !select, which makes _038756_ | select. The
# inverted select is made again from the terms of release 1.3's select, eco_read_word_a2 and net1918 (!a5).
lappend fix_moves {spare_g001_or2/B spare_g001_lo}
lappend fix_moves {spare_g000_or2/B spare_g000_lo}
lappend fix_gates {read_select_n nand2 {A eco_read_word_a2 B net1918} {}}
lappend fix_gates {id_bit2_n and2 {A _038755_ B eco_read_select_n} {_092625_/A}}
